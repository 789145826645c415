# slack of both modes after repair
source [file dirname [info script]]/modes.tcl
report_modes grt -global_routing
