set sdc_mode shift
source [file join [file dirname [info script]] ladysmith_lin.sdc]
