utl::set_metrics_stage "eco_$::env(ECO_MODE)__{}"
source [file dirname [info script]]/eco_timing.tcl

report_slack before

# cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
# ECO_FALLBACK_ONLY=1 skips repair_timing, so that the leftover repair below, which it
# rarely reaches, can be tried on a copy.
if {![info exists ::env(ECO_FALLBACK_ONLY)] || !$::env(ECO_FALLBACK_ONLY)} {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}

# leftover hold
# repair_timing can give up on a few endpoints (RSZ-0064). Each of those gets hold
# buffers right in front of its pin, one at a time, up to four. The endpoints are
# taken by name first, because an edit frees the timer's paths.
set hold_cell [lindex $::env(HOLD_BUF_CELL) 0]
set dbu [$block getDbUnitsPerMicron]
set leftover 0
foreach corner $corners {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      puts "eco $::env(ECO_MODE): output [get_full_name $pin] left at [get_property $path slack] ps at $corner"
    } else {
      lappend endpoints [get_full_name $pin]
    }
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    for {set count 0} {$count < 4} {incr count} {
      set slack [get_property [find_timing_paths -path_delay min -corner $corner -to $pin] slack]
      if {$slack >= $hold_margin} {
        break
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
        -buffer_name eco_hold_$leftover -net_name eco_hold_net_$leftover
      incr leftover
      set setup [get_property [find_timing_paths -path_delay max -to $pin] slack]
      if {$setup < $setup_margin} {
        puts "eco $::env(ECO_MODE): $name setup down to $setup ps, no more hold buffers there"
        break
      }
    }
  }
}
puts "eco $::env(ECO_MODE): $leftover leftover hold buffers"

# changed cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    dict set changed $name $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name $inst
  }
}
puts "eco $::env(ECO_MODE): $added cells added, $resized resized"

# legalize
# Every unchanged cell is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets
set nets {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $::env(ECO_MODE): [dict size $nets] nets to route again"
global_route -end_incremental

report_slack after

write_db $::env(ECO_OUTPUT_DB)
