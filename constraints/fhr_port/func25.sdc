# fhr_port, 25G mode, 850 MHz grade

set mode func25
set grade 850
source [file join [file dirname [info script]] fhr_port.sdc]
