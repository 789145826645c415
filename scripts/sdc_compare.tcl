set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set work $::env(CHECK_WORK)
set copy $::env(CHECK_COPY)

proc fail {message} {
  global mode corner
  puts "stand-alone constraints $mode $corner: FAIL, $message"
  exit 1
}

# port slacks under the committed constraints
set committed {}
set basis ""
set input [open $work/sdc_${mode}_$corner.txt]
while {[gets $input line] >= 0} {
  if {[regexp {^basis (.*)$} $line -> basis] || [regexp {^arrival } $line]} {
    continue
  }
  if {[llength $line] != 3} {
    fail "unparsed line in $work/sdc_${mode}_$corner.txt: $line"
  }
  dict set committed [lindex $line 0] [lrange $line 1 2]
}
close $input
if {$basis eq "" || [dict size $committed] == 0} {
  fail "no basis or port slacks in $work/sdc_${mode}_$corner.txt"
}

# The copy is read with source refused, so that a file of the sign-off command, or
# any other, cannot be reached from it.
read_db $::env(CHECK_DB)
read_corner_libs $corner
read_parasitics
rename ::source ::source_refused
proc ::source {args} {
  error "stand-alone constraints may not source $args"
}
if {[catch {read_sdc $copy} message]} {
  fail "$copy does not read alone: $message"
}
if {[info commands at_mean_arrival] ne ""} {
  fail "at_mean_arrival is defined after reading $copy"
}
set standalone [port_slacks]

# same slack on every port path
set compared 0
set worst {0.0 ""}
dict for {port slacks} $committed {
  if {![dict exists $standalone $port]} {
    fail "port $port has no slack under $copy"
  }
  foreach side {setup hold} committed_slack $slacks copy_slack [dict get $standalone $port] {
    if {$committed_slack eq "none" && $copy_slack eq "none"} {
      continue
    }
    if {$committed_slack eq "none" || $copy_slack eq "none"} {
      fail "$port $side is timed under one of the two constraints only"
    }
    incr compared
    set difference [expr {$copy_slack - $committed_slack}]
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$port $side"]
    }
  }
}
if {$compared == 0} {
  fail "no port path compared"
}
set verdict [expr {abs([lindex $worst 0]) < 0.01 ? "PASS" : "FAIL"}]
puts [format "stand-alone constraints %s %s: %s, %d port checks, largest difference %.3f ps%s; %s on %s" \
        $mode $corner $verdict $compared [lindex $worst 0] \
        [expr {[lindex $worst 1] eq "" ? "" : " at [lindex $worst 1]"}] [file tail $copy] $basis]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
