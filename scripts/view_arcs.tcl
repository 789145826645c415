set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set model $work/ladysmith_lin_${corner}_model.lib

# output arcs through the model as written, at the first load of its tables
set input [open $model]
set text [read $input]
close $input
if {![regexp {lu_table_template\(\w+\)\s*\{[^\}]*index_1\("\s*([0-9.]+)} $text -> first_load]} {
  puts "view $corner: FAIL, no load index in $model"
  exit 1
}
read_view $work/view_top_$corner.v $model
set loads [dict map {port load} [interface_loads] {set first_load}]
write_arcs $work/arcs_view_$corner.txt [port_arcs [list $loads]]

# views with every output table rebuilt from the flat arcs and every input check
# from the flat slacks at four input slews
set slacks [lmap name {x1 slew10 slew20 slew40} {string cat $work/flat_${corner}_$name.txt}]
exec python3 $root/scripts/view_liberty.py $model $work/arcs_flat_$corner.txt $work/arcs_view_$corner.txt \
  --library ladysmith_lin_$corner --late $work/ladysmith_lin_$corner.lib --early $work/ladysmith_lin_${corner}_early.lib \
  --input-slacks {*}$slacks >@ stdout
