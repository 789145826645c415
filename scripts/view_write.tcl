set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
file mkdir $work

# one corner a session
# Several corners in one session give every view the slow clock-to-output. The
# constraints are read before the tree is propagated, so the port delays count
# from the ideal clock edge, as they will through the view.
read_db $::env(CHECK_DB)
read_corner_libs $corner
read_sdc $::env(CHECK_SDC)
model_constraints
set_propagated_clock [all_clocks]
set basis "[read_parasitics] on [file tail $::env(CHECK_DB)]"

# timing model
write_timing_model -library_name ladysmith_lin_$corner -cell_name ladysmith_lin $work/ladysmith_lin_${corner}_model.lib

# flat slacks
# write_timing_model sets the port loads aside, and a port net keeps the parasitics
# that were reduced without them once the loads are back, which moved the flat
# output slacks by up to 36 ps. The parasitics are therefore read again.
read_parasitics
set output [open $work/flat_$corner.txt w]
puts $output "basis $basis"
dict for {port slacks} [port_slacks] {
  puts $output "$port $slacks"
}
close $output

# flat arcs, which the model's output arcs are moved to
write_arcs $work/arcs_flat_$corner.txt [port_arcs]

# wrapper around one instance of the view
set bits {}
foreach port [get_ports *] {
  lappend bits [get_full_name $port] [get_property $port direction]
}
set buses [port_buses $bits]
set output [open $work/view_top_$corner.v w]
puts $output "module view_top ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
  puts $output [port_declaration $name {*}$shape]
}
puts $output "  ladysmith_lin u_block ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $output "endmodule"
close $output
puts "view $corner: written, flat timing on $basis"
