# fhr_top shift mode, 1 GHz grade

set fhr_mode shift
set fhr_grade 1ghz
source constraints/fhr_top/fhr_top.sdc
