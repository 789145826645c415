utl::set_metrics_stage "eco_$::env(ECO_MODE)__{}"
suppress_message STA 1212
suppress_message STA 1140

# libraries
# Sign-off times the registers behind the ICG cells with scan_en held at 1, which the
# kit's clock-gate views forbid by a 'when' condition. Copies without it are read
# here, so that shift mode sees the same endpoints as sign-off.
proc eco_libraries {files} {
  set folder $::env(OBJECTS_DIR)/eco_lib
  file mkdir $folder
  set libraries {}
  foreach file $files {
    if {![string match *_SEQ_* [file tail $file]]} {
      lappend libraries $file
      continue
    }
    set copy $folder/[file tail $file]
    set input [open $file]
    set text [read $input]
    close $input
    regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    lappend libraries $copy
  }
  return $libraries
}

set corners {SS TT FF}
define_corners {*}$corners
set corner_files [list SS $::env(SLOW_LIB_FILES) TT [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] \
                    FF $::env(FAST_LIB_FILES)]
foreach {corner files} $corner_files {
  foreach library [eco_libraries $files] {
    read_liberty -corner $corner $library
  }
}

read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# routing state
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# parasitics
# The placement estimate comes first and only marks where new and changed nets take
# their values from. The extracted values then replace it on every net that they name.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# constraints of one mode
# A second SDC read on top of this one would keep its case analysis and exceptions,
# and the port delays refer to registers, so each mode has a session of its own.
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc worst_slack {side corner} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner] { get_property $path slack }]
  return [tcl::mathfunc::min {*}$slacks]
}

proc report_slack {label} {
  foreach corner $::corners {
    set misses [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1]
    puts [format "eco %s %s %s: setup %.1f ps, hold %.1f ps, %d hold misses" $::env(ECO_MODE) $label \
            $corner [worst_slack max $corner] [worst_slack min $corner] [llength $misses]]
  }
}

report_slack before

# cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# leftover hold
# repair_timing can give up on a few endpoints (RSZ-0064). Each of those gets hold
# buffers right in front of its pin, one at a time, up to four.
set hold_cell [lindex $::env(HOLD_BUF_CELL) 0]
set dbu [$block getDbUnitsPerMicron]
set leftover 0
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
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
