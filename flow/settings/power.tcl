# Power grid settings

set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# M8 rows alternate every 10.8 um and cross each macro twice for each rail. They are
# 0.6 um wide because the M6 landing of each M5-to-M8 stack is as tall as the row, and
# the kit's deck allows M6 at most 0.64 um across (M6.W.2).
set m8_strap {width 0.6 spacing 10.2 pitch 21.6 offset 8.22}
set m9_strap {width 1.6 spacing 3.8 pitch 10.8 offset 3.52}

set sram_strap {width 0.216 spacing 0.072 pitch 2.16 offset 0.6}
set cut_pitch_m5_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
