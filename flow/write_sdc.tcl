source [file dirname [info script]]/eco_timing.tcl
write_sdc $::env(ECO_SDC_OUTPUT)
