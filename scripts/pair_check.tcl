set period 833
set setup_uncertainty 25
set hold_uncertainty 8
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)

# the parasitics that the view was written from, as its flat slacks record them,
# and the capture term of the chain inputs
# The views' check arcs hold the block's own clock insertion and input path without
# derate, so the chip's derate leaves them as they are. What the block's derate
# takes from the chain inputs' slack in flat timing is added to the uncertainty.
proc flat_slacks {path} {
  set slacks {}
  set basis ""
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {[regexp {^(basis|condition) } $line]} {
      regexp {^basis (.*)$} $line -> basis
      continue
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $input
  return [list $basis $slacks]
}
lassign [flat_slacks $work/flat_${corner}_x1.txt] basis plain
lassign [flat_slacks $work/flat_${corner}_derate.txt] derated_basis derated
if {$basis eq "" || $derated_basis ne $basis} {
  puts "abutted pair $corner: FAIL, no basis line or two bases in $work/flat_${corner}_*.txt"
  exit 1
}
set capture {setup 0.0 hold 0.0}
set chain_inputs 0
dict for {port slacks} $plain {
  if {![string match west_data* $port]} {
    continue
  }
  incr chain_inputs
  foreach side {setup hold} plain_slack $slacks derated_slack [dict get $derated $port] {
    if {$plain_slack eq "none" || $derated_slack eq "none"} {
      puts "abutted pair $corner: FAIL, $port has no $side slack in flat timing"
      exit 1
    }
    dict set capture $side [expr {max([dict get $capture $side], $plain_slack - $derated_slack)}]
  }
}
if {$chain_inputs == 0} {
  puts "abutted pair $corner: FAIL, no chain input in $work/flat_${corner}_x1.txt"
  exit 1
}

# late and early views, as the chip reads them
read_liberty -max $::env(CHECK_VIEW)
read_liberty -min $::env(CHECK_VIEW_EARLY)
set cell [lindex [get_lib_cells */ladysmith_lin] 0]
if {$cell eq ""} {
  puts "abutted pair $corner: FAIL, no ladysmith_lin cell in $::env(CHECK_VIEW)"
  exit 1
}

# two instances in a row
# The west instance's east_data drives the east instance's west_data, both clk pins
# sit on one net, and every other port comes out to the top.
set bits {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  lappend bits [get_name $pin] [get_property $pin direction]
}
set buses [port_buses $bits]
set chain_width [lindex [dict get $buses east_data] 1]
set ports {clk pclk}
set declarations [list "  input clk;" "  input pclk;" "  wire \[[expr {$chain_width - 1}]:0\] chain;"]
set instances {}
foreach side {west east} {
  set connections {.clk(clk) .pclk(pclk)}
  dict for {name shape} $buses {
    if {$name in {clk pclk}} {
      continue
    }
    if {($side eq "west" && $name eq "east_data") || ($side eq "east" && $name eq "west_data")} {
      lappend connections ".$name\(chain)"
      continue
    }
    lappend ports ${side}_$name
    lappend declarations [port_declaration ${side}_$name {*}$shape]
    lappend connections ".$name\(${side}_$name)"
  }
  lappend instances "  ladysmith_lin u_$side ([join $connections {, }]);"
}
set netlist $work/pair_top_$corner.v
set output [open $netlist w]
puts $output "module pair_top ([join $ports {, }]);"
puts $output [join $declarations \n]
puts $output [join $instances \n]
puts $output "endmodule"
close $output

read_verilog $netlist
link_design pair_top
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {$setup_uncertainty + [dict get $capture setup]}] [get_clocks clk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + [dict get $capture hold]}] [get_clocks clk]
set_propagated_clock [all_clocks]
chip_derate

# A fault run gives the east instance's chain inputs a hold requirement of 1 ns,
# longer than the west instance's clock to output, which must fail the hold check.
if {[info exists ::env(CHECK_FAULT)]} {
  foreach pin [get_pins u_east/west_data*] {
    set_assigned_check -hold -from [get_pins u_east/clk] -to $pin 1000
  }
}

# chain checks
set failed 0
set summary {}
foreach delay {max min} check {setup hold} {
  set ends [find_timing_paths -to [get_pins u_east/west_data*] -path_delay $delay \
              -group_path_count [expr {4 * $chain_width}] -endpoint_path_count 1]
  set endpoints {}
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    dict set endpoints $endpoint 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint]
    }
  }
  if {[dict size $endpoints] != $chain_width} {
    puts "abutted pair $corner: FAIL, $check checked at [dict size $endpoints] of $chain_width chain inputs"
    exit 1
  }
  puts [format "  %s: worst slack %.1f ps at %s" $check [lindex $worst 0] [lindex $worst 1]]
  if {[lindex $worst 0] < 0} {
    set failed 1
  }
  lappend summary [format "%s %.1f ps" $check [lindex $worst 0]]
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "abutted pair %s: %s, chain %s over %d bits, derate 5%%, uncertainty %d/%d ps with capture term %.1f/%.1f ps; view from %s" \
        $corner $verdict [join $summary {, }] $chain_width $setup_uncertainty $hold_uncertainty \
        [dict get $capture setup] [dict get $capture hold] $basis]
exit $failed
