# fhr_top func25 mode, 1 GHz grade

set fhr_mode func25
set fhr_grade 1ghz
source constraints/fhr_top/fhr_top.sdc
