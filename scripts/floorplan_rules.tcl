set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.005}]
}

# outline
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set notch_width $::env(NOTCH_WIDTH)
set notch_bottom [expr {$die_height - $::env(NOTCH_HEIGHT)}]
set notch [list 0 $notch_bottom $notch_width $die_height]

# port edges and layers
set port_sides [dict create west_ west east_ east north_ north south_ south apb_ south scan_ south \
                  rst_n south pclk south presetn south clk notch]
set side_layers [dict create west M4 east M4 north M5 south M5 notch M5]
set supply_layer M9

proc port_side {name} {
  global port_sides
  set side ""
  dict for {prefix edge} $port_sides {
    if {[string match $prefix* $name] && ($prefix ne "clk" || $name eq "clk")} {
      set side $edge
    }
  }
  return $side
}

# A chain port must lie below the notch, or it would face the neighbour's notch.
proc pin_on_side {side box layer} {
  global die_width die_height notch_width notch_bottom side_layers
  if {![dict exists $side_layers $side] || $layer ne [dict get $side_layers $side]} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  switch $side {
    west {return [expr {[near $x0 0] && $y1 <= $notch_bottom}]}
    east {return [expr {[near $x1 $die_width] && $y1 <= $notch_bottom}]}
    north {return [expr {[near $y1 $die_height] && $x0 >= $notch_width}]}
    south {return [near $y0 0]}
    notch {return [expr {[near $y1 $notch_bottom] && $x1 <= $notch_width}]}
  }
}
