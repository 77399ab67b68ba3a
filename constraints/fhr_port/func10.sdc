# fhr_port, 10G mode, 850 MHz grade

set mode func10
set grade 850
source [file join [file dirname [info script]] fhr_port.sdc]
