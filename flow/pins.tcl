set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set notch_bottom [expr {$die_height - $::env(NOTCH_HEIGHT)}]
set margin $::env(CORE_MARGIN)
set pin_depth 0.24

# Spread ports evenly over one edge segment. M4 and M5 tracks share offset and
# pitch, so every pin lands on a track of its layer.
proc place_edge_pins {ports edge from to position} {
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    if {$edge in {south north notch}} {
      place_pin -pin_name $port -layer M5 -location [list $along $position] -pin_size {0.024 0.24}
    } else {
      place_pin -pin_name $port -layer M4 -location [list $position $along] -pin_size {0.24 0.024}
    }
    incr index
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# chain ports at identical heights on both edges, above the capture SRAM row
set capture_master [[ord::get_db] findMaster $::env(CAPTURE_RAM)]
set capture_height [expr {double([$capture_master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set chain_low [expr {$margin + $capture_height + 2.0}]
set chain_high [expr {$notch_bottom - 2.0}]
place_edge_pins [port_names west_*] west $chain_low $chain_high [expr {$pin_depth / 2}]
place_edge_pins [port_names east_*] east $chain_low $chain_high [expr {$die_width - $pin_depth / 2}]

# control, apb and test ports in the middle of the south edge
set control_ports [concat rst_n pclk presetn [port_names apb_*] scan_en scan_mode \
                     [port_names scan_in*] [port_names scan_out*]]
place_edge_pins $control_ports south [expr {0.50 * $die_width}] [expr {0.74 * $die_width}] [expr {$pin_depth / 2}]

# samples on the south edge below the corrector
place_edge_pins [port_names south_*] south [expr {0.76 * $die_width}] [expr {$die_width - 4.0}] [expr {$pin_depth / 2}]

# corrected output on the north edge, east of the kernel SRAM column
place_edge_pins [port_names north_*] north [expr {0.70 * $die_width}] [expr {$die_width - 4.0}] \
  [expr {$die_height - $pin_depth / 2}]

# clock on the south face of the notch
place_edge_pins clk notch [expr {0.25 * $::env(NOTCH_WIDTH)}] [expr {0.75 * $::env(NOTCH_WIDTH)}] \
  [expr {$notch_bottom - $pin_depth / 2}]
