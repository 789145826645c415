# clock tree edits
set flow_dir [file dirname [info script]]
source $flow_dir/sram_clocks.tcl
source $flow_dir/pclk_chain.tcl

# Port delays count from the mean clock arrival, which exists only once the tree
# is built, so each mode's constraints are read after it.
source $flow_dir/modes.tcl

# The routed east outputs kept only 2.5 ps of the 20 ps hold margin at the fast
# corner, so repair works against a bound 25 ps tighter than the constraints' own.
repair_modes cts -placement 25
detailed_placement
check_placement -verbose

# slack after repair
report_modes cts -placement
