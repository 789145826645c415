set block [ord::get_db_block]
set margin $::env(CORE_MARGIN)
set keepout $::env(MACRO_KEEPOUT)
set spacing 10.08
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# capture SRAMs
# Mirrored pairs along the south edge. The left one of a pair is flipped so that
# both face their pins into the shared channel. Macros that do not share a channel
# stand 10.08 um apart, the nearest multiple of the M4 pitch above 10 um, because
# place_macro moves pins onto tracks.
set capture [macros_of $block $::env(CAPTURE_RAM)]
set channel [expr {2 * $keepout}]
set x $margin
foreach {left right} $capture {
  lassign [macro_size $left] width height
  place_macro -macro_name [$left getName] -location [list $x $margin] -orientation MY
  set x [expr {$x + $width + $channel}]
  place_macro -macro_name [$right getName] -location [list $x $margin] -orientation R0
  create_blockage -soft -region [list [expr {$x - $channel}] $margin $x [expr {$margin + $height}]]
  set x [expr {$x + $width + $spacing}]
}

# kernel SRAMs
# One column beside the corrector, flipped so the pins face east, the high half on
# top and flush with the north core edge.
set kernel [macros_of $block $::env(KERNEL_RAM)]
set column [expr {0.6 * $die_width}]
set top [expr {$die_height - $margin}]
foreach inst $kernel {
  lassign [macro_size $inst] width height
  place_macro -macro_name [$inst getName] -location [list $column [expr {$top - $height}]] -orientation MY
  create_blockage -soft -region [list [expr {$column + $width}] [expr {$top - $height}] \
                                   [expr {$column + $width + $keepout}] $top]
  set top [expr {$top - $height - $spacing}]
}
