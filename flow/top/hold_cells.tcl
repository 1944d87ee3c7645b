# Hold repair on delay cells

# Repair hold with the platform's delay cells, which give more delay for their
# area than the BUFx2 chains that hold repair builds from plain buffers. They
# stay barred from every other step, whose buffers must drive.
proc repair_hold {} {
  set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells
}
