# Spare cells that eco2 takes, all from cluster apb_0 beside the APB registers
# role, spare cell, function in the change
flush_done      spare_apb_0_SDFHx1_1    flush_done register, QN = ~flush_done, on apb_clk
ack_true        spare_apb_0_INVx1_0     flush_ack_sync = ~QN of the acknowledge synchronizer
ack_seen_n      spare_apb_0_NAND2x1_0   ~flush_ack_seen = ~(flush_ack_sync & ~flush_done)
flush_ended     spare_apb_0_AND4x1_0    ~settling = flush_raised & ~cfg_flush & ~flush_ack_seen
done_true       spare_apb_0_INVx1_1     flush_done = ~QN
done_next       spare_apb_0_OA211x2_0   flush_done next = (flush_done | ~settling) & rst_n

# Delay cells in reserve, taken in this order only where hold through the change falls below
# the flow's margin
hold_0          spare_apb_0_HB1xp67_0   delay cell
hold_1          spare_apb_0_HB1xp67_1   delay cell
hold_2          spare_apb_0_HB1xp67_2   delay cell
hold_3          spare_apb_0_HB1xp67_3   delay cell
