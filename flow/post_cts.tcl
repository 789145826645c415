# clock tree edits
set flow_dir [file dirname [info script]]
source $flow_dir/sram_clocks.tcl
source $flow_dir/pclk_chain.tcl

# Port delays count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before timing repair.
read_sdc $::env(LADYSMITH_SDC)

# east hold margin
# The routed east outputs kept only 2.5 ps of the 20 ps hold margin at the fast corner,
# so the flow repairs them against a bound 25 ps tighter than the constraints' own.
set_output_delay {*}[at_mean_arrival clk] -min -45 [get_ports east_*]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# slack after repair
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
