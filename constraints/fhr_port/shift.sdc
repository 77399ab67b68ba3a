# fhr_port, Scan shift mode

set mode shift
source [file join [file dirname [info script]] fhr_port.sdc]
