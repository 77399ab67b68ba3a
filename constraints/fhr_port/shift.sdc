# fhr_port, Scan shift mode, 850 MHz grade

set mode shift
set grade 850
source [file join [file dirname [info script]] fhr_port.sdc]
