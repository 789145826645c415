set sdc_mode shift
set scan_pin_value 1
source [file join [file dirname [info script]] ladysmith_lin.sdc]
