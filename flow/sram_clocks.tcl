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

# sram clock pins
# An SRAM clock pin loads as much as fifty flops, so each SRAM gets a buffer of its
# own beside the pin. The buffer is fed by the net that feeds the leaf buffer nearest
# to the pin, which puts the SRAM at the depth of the registers around it.
set block [ord::get_db_block]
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

