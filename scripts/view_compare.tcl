set tolerance 5.0
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)

proc fail {message} {
  global corner
  puts "view $corner: FAIL, $message"
  exit 1
}

# flat slacks of the same corner, one file a condition
set conditions {}
foreach path [lsort [glob -nocomplain $::env(CHECK_FLAT)_*.txt]] {
  set input [open $path]
  set basis ""
  set condition ""
  set slacks {}
  while {[gets $input line] >= 0} {
    if {[regexp {^basis (.*)$} $line -> basis]} {
      continue
    }
    if {[regexp {^condition (\S+) load (\S+) slew (\S+) derate (none|block)$} $line -> name scale slew derate]} {
      set condition [list $scale $slew $derate]
      continue
    }
    if {[llength $line] != 3} {
      fail "unparsed line in $path: $line"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $input
  if {$basis eq "" || $condition eq "" || [dict size $slacks] == 0} {
    fail "no basis, condition or flat slacks in $path"
  }
  dict set conditions $name [list {*}$condition $slacks]
}
foreach name {x1 x3 derate} {
  if {![dict exists $conditions $name]} {
    fail "no flat slacks for condition $name at $::env(CHECK_FLAT)"
  }
}

# the view alone, under the same constraints and each condition
# Under derate the views carry the chip's derate and flat timing the block's own.
# Only the outputs are judged there, since the check arcs of the inputs do not
# carry the block's derate, and their difference is the capture term that the
# chip adds to its uncertainty.
read_view $work/view_top_$corner.v $::env(CHECK_VIEW) $::env(CHECK_VIEW_EARLY)
set loads [interface_loads]
set compared 0
set misses 0
set worst {0.0 ""}
set differences {}
set order [concat {x1 x3} [lsearch -all -inline -not -regexp [dict keys $conditions] {^(x1|x3|derate)$}] derate]
foreach name $order {
  lassign [dict get $conditions $name] scale slew derate flat
  set_loads [scale_loads $loads $scale]
  set_input_transition $slew [all_inputs -no_clocks]
  if {$derate eq "block"} {
    chip_derate
  } else {
    unset_timing_derate
  }
  set view [port_slacks]

  dict for {port slacks} $flat {
    if {![dict exists $view $port]} {
      fail "port $port missing from the view"
    }
    set judged [expr {$derate eq "none" || [get_property [get_ports $port] direction] eq "output"}]
    foreach side {setup hold} flat_slack $slacks view_slack [dict get $view $port] {
      if {$flat_slack eq "none" && $view_slack eq "none"} {
        continue
      }
      if {$flat_slack eq "none" || $view_slack eq "none"} {
        puts "  $name $port $side: flat $flat_slack, view $view_slack"
        incr misses
        continue
      }
      set difference [expr {$view_slack - $flat_slack}]
      set key [list "[regsub {\[\d+\]$} $port {}] $side" $name]
      if {![dict exists $differences $key] || abs($difference) > abs([dict get $differences $key])} {
        dict set differences $key $difference
      }
      if {!$judged} {
        continue
      }
      incr compared
      if {abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference "$port $side ($name)"]
      }
      if {abs($difference) > $tolerance} {
        incr misses
      }
    }
  }
}

# worst difference of each port group under each condition
set groups [lsort -unique [lmap key [dict keys $differences] {lindex $key 0}]]
puts [format "  %-26s %s" "view - flat slack, ps" [join [lmap name $order {format %7s $name}] " "]]
foreach group $groups {
  set row {}
  foreach name $order {
    lappend row [expr {[dict exists $differences [list $group $name]] ? [format %7.1f [dict get $differences [list $group $name]]] : [format %7s -]}]
  }
  puts [format "  %-26s %s" $group [join $row " "]]
}
if {$compared == 0} {
  fail "no port path compared"
}
set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
puts [format "view %s: %s, %d port checks under %d conditions, worst difference %.1f ps at %s (limit %.0f), %d beyond; flat timing on %s" \
        $corner $verdict $compared [llength $order] [lindex $worst 0] [lindex $worst 1] $tolerance $misses $basis]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
