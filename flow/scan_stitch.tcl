set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# What drives a net, looked up through buffers and inverters: {port NAME}, {inst
# INSTANCE} or nothing.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [llength [$driver getITerms]] > 4} {
      return [list inst $driver]
    }
    set net [$input getNet]
  }
  return {}
}

# The clock port of a register, traced back through clock gates and buffers.
proc clock_domain {inst} {
  set source [net_source [[$inst findITerm CLK] getNet]]
  while {[lindex $source 0] eq "inst"} {
    set clock_pin [[lindex $source 1] findITerm CLK]
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set source [net_source [$clock_pin getNet]]
  }
  return [lindex $source 1]
}

# A synchronizer's first stage samples a register of the other clock domain.
proc first_stage {inst} {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind ne "inst" || ![[$source getMaster] isSequential]} {
    return 0
  }
  return [expr {[clock_domain $source] ne $::scan_domain($inst)}]
}

proc x_of {inst} {
  return [[$inst getBBox] xMin]
}
proc y_of {inst} {
  return [[$inst getBBox] yMin]
}
proc by_x {a b} {
  return [expr {[x_of $a] - [x_of $b]}]
}
proc by_y {a b} {
  return [expr {[y_of $a] - [y_of $b]}]
}

# Place a new cell on an existing one and leave it to the legalizer.
proc add_cell {master_name name beside} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [x_of $beside] [y_of $beside]
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set ::scan_domain($inst) [clock_domain $inst]
  }
}

# chain order
# Chains take equal shares of the flops in vertical strips from west to east. Each
# chain climbs the western half of its strip and comes back down the eastern half,
# so it starts and ends near the south edge, and it changes clock domain once at
# most, the larger domain first. A synchronizer's first stage is moved off the end,
# where the scan output would be a second reader of it.
set flops [lsort -command by_x $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chain_count}] \
               [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set ordered [concat [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]] \
                 [lreverse [lsort -command by_y [lrange $strip $half end]]]]

  set groups {}
  foreach inst $ordered {
    dict lappend groups $::scan_domain($inst) $inst
  }
  set sizes [lmap {name members} $groups {list [llength $members] $name}]
  set sequence {}
  foreach size [lsort -integer -decreasing -index 0 $sizes] {
    lappend sequence {*}[dict get $groups [lindex $size 1]]
  }

  set end [expr {[llength $sequence] - 1}]
  set index $end
  while {$index > 0 && [first_stage [lindex $sequence $index]]} {
    incr index -1
  }
  set last [lindex $sequence $index]
  lset sequence $index [lindex $sequence $end]
  lset sequence $end $last
  lappend chains $sequence
}

# stitching
# SDFH has only an inverting output, so the data inverts at every flop. Where a chain
# passes to the other clock domain, a lockup latch clocked by the sending flop and
# open while that clock is low holds the data for half a cycle.
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sequence [lindex $chains $chain]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach inst $sequence {
    if {$previous ne "" && $::scan_domain($previous) ne $::scan_domain($inst)} {
      set latch [add_cell $::env(SCAN_LOCKUP_CELL) scan_lockup_$chain $previous]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $source
      incr lockups
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # The RTL ties each scan output low. Its driver, a tie cell or a port buffer
  # in front of one, gives way to a buffer from the last flop of the chain.
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      foreach pin [$driver getITerms] {
        set tied [$pin getNet]
        if {$tied ne "NULL" && [$pin isInputSignal]} {
          $pin disconnect
          if {[llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
          }
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  set buffer [add_cell $::env(SCAN_OUT_BUFFER) scan_out_buffer_$chain $previous]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output

  set domains [lsort -unique [lmap inst $sequence {set ::scan_domain($inst)}]]
  puts $report "chain $chain: [llength $sequence] flops, clocks $domains"
}
close $report
global_connect
puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches"
