# fhr_port, 10G mode, 1 GHz grade

set mode func10
set grade 1ghz
source [file join [file dirname [info script]] fhr_port.sdc]
