set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)

# output arcs through the model as written
read_view $work/view_top_$corner.v $work/ladysmith_lin_${corner}_model.lib
write_arcs $work/arcs_view_$corner.txt [port_arcs]

# views moved to the flat arcs
exec python3 $root/scripts/view_liberty.py $work/ladysmith_lin_${corner}_model.lib \
  $work/arcs_flat_$corner.txt $work/arcs_view_$corner.txt --library ladysmith_lin_$corner \
  --late $work/ladysmith_lin_$corner.lib --early $work/ladysmith_lin_${corner}_early.lib >@ stdout
