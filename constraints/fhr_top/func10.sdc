# fhr_top func10 mode, 850 MHz grade

set fhr_mode func10
set fhr_grade 850
source constraints/fhr_top/fhr_top.sdc
