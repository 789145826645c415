set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
file mkdir $work
foreach old [glob -nocomplain $work/flat_${corner}_*.txt] {
  file delete $old
}

# Flat slacks under one condition: output loads as a multiple of the interface
# loads, an input slew in ps, and the derate in force.
proc write_slacks {name scale slew derate} {
  global work corner basis loads loaded
  if {$scale ne $loaded} {
    set_loads [scale_loads $loads $scale]
    read_parasitics
    set loaded $scale
  }
  set_input_transition $slew [all_inputs -no_clocks]
  set output [open $work/flat_${corner}_$name.txt w]
  puts $output "basis $basis"
  puts $output "condition $name load $scale slew $slew derate $derate"
  dict for {port slacks} [port_slacks] {
    puts $output "$port $slacks"
  }
  close $output
}

# one corner a session
# Several corners in one session give every view the slow clock-to-output. The
# constraints are read before the tree is propagated, so the port delays count
# from the ideal clock edge, as they will through the view.
read_db $::env(CHECK_DB)
read_corner_libs $corner
read_sdc $::env(CHECK_SDC)
model_constraints keep
set_propagated_clock [all_clocks]
set basis "[read_parasitics] on [file tail $::env(CHECK_DB)]"
set loads [interface_loads]
set loaded 1

# flat slacks under the block's own derate, which the chip's derate on the views is
# compared with
write_slacks derate 1 0 block
unset_timing_derate

# timing model
write_timing_model -library_name ladysmith_lin_$corner -cell_name ladysmith_lin $work/ladysmith_lin_${corner}_model.lib

# flat slacks
# write_timing_model sets the port loads aside, and a port net keeps the parasitics
# that were reduced without them once the loads are back, which moved the flat
# output slacks by up to 36 ps. A port net also keeps its reduction when set_load
# lowers its load below that of the constraints. The parasitics are therefore read
# again after every change of load.
set loaded none
# The views are built from x1 and the slews 10, 20 and 40 ps, and x2.5 and slew30
# fall between their table points. Load and slew also change together: x2.5 with
# 30 ps falls between table points in both, and x6 with 40 ps lies on the tables'
# far corner.
foreach {name scale slew} {x1 1 0 x0.5 0.5 0 x2.5 2.5 0 x3 3 0 x4 4 0 slew10 1 10 slew20 1 20 slew30 1 30 slew40 1 40
                           x2.5slew30 2.5 30 x6slew40 6 40} {
  write_slacks $name $scale $slew none
}
set_input_transition 0 [all_inputs -no_clocks]

# flat arcs, which the model's output tables are rebuilt from
# The tables run from a quarter to six times the interface load of each port, and
# those of combinational arcs over input slews of 0 to 40 ps as well.
set load_sets [lmap scale {0.25 0.5 1 2 3 4 6} {scale_loads $loads $scale}]
write_arcs $work/arcs_flat_$corner.txt [port_arcs $load_sets {0 10 20 40} read_parasitics]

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
