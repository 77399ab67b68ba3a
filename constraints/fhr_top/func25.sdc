# fhr_top func25 mode

set fhr_mode func25
source constraints/fhr_top/fhr_top.sdc
