# fhr_top func10 mode

set fhr_mode func10
source constraints/fhr_top/fhr_top.sdc
