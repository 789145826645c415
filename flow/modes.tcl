set ::flow_modes {func shift}

# Each mode's constraints replace the last ones. A second SDC read on top of another
# keeps the case analysis and exceptions of the first, so those are removed before.
# Clocks and port delays are never deleted, because OpenSTA keeps deleted port delays
# in its index of reference pins and then crashes. Every mode sets the same clocks
# and port delays again, which overwrites them.
proc read_mode_constraints {mode {east_hold_margin 0} {crossing_hold_margin 0}} {
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -from [all_clocks]
  unset_case_analysis [get_ports {scan_en scan_mode rst_n presetn}]
  unset_clock_uncertainty -from [get_clocks clk] -to [get_clocks pclk] -hold
  set ::clock_tree_built 1
  read_sdc [file dirname $::env(LADYSMITH_SDC)]/ladysmith_lin_$mode.sdc
  set_propagated_clock [all_clocks]

  # tighter east hold bound
  if {$east_hold_margin > 0} {
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-20 - $east_hold_margin}] [get_ports east_*]
  }

  # tighter hold bound between clk and pclk
  # Shift times the two trees against each other, and each is estimated with its own
  # error. On r05 the routed clk tree came 46 ps ahead, at SS, of the placement estimate
  # that the pclk delay chain was sized on (mean arrival 356.7 to 310.8 ps), and the
  # pclk tree, whose insertion is mostly the chain, 13 ps (361.9 to 349.0 ps). So pclk
  # ended 38 ps behind clk where the chain had set it 5 ps behind. The clk to pclk
  # paths lost 17.7 ps of hold at FF from global to detailed route (+18.9 to +1.2 ps)
  # and 127 of them ended under 10 ps, while the worst func hold at FF went from +18.9
  # to +13.1 ps. Repair therefore holds the clk to pclk paths to a bound that is
  # tighter by this margin. The error has the sign of the trees' depths: the pclk to
  # clk paths gained hold with routing, and none of them ended under 30 ps at FF.
  if {$crossing_hold_margin > 0} {
    # over the constraints' own 8 ps
    set_clock_uncertainty -from [get_clocks clk] -to [get_clocks pclk] -hold [expr {8 + $crossing_hold_margin}]
  }
}

# extra hold margin of the clk and pclk crossings in shift, in ps
set ::crossing_hold_margin 20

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
    if {$mode eq "shift"} {
      foreach {from to} {clk pclk pclk clk} {
        puts [format "modes %s %s %s: hold %s ps from %s to %s" $stage $mode $corner \
                [worst_crossing_hold $from $to $corner] $from $to]
      }
    }
  }
}

proc worst_crossing_hold {from to corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -from [get_clocks $from] -to [get_clocks $to]]
  set slacks [lmap path $paths { get_property $path slack }]
  if {$slacks eq {}} {
    return INF
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# Repair runs in func first, then in shift. What shift adds (scan paths, clk and pclk
# crossings, scan_en) binds no functional setup path, while func setup repair can
# shorten shift hold paths.
proc repair_modes {stage parasitics east_hold_margin {repair repair_timing_helper}} {
  foreach mode $::flow_modes {
    read_mode_constraints $mode $east_hold_margin [expr {$mode eq "shift" ? $::crossing_hold_margin : 0}]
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
