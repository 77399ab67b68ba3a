# fhr_port, 10G mode

set mode func10
source [file join [file dirname [info script]] fhr_port.sdc]
