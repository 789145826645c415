set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set work $::env(CHECK_WORK)
file mkdir $work

# the committed constraints of one mode and corner, read as sign-off reads them
read_db $::env(CHECK_DB)
read_corner_libs $corner
set basis "[read_parasitics] on [file tail $::env(CHECK_DB)]"
set ::clock_tree_built 1
read_sdc $root/constraints/ladysmith_lin_$mode.sdc

# register pin that each port budget counted from
if {![array exists ::clock_arrival::chosen]} {
  puts "constraints $mode $corner: FAIL, the constraints chose no clock arrival"
  exit 1
}
set output [open $work/sdc_${mode}_$corner.txt w]
puts $output "basis $basis"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $output "arrival $clock $pin"
}

# port slacks against which the stand-alone copy is compared
dict for {port slacks} [port_slacks] {
  puts $output "$port $slacks"
}
close $output
puts "constraints $mode $corner: [llength [array names ::clock_arrival::chosen]] clock arrivals, port slacks on $basis"
