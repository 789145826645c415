utl::set_metrics_stage "func_eco_edit__{}"
source [file dirname [info script]]/eco_timing.tcl
# Without cones the session only repairs the new paths in its own mode, on a database
# that an earlier session of this script has edited in the other mode.
if {$::env(FUNC_ECO_CONES) ne ""} {
  source $::env(FUNC_ECO_CONES)
} else {
  set ::eco_registers {}
  set ::eco_gates {}
  set ::eco_leaves {}
}

set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "func eco: $message"
  exit 1
}

# The database keeps the brackets of a bit index escaped in its names, as the netlist
# that it was read from spells them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# start state
# Each net's pins are noted, so that every net whose pins change loses its wires
# and is routed again, and no other.
set base_insts {}
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] [[$inst getMaster] getName]
}
set base_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set base_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

report_slack before

# registers
# The synthesized DFFHQN becomes the SDFH of the same drive and threshold, as the
# flow's scan swap makes it. A register that the database holds keeps its cell.
set created {}
foreach entry $::eco_registers {
  lassign $entry name master clock input
  if {[$block findInst [db_name $name]] ne "NULL"} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $master -> drive flavor]} {
    fail "register $name is a $master"
  }
  set inst [odb::dbInst_create $block [$database findMaster SDFH${drive}${flavor}] [db_name $name]]
  set output [new_net [db_name eco_[regsub {\$.*$} $name {}]_n]]
  [$inst findITerm QN] connect $output
  dict set created $name $inst
}

# cone leaves
# A leaf read as QN is the register's own output net. One read as Q gets an
# inverter of its own beside the register, so that no large reset tree is rewired.
set leaf_nets {}
foreach entry $::eco_leaves {
  lassign $entry leaf kind name polarity
  if {$kind ne "register"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no port $name"
    }
    dict set leaf_nets $leaf [$bterm getNet]
    continue
  }
  set register [find_inst $name]
  set output [pin_net $register QN]
  if {$output eq "NULL"} {
    set output [new_net eco_[regsub {\$.*$} $name {}]_n]
    [$register findITerm QN] connect $output
  }
  if {$polarity eq "QN"} {
    dict set leaf_nets $leaf $output
    continue
  }
  # an inverter that an earlier ECO put beside the register serves again, also behind
  # a buffer that repair put in front of it
  set signal [regsub {\$.*$} $name {}]
  set inverter [$block findInst [db_name eco_inv_$signal]]
  if {$inverter ne "NULL"} {
    set source [pin_net $inverter A]
    while {$source ne $output} {
      set driver [net_driver $source]
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        fail "[$inverter getName] is not driven by [$register getName]"
      }
      set source [pin_net $driver A]
    }
    dict set leaf_nets $leaf [pin_net $inverter Y]
    continue
  }
  set inverter [odb::dbInst_create $block [$database findMaster INVx1_ASAP7_75t_L] [db_name eco_inv_$signal]]
  [$inverter findITerm A] connect $output
  set net_name [db_name $signal]
  if {[$block findNet $net_name] ne "NULL"} {
    set net_name [db_name eco_$signal]
  }
  set positive [new_net $net_name]
  [$inverter findITerm Y] connect $positive
  dict set leaf_nets $leaf $positive
}

proc cone_net {name} {
  if {[dict exists $::leaf_nets $name]} {
    return [dict get $::leaf_nets $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# cone gates
foreach entry $::eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$database findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
}

# register inputs
# A database register whose input moves leaves its old input net, and a buffer
# chain that then drives nothing is removed with it.
set removed {}
foreach entry $::eco_registers {
  lassign $entry name master clock input
  set inst [find_inst $name]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [cone_net $input]
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {![string match {BUF*} [[$driver getMaster] getName]] && ![string match {INV*} [[$driver getMaster] getName]]} {
      break
    }
    set next [pin_net $driver A]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

# registers the new netlist lacks
# Synthesis keeps some bits of the unused phasor entries 12 to 15 (the index stops at
# 11) and drops others, differently in each run. A register of the database that
# the new netlist lacks is taken out. The scan loads of its output (the next scan
# input, a lockup latch, a scan-out port) move to the net of its own scan input, so
# its chain runs on past it. Its other loads, the read multiplexer of the unused
# entries, move to one new tie-low cell (eco_unused_entry_tie). A constant brings no
# path from another clock or from the chain to those loads. The two other sources
# tried on the routed database each failed a sign-off check (runs/eco_trials.rst):
# the register's own scan input net made a clk-to-pclk crossing through the chain,
# and the output of a kept register of the same entry left the random runs of the
# rtl check with differences from the first cycle; the tie cell passed both.
# A load is on the scan path when it is a scan input, a lockup latch's input, or a
# buffer (the hold buffers of the chains) whose loads are all on the scan path or a
# scan-out port. A buffer that feeds both kinds stops the stage.
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match {SDFH*} $master] && $pin eq "SI"} {
    return scan
  }
  if {[string match {scan_lockup_*} [$inst getName]] && $pin eq "D"} {
    return scan
  }
  if {![regexp {^(BUF|HB)} $master] || $pin ne "A"} {
    return logic
  }
  set output [pin_net $inst Y]
  set kinds {}
  if {[llength [$output getBTerms]] > 0} {
    dict set kinds scan 1
  }
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      dict set kinds [load_kind $load] 1
    }
  }
  if {[dict size $kinds] != 1} {
    fail "buffer [$inst getName] feeds [expr {[dict size $kinds] ? "scan and other" : "no"}] loads"
  }
  return [lindex [dict keys $kinds] 0]
}

# the entry of a phasor register: everything up to its bit index, or nothing
proc entry_of {inst} {
  if {![regexp {^(.*\\\[[0-9]+\\\])\\\[[0-9]+\\\]} [$inst getName] -> entry]} {
    return ""
  }
  return $entry
}

proc register_entry {inst} {
  set entry [entry_of $inst]
  if {$entry eq ""} {
    fail "[$inst getName] is not a register of an entry"
  }
  return $entry
}
set synth_registers {}
foreach name [expr {[info exists ::eco_synth_registers] ? $::eco_synth_registers : {}}] {
  dict set synth_registers $name 1
}
# registers to take out
set swept {}
foreach inst [expr {[info exists ::eco_synth_registers] ? [$block getInsts] : {}}] {
  if {![string match {SDFH*} [[$inst getMaster] getName]] || [dict exists $created [$inst getName]]} {
    continue
  }
  set name [lindex [split [string map {\\ {}} [$inst getName]] {$}] 0]
  if {![dict exists $synth_registers $name]} {
    lappend swept $inst
  }
}
# the net of the one tie-low cell, made when the first load needs it
proc unused_entry_low {} {
  set net [$::block findNet eco_unused_entry_low]
  if {$net ne "NULL"} {
    return $net
  }
  set master [$::database findMaster TIELOx1_ASAP7_75t_L]
  if {$master eq "NULL"} {
    fail "no master TIELOx1_ASAP7_75t_L"
  }
  set net [new_net eco_unused_entry_low]
  set tie [odb::dbInst_create $::block $master eco_unused_entry_tie]
  [$tie findITerm L] connect $net
  return $net
}
if {[llength $swept] > $::env(FUNC_ECO_SWEEP_LIMIT)} {
  fail "[llength $swept] registers of the database are not in the new netlist, more than $::env(FUNC_ECO_SWEEP_LIMIT)"
}
foreach inst $swept {
  set output [pin_net $inst QN]
  set scan_input [pin_net $inst SI]
  register_entry $inst
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    if {[load_kind $iterm] eq "scan"} {
      $iterm connect $scan_input
    } else {
      $iterm connect [unused_entry_low]
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_input
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "func eco: [llength $swept] registers that the new netlist lacks taken out"

# transfer select
# The APB side takes up no transfer until the core side has been through an apb
# reset. Every load of the buffered select moves to a gate that passes it only while
# neither the hold nor its answer from the core side is high.
# A database that holds the gate from an earlier ECO keeps it.
if {[$block findInst eco_apb_psel_gate] eq "NULL"} {
  set hold_n [pin_net [find_inst {u_apb_control.apb_reset_hold$_DFF_P_}] QN]
  set taken_n [pin_net [find_inst {u_apb_control.u_apb_reset_taken_sync.sync_out$_DFF_P_}] QN]
  set select [[$block findBTerm apb_psel] getNet]
  set port_loads [$select getITerms]
  if {[llength $port_loads] == 1 && [string match {BUF*} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set select [pin_net [[lindex $port_loads 0] getInst] Y]
  }
  set select_taken [new_net eco_apb_psel_taken]
  foreach iterm [$select getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $select_taken
    }
  }
  set gate [odb::dbInst_create $block [$database findMaster AND3x1_ASAP7_75t_L] eco_apb_psel_gate]
  [$gate findITerm A] connect $select
  [$gate findITerm B] connect $hold_n
  [$gate findITerm C] connect $taken_n
  [$gate findITerm Y] connect $select_taken
}

# loads moved to new registers
# FUNC_ECO_MOVES pairs a register bus of the database with a new one of the same
# width (old:new). A load of an old bit moves to the new bit when every path from it
# ends at a clk register or a memory. Loads on the APB side and on the scan path stay,
# and a buffer or inverter on the way is passed through, so that only the core side's
# pins move.
proc clock_of {inst} {
  set clock_net [pin_net $inst CLK]
  if {$clock_net eq "NULL"} {
    fail "[$inst getName] has no clock"
  }
  return [expr {[string match *_pclk [$clock_net getName]] ? "pclk" : "clk"}]
}

proc load_domains {iterm depth} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return clk
  }
  if {[string match {scan_lockup_*} [$inst getName]] || $pin in {SI SE}} {
    return scan
  }
  if {[string match {SDFH*} [$master getName]] || [string match {DFF*} [$master getName]]} {
    return [clock_of $inst]
  }
  if {$depth > 16} {
    fail "the fan-out of [$inst getName] is deeper than 16 gates"
  }
  set domains {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]] > 0} {
      dict set domains port 1
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        foreach domain [load_domains $load [expr {$depth + 1}]] {
          dict set domains $domain 1
        }
      }
    }
  }
  return [dict keys $domains]
}

# the new bit's output net of one polarity, the true one from an inverter beside it
proc moved_net {register inverted} {
  set output [pin_net $register QN]
  if {!$inverted} {
    return $output
  }
  set name [db_name eco_inv_[regsub {\$.*$} [string map {\\ {}} [$register getName]] {}]]
  set inverter [$::block findInst $name]
  if {$inverter eq "NULL"} {
    set inverter [odb::dbInst_create $::block [$::database findMaster INVx1_ASAP7_75t_L] $name]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect [new_net [db_name eco_[regsub {\$.*$} [string map {\\ {}} [$register getName]] {}]]]
  }
  return [pin_net $inverter Y]
}

proc move_loads {net register inverted} {
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![dict exists $::base_insts [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
      incr moved [move_loads [pin_net $inst Y] $register [expr {$inverted ^ [string match INV* $master]}]]
      continue
    }
    set domains [load_domains $iterm 0]
    if {$domains eq "clk"} {
      $iterm disconnect
      $iterm connect [moved_net $register $inverted]
      incr moved
    } elseif {[llength [lsearch -all -inline -not -regexp $domains {^(pclk|scan)$}]] > 0} {
      fail "[$inst getName] ([$iterm getNet] [$net getName]) leads to [join $domains {, }]"
    }
  }
  return $moved
}

set moves 0
foreach pair [expr {[info exists ::env(FUNC_ECO_MOVES)] ? $::env(FUNC_ECO_MOVES) : ""}] {
  lassign [split $pair :] old_bus new_bus
  set bits 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*)\[([0-9]+)\]\$} $name -> bus bit] || $bus ne $old_bus} {
      continue
    }
    set new_register ""
    dict for {created_name created_inst} $created {
      if {[regexp {^(.*)\[([0-9]+)\]\$} $created_name -> created_bus created_bit]
          && $created_bus eq $new_bus && $created_bit == $bit} {
        set new_register $created_inst
      }
    }
    if {$new_register eq ""} {
      fail "no new register $new_bus\[$bit\] for [$inst getName]"
    }
    set count [move_loads [pin_net $inst QN] $new_register 0]
    if {$count == 0} {
      fail "no load of [$inst getName] leads only to clk"
    }
    incr moves $count
    incr bits
  }
  if {$bits == 0} {
    fail "no register of $old_bus in the database"
  }
  puts "func eco: $bits bits of $old_bus hand their clk loads to $new_bus"
}
puts "func eco: $moves loads moved to new registers"

# cells left without loads
# With FUNC_ECO_REMOVE_UNLOADED, a gate of the database whose outputs drive nothing
# after the change is taken out, and so on back through its inputs. Sign-off's frozen
# check names them among its exceptions.
if {[info exists ::env(FUNC_ECO_REMOVE_UNLOADED)] && $::env(FUNC_ECO_REMOVE_UNLOADED)} {
  set unloaded 0
  for {set found 1} {$found} {} {
    set found 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match {scan_lockup_*} [$inst getName]]} {
        continue
      }
      set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}
      }] ""]
      if {[llength $outputs] == 0} {
        continue
      }
      set loaded 0
      foreach output $outputs {
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
          set loaded 1
        }
      }
      if {$loaded} {
        continue
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach output $outputs {
        odb::dbNet_destroy $output
      }
      incr unloaded
      set found 1
    }
  }
  puts "func eco: $unloaded cells without loads taken out"
}

# places
# Each new cell goes to the middle of the old cells that it connects to, and where it
# connects only to new cells, to the middle of those.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $base_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}

set targets {}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      if {[[$iterm getMTerm] getName] in {SE SI CLK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [[$other getMTerm] getName] in {SE SI CLK}} {
          continue
        }
        if {[dict exists $base_insts [$other_inst getName]]} {
          lappend points [inst_center $other_inst]
        } elseif {[dict exists $targets [$other_inst getName]] && $round > 0} {
          lappend points [dict get $targets [$other_inst getName]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set targets [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# clocks and scan
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A register's clock is the net that synthesis gives it: a clock port or a clock
# gate's output. The clock tree's buffers between that net and the register's leaf
# are passed, so that a new register on clk never takes the leaf of a gated clock
# (u_calibration.solver_clk and the others, whose leaves end in the same name).
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      fail "clock net [$net getName] is driven by the inverter [$driver getName]"
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [$net getName]
    }
    set net [pin_net $driver A]
    if {$net eq "NULL"} {
      fail "clock buffer [$driver getName] has no input"
    }
  }
  fail "clock net [$net getName] is more than 64 buffers from its root"
}

set flops_by_clock {}
set roots {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]] && ![dict exists $created [$inst getName]]} {
    set clock_net [pin_net $inst CLK]
    if {$clock_net ne "NULL"} {
      set leaf [$clock_net getName]
      if {![dict exists $roots $leaf]} {
        dict set roots $leaf [clock_root $clock_net]
      }
      dict lappend flops_by_clock [dict get $roots $leaf] $inst
    }
  }
}
puts "func eco: clock roots [lsort [dict keys $flops_by_clock]]"

# The new registers of one clock join the chain as one run, in the order of the
# change list, ahead of the register of that clock nearest to their middle, and take
# its clock leaf. A synchronizer's first stage then feeds only its second stage.
set chains {}
foreach entry $::eco_registers {
  lassign $entry name master clock input
  if {[dict exists $created $name]} {
    dict lappend chains $clock $name
  }
}

set scan_joins 0
dict for {clock names} $chains {
  set x 0
  set y 0
  foreach name $names {
    if {![dict exists $targets [db_name $name]]} {
      fail "no place for $name"
    }
    set x [expr {$x + [lindex [dict get $targets [db_name $name]] 0]}]
    set y [expr {$y + [lindex [dict get $targets [db_name $name]] 1]}]
  }
  set middle [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
  if {![dict exists $flops_by_clock $clock]} {
    fail "no scan flop on the clock $clock of [lindex $names 0]"
  }
  set nearest ""
  set best 1e18
  foreach flop [dict get $flops_by_clock $clock] {
    set si_net [pin_net $flop SI]
    if {$si_net eq "NULL"} {
      continue
    }
    set driver [net_driver $si_net]
    if {$driver eq "" || ![string match {SDFH*} [[$driver getMaster] getName]]
        || [string match *first_stage* [$driver getName]]} {
      continue
    }
    set d [distance [inst_center $flop] $middle]
    if {$d < $best} {
      set best $d
      set nearest $flop
    }
  }
  if {$nearest eq ""} {
    fail "no scan flop of $clock near [lindex $names 0]"
  }
  set si_iterm [$nearest findITerm SI]
  set previous [$si_iterm getNet]
  $si_iterm disconnect
  foreach name $names {
    set inst [dict get $created $name]
    [$inst findITerm CLK] connect [pin_net $nearest CLK]
    [$inst findITerm SE] connect [pin_net $nearest SE]
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    incr scan_joins
  }
  $si_iterm connect $previous
  puts "func eco: [join $names {, }] on [[pin_net $nearest CLK] getName], in the chain ahead of [$nearest getName]"
}

# placement
# New cells go into the free or filler-covered sites nearest their places. Only the
# filler cells under them are removed, no other cell moves, and the gaps left are
# filled again.
proc is_fill {master_name} {
  return [expr {[string match {FILLER*} $master_name] || [string match {DECAP*} $master_name]}]
}

# the rows at each height: the rows beside a macro or the outline's notch are cut in
# two at the same height, and each part is searched
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set row_bottoms [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set occupants {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0 || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupants $y [list [$box xMin] [$box xMax] $inst]
  }
}

proc free_run {row row_y x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return ""
  }
  set fill {}
  foreach occupant [dict get $::occupants $row_y] {
    lassign $occupant x0 x1 inst
    if {$x1 <= $x || $x0 >= $x + $width} {
      continue
    }
    if {![is_fill [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
      return ""
    }
    lappend fill $inst
  }
  return [list $fill]
}

proc place_cell {inst target} {
  set width [[$inst getMaster] getWidth]
  lassign $target tx ty
  set best ""
  set best_cost 1e18
  foreach row_y $::row_bottoms {
    set dy [expr {abs($row_y + $::row_height / 2 - $ty)}]
    if {$dy > 10 * $::row_height} {
      continue
    }
    foreach row [dict get $::rows $row_y] {
      set origin [[$row getBBox] xMin]
      set center_site [expr {int(($tx - $width / 2 - $origin) / $::site_width)}]
      for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
          set x [expr {$origin + ($center_site + $sign * $step) * $::site_width}]
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$cost >= $best_cost} {
            continue
          }
          set run [free_run $row $row_y $x $width]
          if {$run ne ""} {
            set best [list $row_y $x [lindex $run 0] $row]
            set best_cost $cost
          }
        }
      }
    }
  }
  if {$best eq ""} {
    fail [format "no free sites near %s, whose place is %.3f %.3f" [$inst getName] \
            [expr {double($tx) / $::dbu}] [expr {double($ty) / $::dbu}]]
  }
  lassign $best row_y x fill row
  foreach filler $fill {
    set entries {}
    foreach occupant [dict get $::occupants $row_y] {
      if {[lindex $occupant 2] ne $filler} {
        lappend entries $occupant
      }
    }
    dict set ::occupants $row_y $entries
    odb::dbInst_destroy $filler
    incr ::fillers_removed
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  dict lappend ::occupants $row_y [list $x [expr {$x + $width}] $inst]
  puts [format "func eco: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $::dbu}] [expr {double($row_y) / $::dbu}]]
}

# The tie-low cell drives constants, so its place sets no timing. It goes beside the
# load nearest the middle of its loads, since the middle itself can fall on a macro
# or outside the rows when the loads lie on both sides of one.
set tie [$block findInst eco_unused_entry_tie]
if {$tie ne "NULL" && [dict exists $targets eco_unused_entry_tie]} {
  set middle [dict get $targets eco_unused_entry_tie]
  set best 1e18
  foreach iterm [[pin_net $tie L] getITerms] {
    set load [$iterm getInst]
    if {$load ne $tie && [distance [inst_center $load] $middle] < $best} {
      set best [distance [inst_center $load] $middle]
      dict set targets eco_unused_entry_tie [inst_center $load]
    }
  }
  puts [format "func eco: eco_unused_entry_tie goes beside its load nearest %.3f %.3f" \
          [expr {double([lindex $middle 0]) / $dbu}] [expr {double([lindex $middle 1]) / $dbu}]]
}

set fillers_removed 0
foreach inst $new_insts {
  if {![dict exists $targets [$inst getName]]} {
    fail "no place for [$inst getName]"
  }
  place_cell $inst [dict get $targets [$inst getName]]
}

# supplies
global_connect

# fanout of the new nets
# The cones pass synthesis's buffers, so a new net can drive every load that a
# buffer tree drove in the synthesized netlist. With FUNC_ECO_MAX_FANOUT such a
# net's loads are cut in two across the longer side of their box until each group
# has at most that many, and each group gets a buffer at its middle, placed at once.
proc load_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [load_groups [lrange $sorted $half end] $limit]]
}

proc buffer_group {group cell buffer_name net_name} {
  set x 0
  set y 0
  foreach load $group {
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set pins [lmap load $group {
    get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name $buffer_name -net_name $net_name
  set buffer [net_driver [[lindex $group 0] getNet]]
  if {$buffer eq "" || ![string match ${buffer_name}* [$buffer getName]]} {
    fail "no buffer $buffer_name in front of [[[lindex $group 0] getInst] getName]"
  }
  place_cell $buffer [list $x $y]
}

set fanout_buffers 0
if {[info exists ::env(FUNC_ECO_MAX_FANOUT)] && $::env(FUNC_ECO_MAX_FANOUT) ne ""} {
  set limit $::env(FUNC_ECO_MAX_FANOUT)
  set fanout_cell $::env(FUNC_ECO_FANOUT_BUFFER)
  # insert_buffer needs parasitics; the timing below estimates them again
  estimate_parasitics -placement
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set loads [lmap other [$net getITerms] {
        expr {[$other isInputSignal] ? $other : [continue]}
      }]
      if {[llength $loads] <= $limit} {
        continue
      }
      set groups [load_groups $loads $limit]
      puts "func eco: [$net getName] drives [llength $loads] pins, cut into [llength $groups] groups"
      foreach group $groups {
        buffer_group $group $fanout_cell eco_fanout_$fanout_buffers eco_fanout_net_$fanout_buffers
        incr fanout_buffers
      }
    }
  }
  puts "func eco: $fanout_buffers buffers on new nets over $limit loads"

  # A net of the base that takes more than FUNC_ECO_NEW_LOADS new loads (the scan
  # enable of a joined chain) gives them to buffers of their own, so that its driver,
  # sized for its old loads, keeps its slew.
  set new_loads {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $base_pins [$net getName]]
          || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      dict lappend new_loads [$net getName] $iterm
    }
  }
  set load_buffers 0
  dict for {name loads} $new_loads {
    if {[llength $loads] <= $::env(FUNC_ECO_NEW_LOADS)} {
      continue
    }
    set groups [load_groups $loads $limit]
    puts "func eco: $name takes [llength $loads] new pins, given [llength $groups] buffers"
    foreach group $groups {
      buffer_group $group $fanout_cell eco_load_$load_buffers eco_load_net_$load_buffers
      incr load_buffers
    }
  }
  puts "func eco: $load_buffers buffers in front of new loads on old nets"
}

# timing of the new paths
# Only paths through new or rewired cells can miss, since the base met its margins.
# Repair buffers are placed like the new cells.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_slack edited
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
# crossing margin
# A new register that samples the other clock keeps the margin that the flow's shift
# repair gives every path from clk to pclk, since routing takes up to that much of
# its hold. Buffers go right in front of its pin, one at a time, up to four.
set crossing_margin [expr {$hold_margin + $::env(FUNC_ECO_CROSSING_MARGIN)}]
set hold_cell [lindex $::env(HOLD_BUF_CELL) 0]
set crossing_buffers 0
foreach entry $::eco_registers {
  set pin [get_pins "[db_name [lindex $entry 0]]/D"]
  for {set count 0} {$count < 4} {incr count} {
    # path objects last only until the next search, so their values are kept
    set slack 1e9
    set from ""
    set to ""
    foreach corner $corners {
      set path [find_timing_paths -path_delay min -corner $corner -to $pin]
      if {$path ne "" && [get_property $path slack] < $slack} {
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint_clock]]
        set to [get_full_name [get_property $path endpoint_clock]]
      }
    }
    if {$from ne "clk" || $to ne "pclk" || $slack >= $crossing_margin} {
      break
    }
    puts [format "func eco: %s hold %.1f ps from %s, under %.1f ps" [lindex $entry 0] $slack $from $crossing_margin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_crossing_hold_$crossing_buffers -net_name eco_crossing_hold_net_$crossing_buffers
    incr crossing_buffers
  }
}

# hold left under the margin
# repair_timing leaves placement estimates on the nets of the moves that it tries and
# takes back, so its last figures can read a hold miss as met (-10.7 ps at FF in func
# mode read as 5.0 ps with no cell changed). With FUNC_ECO_HOLD_CHECK the extracted
# values are read again, and every endpoint still under the hold margin gets a hold
# buffer in front of its pin, placed at once, in passes until none is left (at most
# four). The base met its margins, so every such endpoint lies on a new path.
proc hold_endpoints {} {
  set endpoints {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        fail "output [get_full_name $pin] under the hold margin at $corner"
      }
      dict set endpoints [get_full_name $pin] 1
    }
  }
  return [dict keys $endpoints]
}

if {[info exists ::env(FUNC_ECO_HOLD_CHECK)] && $::env(FUNC_ECO_HOLD_CHECK)} {
  set leftover 0
  for {set pass 1} {1} {incr pass} {
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
    report_slack "checked $pass"
    set endpoints [hold_endpoints]
    if {[llength $endpoints] == 0} {
      break
    }
    if {$pass > 4} {
      fail "[llength $endpoints] endpoints under the hold margin after four passes: [lrange $endpoints 0 9]"
    }
    foreach name $endpoints {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      lassign [$iterm getAvgXY] found x y
      set buffer_name eco_$::env(ECO_MODE)_hold_$leftover
      insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name eco_$::env(ECO_MODE)_hold_net_$leftover
      set buffer [net_driver [$iterm getNet]]
      if {$buffer eq "" || ![string match ${buffer_name}* [$buffer getName]]} {
        fail "no hold buffer in front of $name"
      }
      place_cell $buffer [list $x $y]
      dict set before_repair [$buffer getName] [[$buffer getMaster] getName]
      incr leftover
    }
  }
  puts "func eco: $leftover hold buffers in front of endpoints under the margin"
}

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  set name [$inst getName]
  if {[dict exists $base_insts $name]} {
    fail "repair resized the old cell $name"
  }
  if {[dict exists $before_repair $name]} {
    foreach row_y [dict keys $occupants] {
      dict set occupants $row_y [lsearch -all -inline -not -index 2 [dict get $occupants $row_y] $inst]
    }
  }
  set box [$inst getBBox]
  place_cell $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_slack repaired

# wires under new cells
# A routed net whose M1 or M2 shapes, or vias down to them, lie on the sites of a
# new cell would short the cell or block its pins. Such a net loses its wires and is
# routed again with the changed nets.
source $::env(FUNC_ECO_WIRES)
set row_base [lindex $row_bottoms 0]
set wire_boxes {}
foreach box $::eco_wire_boxes {
  lassign $box x0 y0 x1 y1 name
  set first [expr {($y0 - $row_base) / $row_height}]
  set last [expr {($y1 - 1 - $row_base) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend wire_boxes [expr {$row_base + $index * $row_height}] $box
  }
}
unset ::eco_wire_boxes
set spacing 40
set released {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] || [is_fill [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $wire_boxes $y]} {
      continue
    }
    foreach wire [dict get $wire_boxes $y] {
      lassign $wire x0 y0 x1 y1 name
      if {$x1 + $spacing > [$box xMin] && $x0 - $spacing < [$box xMax]
          && $y1 + $spacing > [$box yMin] && $y0 - $spacing < [$box yMax]} {
        dict set released $name [$inst getName]
      }
    }
  }
}

# changes
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_fill $master]} {
    continue
  }
  if {![dict exists $base_insts $name]} {
    lappend added $name
  } elseif {[dict get $base_insts $name] ne $master} {
    lappend resized $name
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins || [dict exists $released $name]} {
    lappend changed_nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

puts "func eco: [llength $added] cells added: [lsort $added]"
puts "func eco: [llength $resized] cells resized: [lsort $resized]"
puts "func eco: [llength $removed] cells removed: [lsort $removed]"
puts "func eco: $fillers_removed filler cells removed under new cells, $scan_joins registers stitched"
puts "func eco: [dict size $released] nets routed again under new cells: [lsort [dict keys $released]]"
puts "func eco: [llength $changed_nets] nets to route: [lsort $changed_nets]"
# nets of the base database that the change deletes, the outputs of the registers
# taken out and of the buffers before replaced inputs; sign-off counts them rerouted
set removed_nets [lmap name [dict keys $base_pins] {
  if {[$block findNet $name] ne "NULL"} continue
  set name
}]
puts "func eco: [llength $removed_nets] nets removed: [lsort $removed_nets]"

set summary [open $::env(FUNC_ECO_SUMMARY) w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_resized [llength $resized]"
puts $summary "nets_changed [llength $changed_nets]"
puts $summary "nets_under_new_cells [dict size $released]"
puts $summary "nets_removed [llength $removed_nets]"
puts $summary "nets_rerouted [expr {[llength $changed_nets] + [llength $removed_nets]}]"
foreach name [lsort $added] {
  puts $summary "added $name"
}
foreach name [lsort $removed] {
  puts $summary "removed $name"
}
foreach name [lsort $changed_nets] {
  puts $summary "net $name"
}
foreach name [lsort $removed_nets] {
  puts $summary "net_removed $name"
}
close $summary

write_db $::env(FUNC_ECO_OUTPUT_DB)
