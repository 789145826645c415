utl::set_metrics_stage "eco_route__{}"
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# fill
# The decaps carry M1 shapes that the router must see, so fill goes back in ahead of
# detailed routing, as in the route stage. Gaps that the ECO left alone get the same
# cells as before.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# detailed route
# On a routed block the router can stop with DRT-1231 on a pin of a net that the ECO
# did not touch. That net loses its wires too and the route is run again.
# ECO_FORCE_RETRY=1 replaces the first attempt by such a stop on the first routed
# signal pin of the block, so that the retry can be tried on a copy.
proc forced_stop {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      foreach iterm [$net getITerms] {
        return "\[ERROR DRT-1231\] Pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] does not have access point"
      }
    }
  }
}

set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
set force [expr {[info exists ::env(ECO_FORCE_RETRY)] && $::env(ECO_FORCE_RETRY)}]
for {set attempt 1} {1} {incr attempt} {
  if {$force && $attempt == 1} {
    set failed 1
    set message [forced_stop $block]
    set log ""
    puts "eco route: forced stop, $message"
  } else {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
  }
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} "$log\n$message"]
  if {$attempt == 3 || [llength $pins] == 0} {
    error $message
  }
  foreach pin [lsort -unique [lmap {match pin} $pins { set pin }]] {
    if {[string match PIN/* $pin]} {
      set net [[$block findBTerm [string range $pin 4 end]] getNet]
    } else {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
    puts "eco route: wires of [$net getName] removed for $pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "eco route left $violations violations, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(ECO_OUTPUT_DB)
