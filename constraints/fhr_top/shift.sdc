# fhr_top shift mode, 850 MHz grade

set fhr_mode shift
set fhr_grade 850
source constraints/fhr_top/fhr_top.sdc
