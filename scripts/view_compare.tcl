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

# the view alone, under the same constraints
read_view $work/view_top_$corner.v $::env(CHECK_VIEW) $::env(CHECK_VIEW_EARLY)
set view [port_slacks]

# compare, with the worst difference of each port group
set compared 0
set misses 0
set worst {0.0 ""}
set groups {}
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
    set group "[regsub {\[\d+\]$} $port {}] $side"
    if {![dict exists $groups $group] || abs($difference) > abs([dict get $groups $group])} {
      dict set groups $group $difference
    }
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$port $side"]
    }
    if {abs($difference) > $tolerance} {
      incr misses
    }
  }
}
foreach group [lsort [dict keys $groups]] {
  puts [format "  %-20s %-5s %8.1f ps" {*}$group [dict get $groups $group]]
}
if {$compared == 0} {
  puts "view $corner: FAIL, no port path compared"
  exit 1
}
set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
puts [format "view %s: %s, %d port checks, worst difference %.1f ps at %s (limit %.0f), %d beyond; flat timing on %s" \
        $corner $verdict $compared [lindex $worst 0] [lindex $worst 1] $tolerance $misses $basis]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
