set tolerance 5.0
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)

# flat slacks of the same corner
set flat {}
set input [open $::env(CHECK_FLAT)]
set basis ""
while {[gets $input line] >= 0} {
  if {[regexp {^basis (.*)$} $line -> basis]} {
    continue
  }
  if {[llength $line] != 3} {
    puts "view $corner: FAIL, unparsed line in $::env(CHECK_FLAT): $line"
    exit 1
  }
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $input
if {$basis eq "" || [dict size $flat] == 0} {
  puts "view $corner: FAIL, no flat slacks in $::env(CHECK_FLAT)"
  exit 1
}

# the view alone, under the same constraints with an ideal clock
# The SRAM views are read only because the constraints derate their cells.
read_liberty $::env(CHECK_VIEW)
read_liberty [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] \
  platforms/asap7/lib/NLDM/fakeram_256x64.lib]
read_verilog $work/view_top_$corner.v
link_design view_top
read_sdc $::env(CHECK_SDC)
model_constraints

# With an ideal clock OpenSTA takes the view's clock tree path delay off the
# required time, on top of the latency that the check margins already hold, so the
# clock is propagated here as it will be in the chip.
set_propagated_clock [all_clocks]
set view [port_slacks]

# compare
set compared 0
set misses 0
set worst {0.0 ""}
dict for {port slacks} $flat {
  if {![dict exists $view $port]} {
    puts "view $corner: FAIL, port $port missing from the view"
    exit 1
  }
  foreach side {setup hold} flat_slack $slacks view_slack [dict get $view $port] {
    if {$flat_slack eq "none" && $view_slack eq "none"} {
      continue
    }
    if {$flat_slack eq "none" || $view_slack eq "none"} {
      puts "  $port $side: flat $flat_slack, view $view_slack"
      incr misses
      continue
    }
    incr compared
    set difference [expr {$view_slack - $flat_slack}]
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$port $side"]
    }
    if {abs($difference) > $tolerance} {
      if {$misses < 20} {
        puts [format "  %s %s: flat %.1f ps, view %.1f ps" $port $side $flat_slack $view_slack]
      }
      incr misses
    }
  }
}
if {$compared == 0} {
  puts "view $corner: FAIL, no port path compared"
  exit 1
}
set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
puts [format "view %s: %s, %d port checks, worst difference %.1f ps at %s (limit %.0f), %d beyond; flat timing on %s" \
        $corner $verdict $compared [lindex $worst 0] [lindex $worst 1] $tolerance $misses $basis]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
