suppress_message STA 1212
suppress_message STA 1140

# libraries
# The kit's clock gates carry a 'when' condition on their falling arc, which leaves a
# gate held open without a rising edge in OpenSTA. Sign-off drops it, so the
# sequential views are read here from copies without it.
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
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set output [open $copy.[pid] w]
    puts -nonewline $output $text
    close $output
    file rename -force $copy.[pid] $copy
    lappend libraries $copy
  }
  return $libraries
}

set corners $::env(ECO_CORNERS)
define_corners {*}$corners
set corner_files [dict create SS $::env(SLOW_LIB_FILES) TT [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] \
                    FF $::env(FAST_LIB_FILES)]
foreach corner $corners {
  foreach library [eco_libraries [dict get $corner_files $corner]] {
    read_liberty -corner $corner $library
  }
}

read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# routing state of a repair session
# The incremental global route must start ahead of the parasitics, or repair_timing
# finds them inconsistent (EST-0104).
if {[info exists ::env(ECO_OUTPUT_DB)]} {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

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

proc count_misses {side corner limit} {
  return [llength [find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
                     -group_path_count 100000 -endpoint_path_count 1]]
}

proc report_slack {label} {
  foreach corner $::corners {
    puts [format "eco %s %s %s: setup %.1f ps, hold %.1f ps, %d hold misses, %d under the margin" \
            $::env(ECO_MODE) $label $corner [worst_slack max $corner] [worst_slack min $corner] \
            [count_misses min $corner 0] [count_misses min $corner $::env(ECO_HOLD_MARGIN)]]
  }
}
