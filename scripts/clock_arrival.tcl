set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl

# mean clock arrival at the registers, as the port budgets of the constraints count it
read_db $::env(CHECK_DB)
read_corner_libs $::env(CHECK_CORNER)
set ::clock_tree_built 1
read_sdc $root/constraints/ladysmith_lin_func.sdc
set_propagated_clock [all_clocks]
set basis [read_parasitics]
foreach clock {clk pclk} {
  puts [format "clock arrival %s %s: mean %.1f ps at the registers, %s on %s" $::env(CHECK_CORNER) $clock \
          [mean_clock_arrival $clock] $basis [file tail $::env(CHECK_DB)]]
}
