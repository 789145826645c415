set ::flow_modes {func shift}

# Each mode's constraints replace the last ones. A second SDC read on top of another
# keeps the case analysis and exceptions of the first, so those are removed before.
# Clocks and port delays are never deleted, because OpenSTA keeps deleted port delays
# in its index of reference pins and then crashes. Every mode sets the same clocks
# and port delays again, which overwrites them.
proc read_mode_constraints {mode {east_hold_margin 0}} {
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -from [all_clocks]
  unset_case_analysis [get_ports {scan_en scan_mode rst_n presetn}]
  set ::clock_tree_built 1
  read_sdc [file dirname $::env(LADYSMITH_SDC)]/ladysmith_lin_$mode.sdc
  set_propagated_clock [all_clocks]

  # tighter east hold bound
  if {$east_hold_margin > 0} {
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-20 - $east_hold_margin}] [get_ports east_*]
  }
}

proc worst_mode_slack {side corner} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner] { get_property $path slack }]
  if {$slacks eq {}} {
    return INF
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

proc report_mode_slack {stage mode} {
  foreach corner $::env(CORNERS) {
    set misses [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1]
    puts [format "modes %s %s %s: setup %s ps, hold %s ps, %d hold misses" $stage $mode $corner \
            [worst_mode_slack max $corner] [worst_mode_slack min $corner] [llength $misses]]
  }
}

# Repair runs in func first, then in shift. What shift adds (scan paths, clk and pclk
# crossings, scan_en) binds no functional setup path, while func setup repair can
# shorten shift hold paths.
proc repair_modes {stage parasitics east_hold_margin {repair repair_timing_helper}} {
  foreach mode $::flow_modes {
    read_mode_constraints $mode $east_hold_margin
    estimate_parasitics $parasitics
    report_mode_slack "$stage before" $mode
    $repair
  }
}

proc report_modes {stage parasitics} {
  foreach mode [lreverse $::flow_modes] {
    read_mode_constraints $mode
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    report_mode_slack $stage $mode
  }
}
