# Spare flip-flops that eco2 takes, and the register of the resynthesized top that each
# stands for in the equivalence check
spare_apb_0_SDFHx1_1  u_apb_regs.flush_done$_DFFE_PP_
