set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl

# the shift constraints read as sign-off reads them, after the parasitics, so that
# the port delays count from the registers' mean clock arrival
read_db $::env(CHECK_DB)
read_corner_libs $::env(CHECK_CORNER)
set basis [read_parasitics]
set ::clock_tree_built 1
read_sdc $root/constraints/ladysmith_lin_shift.sdc
set_propagated_clock [all_clocks]
if {![array exists ::clock_arrival::chosen]} {
  puts "shift crossing $::env(CHECK_CORNER): FAIL, the constraints chose no clock arrival"
  exit 1
}

# In shift mode one tester edge is taken to reach both clock pins at once. The hold
# slack of each crossing is how far the chip may deliver the capturing clock after
# the launching one.
set status 0
foreach {from to} {clk pclk pclk clk} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]]
  if {[llength $paths] == 0} {
    puts "shift crossing $::env(CHECK_CORNER): FAIL, no path from $from to $to"
    set status 1
    continue
  }
  set path [lindex $paths 0]
  puts [format "shift crossing %s: hold %.1f ps from %s to %s, at %s (%s)" $::env(CHECK_CORNER) \
          [get_property $path slack] $from $to [get_full_name [get_property $path endpoint]] $basis]
}
exit $status
