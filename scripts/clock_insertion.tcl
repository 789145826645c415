set insertion_limit 350.0
set skew_limit 80.0
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl

read_db $::env(CHECK_DB)
read_corner_libs SS

# The constraints are a copy without the port driver, so the delays count from the
# clk pin itself, and the derates are taken off to give nominal SS delays.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set basis [read_parasitics]

# A fault run swaps the driver of one leaf clock net for a delay cell, which must
# break the skew limit.
if {[info exists ::env(CHECK_FAULT)]} {
  set register [get_cells -of_objects [lindex [all_registers -clock_pins -clock clk] 0]]
  set leaf [[sta::sta_to_db_inst $register] findITerm CLK]
  foreach iterm [[$leaf getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    }
  }
}

# A placed block has no tree, so the port net reaches the registers directly.
set port_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$port_loads > 64} {
  puts "clock insertion: FAIL, no clock tree ($port_loads pins on the clk port net)"
  exit 1
}

sta::worst_slack_cmd max
set source [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
set earliest ""
set latest ""
set registers 0
foreach pin [all_registers -clock_pins -clock clk] {
  # SRAMs and clock gates are no sinks of the tree
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e20} {
    puts "clock insertion: FAIL, no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set delay [expr {$arrival - $source}]
  if {$latest eq "" || $delay > [lindex $latest 0]} {
    set latest [list $delay [get_full_name $pin]]
  }
  if {$earliest eq "" || $delay < [lindex $earliest 0]} {
    set earliest [list $delay [get_full_name $pin]]
  }
  incr registers
}
if {$registers == 0} {
  puts "clock insertion: FAIL, clk reaches no register"
  exit 1
}

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "latest  %7.1f ps at %s" $insertion [lindex $latest 1]]
puts [format "earliest %7.1f ps at %s" [lindex $earliest 0] [lindex $earliest 1]]
set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "clock insertion: %s, %.1f ps insertion (limit %.0f), %.1f ps skew (limit %.0f), %d registers at SS, %s" \
        $verdict $insertion $insertion_limit $skew $skew_limit $registers $basis]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
