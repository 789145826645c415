set sdc_mode func
set scan_pin_value 0
source [file join [file dirname [info script]] ladysmith_lin.sdc]
