set sdc_mode func
source [file join [file dirname [info script]] ladysmith_lin.sdc]
