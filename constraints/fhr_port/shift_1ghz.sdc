# fhr_port, Scan shift mode, 1 GHz grade

set mode shift
set grade 1ghz
source [file join [file dirname [info script]] fhr_port.sdc]
