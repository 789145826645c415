set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set model $work/ladysmith_lin_${corner}_model.lib

set input [open $model]
set text [read $input]
close $input
if {![regexp {lu_table_template\(\w+\)\s*\{[^\}]*index_1\("\s*([0-9.]+)} $text -> first_load]} {
  puts "view $corner: FAIL, no load index in $model"
  exit 1
}

# output pins without their port net
# write_timing_model gives an output pin the capacitance of its port net, which the
# flat arcs already hold, so a view would count that net twice in the load it drives.
# The pins are cleared, and the model is timed as the views will be.
set outputs [regexp -all {direction : output;} $text]
set cleared [regsub -all {(direction : output;\s*capacitance : )[0-9.eE+-]+} $text {\10} text]
if {$cleared != $outputs} {
  puts "view $corner: FAIL, $cleared of $outputs output pins in $model have a capacitance to clear"
  exit 1
}
set model $work/ladysmith_lin_${corner}_unloaded.lib
set output [open $model w]
puts -nonewline $output $text
close $output

# output arcs through the model at the first load of its tables
read_view $work/view_top_$corner.v $model
set loads [dict map {port load} [interface_loads] {set first_load}]
write_arcs $work/arcs_view_$corner.txt [port_arcs [list $loads]]

# views with every output table rebuilt from the flat arcs and every input check
# from the flat slacks at four input slews
set slacks [lmap name {x1 slew10 slew20 slew40} {string cat $work/flat_${corner}_$name.txt}]
exec python3 $root/scripts/view_liberty.py $model $work/arcs_flat_$corner.txt $work/arcs_view_$corner.txt \
  --library ladysmith_lin_$corner --late $work/ladysmith_lin_$corner.lib --early $work/ladysmith_lin_${corner}_early.lib \
  --input-slacks {*}$slacks >@ stdout
