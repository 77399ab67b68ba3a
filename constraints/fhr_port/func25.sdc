# fhr_port, 25G mode

set mode func25
source [file join [file dirname [info script]] fhr_port.sdc]
