# The platform gives M8 and M9 no resistance, which stops the power grid analysis
# in the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# notch obstructions
# The die polygon leaves obstructions over the notch on every layer, which the tool
# owns and refuses to delete (ODB-1111). The final report deletes every obstruction
# before it writes the DEF, so the delete command passes over those.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}

# slack of both modes
# The stock report reads the extracted parasitics once for all corners, where sign-off
# reads them one corner at a time. Ahead of its metrics they are read again by corner
# and both modes are reported, which leaves the functional constraints loaded.
source [file dirname [info script]]/modes.tcl
rename report_metrics report_metrics_stock
proc report_metrics {stage when args} {
  if {$stage == 6} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    report_modes final {}
  }
  report_metrics_stock $stage $when {*}$args
}
