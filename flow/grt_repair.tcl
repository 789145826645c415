source [file dirname [info script]]/modes.tcl

# The stock step repairs timing once, against the constraints that the tree stage
# wrote. Its repair is wrapped so that it runs in each mode, with the east hold bound
# 25 ps tighter as after the tree, and leaves the functional constraints loaded.
rename repair_timing_helper repair_timing_one_mode
proc repair_timing_helper {args} {
  repair_modes grt -global_routing 25 repair_timing_one_mode
  read_mode_constraints func
}
