# Leaf nets of the tree below a clock net: nets that reach a register's clock pin,
# found through the tree's buffers and inverters. Clock gates start trees of their own.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CLKBUF)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# registers on branch nets
# The tree builder leaves a cluster of one register on the branch net above its leaf
# buffers, where the long wire and the buffer inputs gave that clock pin the worst slew
# of the block and an arrival one stage early. Each such register is moved onto the
# nearest leaf net below the same branch.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $registers] == 0 || [llength $buffers] == 0} {
    continue
  }

  set leaves {}
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_register [$iterm getInst]]} {
        lappend leaves $buffer
        break
      }
    }
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set leaf_net [[[lindex $nearest 1] findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    puts "branch registers: [[$iterm getInst] getName] from [$net getName] to [$leaf_net getName]"
  }
}

# sram clock pins
# An SRAM clock pin loads as much as fifty flops, so each SRAM gets a buffer of its
# own beside the pin. The buffer is fed by the net that feeds the leaf buffer nearest
# to the pin, which puts the SRAM at the depth of the registers around it.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {inst_name net_name} $::sram_clocks {
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf [register_leaves [$block findNet $net_name]] {
    lassign [[net_driver $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [net_driver $leaf]]
    }
  }
  set leaf_buffer [lindex $nearest 1]
  set feed [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
  set outline [$sram getBBox]
  set side [expr {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$outline xMin] : [$outline xMax]}]
  $buffer setLocation [expr {$edge + $side * 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "sram clocks: $inst_name on [$buffer getName], fed from [$feed getName]"
  incr index
}
global_connect

