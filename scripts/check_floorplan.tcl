set database_file $::env(CHECK_DB)
if {[info exists ::env(CHECK_FAULT)]} {
  set copy [file join [file dirname $database_file] check_fault.odb]
  file copy -force $database_file $copy
  set database_file $copy
}
read_db $database_file

source [file join [file dirname [info script]] floorplan_rules.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set margin $::env(CORE_MARGIN)
set keepout $::env(MACRO_KEEPOUT)

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# fault injection
# A capture SRAM is moved 3 um north, off the core edge and into the row above.
if {[info exists ::env(CHECK_FAULT)]} {
  set victim [lindex [lsort [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $::env(CAPTURE_RAM)} continue
    $inst getName
  }]] 1]
  set inst [$block findInst $victim]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + 3 * $dbu}]
  puts "fault: $victim moved 3 um north"
}

proc polygon_points {polygon} {
  set points {}
  set vector [$polygon getPoints]
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [um [$point getX]] [um [$point getY]]]
  }
  return $points
}

# outline
set points [polygon_points [$block getDieAreaPolygon]]
set expected [list [list 0 0] [list 0 $notch_bottom] [list $notch_width $notch_bottom] \
                [list $notch_width $die_height] [list $die_width $die_height] [list $die_width 0]]
set matched 1
foreach corner $expected {
  set found 0
  foreach point $points {
    if {[near [lindex $point 0] [lindex $corner 0]] && [near [lindex $point 1] [lindex $corner 1]]} {
      set found 1
    }
  }
  set matched [expr {$matched && $found}]
}
result outline $matched "die [format %.2f $die_width] x [format %.2f $die_height] um, notch [format %.2f $notch_width] x $::env(NOTCH_HEIGHT) um"

set intruders 0
foreach row [$block getRows] {
  if {[overlap [box_um [$row getBBox]] $notch] > 0} {
    incr intruders
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [box_um [$inst getBBox]] $notch] > 0} {
    incr intruders
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlap [box_um $wire] $notch] > 0} {
        incr intruders
      }
    }
  }
}
result notch [expr {$intruders == 0}] "$intruders rows, cells or supply wires inside it"

# utilization
set core_area 0.0
set corners [polygon_points [$block getCoreAreaPolygon]]
foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  set core_area [expr {$core_area + ([lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]) / 2.0}]
}
set core_area [expr {abs($core_area)}]
set used 0.0
foreach inst [concat $cells $macros] {
  set used [expr {$used + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set utilization [expr {$used / $core_area}]
result core_utilization [expr {$utilization <= 0.65}] "[format %.1f [expr {100 * $utilization}]]% of [format %.0f $core_area] um2"

# Regions follow the data flow from west to east. Their utilization is the standard
# cell area inside each over its area outside the notch and the macros.
set capture_top [expr {$margin + [um [[[ord::get_db] findMaster $::env(CAPTURE_RAM)] getHeight]]}]
set regions [dict create \
  capture [list 0 0 [expr {0.5 * $die_width}] $capture_top] \
  accumulators_solver [list 0 $capture_top [expr {0.6 * $die_width}] $die_height] \
  control [list [expr {0.5 * $die_width}] 0 [expr {0.6 * $die_width}] $capture_top] \
  kernel [list [expr {0.6 * $die_width}] 0 [expr {0.72 * $die_width}] $die_height] \
  corrector [list [expr {0.72 * $die_width}] 0 $die_width $die_height]]
dict for {name region} $regions {
  set area [expr {[overlap $region [list 0 0 $die_width $die_height]] - [overlap $region $notch]}]
  foreach inst $macros {
    set area [expr {$area - [overlap [box_um [$inst getBBox]] $region]}]
  }
  set filled 0.0
  foreach inst $cells {
    if {[$inst isPlaced]} {
      set filled [expr {$filled + [overlap [box_um [$inst getBBox]] $region]}]
    }
  }
  set share [expr {$filled / $area}]
  result region_$name [expr {$share <= 0.65}] "[format %.1f [expr {100 * $share}]]% of [format %.0f $area] um2"
}

# macros
# Each SRAM lies flush with the core edge or at least 10 um from it, at least 10 um
# from every other macro, and a soft blockage keeps its pin edge free for hold buffers.
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
foreach inst $macros {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set edges [list [expr {$x0 - [lindex $core 0]}] [expr {$y0 - [lindex $core 1]}] \
               [expr {[lindex $core 2] - $x1}] [expr {[lindex $core 3] - $y1}]]
  set spaced 1
  foreach gap $edges {
    if {!([near $gap 0] || $gap >= 10.0)} {
      set spaced 0
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
    if {$gap < 10.0 - 0.005} {
      set spaced 0
    }
  }
  result macro_spacing:$name $spaced "at ([format %.2f $x0], [format %.2f $y0]), edge gaps [lmap gap $edges {format %.2f $gap}]"

  # pin edge after orientation, from the signal pins of the master
  set pin_x {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set left [expr {$mean < [[$inst getMaster] getWidth] / 2.0}]
  if {[$inst getOrient] in {MY R180}} {
    set left [expr {!$left}]
  }
  set facing [expr {$left ? "west" : "east"}]
  dict set pin_side $name $facing

  set band [expr {$left ? [list [expr {$x0 - $keepout}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $keepout}] $y1]}]
  set covered 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set covered [expr {$covered + [overlap [box_um [$blockage getBBox]] $band]}]
    }
  }
  set needed [expr {$keepout * ($y1 - $y0)}]
  result keepout:$name [expr {$covered >= 0.99 * $needed}] "pins face $facing, [format %.0f $covered] of [format %.0f $needed] um2 of keep-out"
}

# Capture SRAMs face their pins into the shared channel of their pair, east then
# west from the west edge. Kernel SRAMs face east, towards the corrector.
set capture {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $::env(CAPTURE_RAM)} {
    lappend capture [list [um [lindex [$inst getLocation] 0]] [$inst getName]]
  }
}
set index 0
foreach entry [lsort -real -index 0 $capture] {
  set name [lindex $entry 1]
  set wanted [expr {$index % 2 ? "west" : "east"}]
  result orientation:$name [expr {[dict get $pin_side $name] eq $wanted}] "pins face [dict get $pin_side $name], $wanted wanted"
  incr index
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $::env(KERNEL_RAM)} {
    set name [$inst getName]
    result orientation:$name [expr {[dict get $pin_side $name] eq "east"}] "pins face [dict get $pin_side $name], east wanted"
  }
}

# pins
# Ports sit on their edge by name prefix. The chain ports share their heights.
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [concat [box_um $box] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shape [pin_box $bterm]
  if {![pin_on_side [port_side $name] [lrange $shape 0 3] [lindex $shape 4]]} {
    lappend misplaced $name
  }
  incr checked
}
result pin_sides [expr {[llength $misplaced] == 0}] "$checked ports, misplaced: [lrange $misplaced 0 7]"

set unmatched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match west_* $name]} continue
  set partner [$block findBTerm [string map {west_ east_} $name]]
  if {$partner eq "NULL" || ![near [lindex [pin_box $bterm] 1] [lindex [pin_box $partner] 1]]} {
    incr unmatched
  }
}
result chain_offsets [expr {$unmatched == 0}] "$unmatched west ports without an east port at the same height"

# layers
set layers_good [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
set high_signals 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [[$box getTechLayer] getName]
      } elseif {$level > 7} {
        incr high_signals
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result routing_layers [expr {$layers_good && $high_signals == 0}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $high_signals signal pins above M7"
result supply_pins [expr {$supply_layers eq $supply_layer}] "supply pins on [join $supply_layers {, }]"

# scan chains
# Each chain is traced from its scan input through the scan pins to its scan output.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        foreach pin {CLK A} {
          if {$next eq "" && [$inst findITerm $pin] ne "NULL"} {
            set next [[$inst findITerm $pin] getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# A synchronizer's first stage samples a register of the other clock domain.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[[$driver getMaster] isSequential]} {
      return [expr {[clock_port [$driver findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
    }
    if {[$driver findITerm A] eq "NULL" || [llength [$driver getITerms]] > 4} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set scan_flops 0
set kept_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![string match DLL* $master]} {
    incr kept_flops
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    result scan_exclusion:[$inst getName] $excluded "a flop outside every chain"
  }
}

set lengths {}
set synchronizer_ends 0
set crossings_without_latch 0
set lockups 0
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    result chain_$chain 0 "scan ports missing"
    continue
  }
  set net [$input getNet]
  set length 0
  set domain ""
  set latched 0
  set ended 0
  for {set step 0} {$step < 100000 && !$ended} {incr step} {
    set next ""
    foreach bterm [$net getBTerms] {
      if {$bterm eq $output} {
        set ended 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        set here [clock_port [$inst findITerm CLK]]
        if {$domain ne "" && $here ne $domain && !$latched} {
          incr crossings_without_latch
        }
        set domain $here
        set latched 0
        set last $inst
        incr length
        set next [[$inst findITerm QN] getNet]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        incr lockups
        set latched 1
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL"} {
        set driven [[$inst findITerm Y] getNet]
        if {$output in [$driven getBTerms]} {
          set next $driven
        }
      }
    }
    if {$ended} break
    if {$next eq ""} break
    set net $next
  }
  if {$ended && [first_stage $last]} {
    incr synchronizer_ends
  }
  result chain_$chain $ended "$length flops from scan_in\[$chain\] [expr {$ended ? "to" : "not reaching"}] scan_out\[$chain\]"
  lappend lengths $length
  incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result chain_balance [expr {$spread <= 1}] "lengths $lengths"
result chain_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain, $kept_flops kept out"
result chain_ends [expr {$synchronizer_ends == 0}] "$synchronizer_ends chains end on a synchronizer's first stage"
result lockup_latches [expr {$crossings_without_latch == 0}] "$lockups lockup latches, $crossings_without_latch clock changes without one"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
