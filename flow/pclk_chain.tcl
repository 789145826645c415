# pclk delay chain
# Shift mode times pclk together with clk at 10 ns, and the pclk tree is about half as
# deep as the clk tree, so paths between the two miss hold there. Buffers at the pclk
# port bring its mean register arrival at the slow corner up to that of clk. They are
# added one at a time until the gap is under half a stage.
set block [ord::get_db_block]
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

