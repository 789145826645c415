# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top straps: a VDD and a VSS strap in every pitch, a quarter pitch either side of
# its middle (pdngen offsets count from the core edge to a strap's centre). The pitch
# divides the die, so the pattern runs on across the abutment. M7 runs at half the
# M9 pitch for the same reason. Whole M9 straps are the supply pins.
set margin $::env(CORE_MARGIN)
set top_width 1.6
set pitch_x $::env(TOP_STRAP_PITCH_X)
set pitch_y $::env(TOP_STRAP_PITCH_Y)

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pitch_x / 4 - 0.544}] \
  -pitch [expr {$pitch_x / 2}] -offset [expr {$pitch_x / 8 - $margin}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$pitch_y / 2 - $top_width}] \
  -pitch $pitch_y -offset [expr {$pitch_y / 4 - $margin}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$pitch_x / 2 - $top_width}] \
  -pitch $pitch_x -offset [expr {$pitch_x / 4 - $margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart where the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 array breaks the GDS via rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The SRAM supply rails run on M4 under the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $::env(CAPTURE_RAM) $::env(KERNEL_RAM)] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
