# fhr_port, 25G mode, 1 GHz grade

set mode func25
set grade 1ghz
source [file join [file dirname [info script]] fhr_port.sdc]
