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

# pclk delay chain
# Shift mode times pclk together with clk at 10 ns, and the pclk tree is about half as
# deep as the clk tree, so paths between the two miss hold there. Buffers at the pclk
# port bring its mean register arrival at the slow corner up to that of clk. They are
# added one at a time until the gap is under half a stage.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set port_net [[$block findBTerm pclk] getNet]
set port_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
estimate_parasitics -placement
set clk_mean [mean_clock_arrival clk slow]
set gap [expr {$clk_mean - [mean_clock_arrival pclk slow]}]
set stage_delay 0.0
set stages 0
puts [format "pclk chain: clk mean %.1f ps, pclk %.1f ps behind" $clk_mean $gap]
while {$gap > $stage_delay / 2 && $stages < 16} {
  set buffer [odb::dbInst_create $block $chain_master pclk_delay_$stages]
  set net [odb::dbNet_create $block pclk_delayed_$stages]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$port_box xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  incr stages

  estimate_parasitics -placement
  set last_gap $gap
  set gap [expr {$clk_mean - [mean_clock_arrival pclk slow]}]
  set stage_delay [expr {$last_gap - $gap}]
  puts [format "pclk chain: %d stages, pclk %.1f ps behind" $stages $gap]
}
global_connect
set_dont_touch [get_cells pclk_delay_*]

# Port delays count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before timing repair.
read_sdc $::env(LADYSMITH_SDC)

# east hold margin
# The routed east outputs kept only 2.5 ps of the 20 ps hold margin at the fast corner,
# so the flow repairs them against a bound 25 ps tighter than the constraints' own.
set_output_delay {*}[at_mean_arrival clk] -min -45 [get_ports east_*]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# slack after repair
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
