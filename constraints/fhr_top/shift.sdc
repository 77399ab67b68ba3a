# fhr_top shift mode

set fhr_mode shift
source constraints/fhr_top/fhr_top.sdc
