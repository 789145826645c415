set limit_percent 35.0
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A fault run swaps every second LVT cell to its SLVT twin in memory, which
# must break the limit. Cells marked dont_touch (the pclk delay chain) refuse a
# new master and are left as they are.
if {[info exists ::env(CHECK_FAULT)]} {
  set database [ord::get_db]
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && [incr index] % 2 == 0} {
      set twin [$database findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
    }
  }
}

# standard cells only, taps, fillers and decaps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "slvt share: FAIL, no standard cell in $::env(CHECK_DB)"
  exit 1
}
set percent [expr {100.0 * $slvt / $cells}]
set verdict [expr {$percent <= $limit_percent ? "PASS" : "FAIL"}]
puts [format "slvt share: %s, %.2f%% (%d of %d cells), limit %.0f%%" $verdict $percent $slvt $cells $limit_percent]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
