# Power grid settings

set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m8_strap {width 1.6 spacing 2.0 pitch 21.6 offset 4.0}
set m9_strap {width 1.6 spacing 2.0 pitch 21.6 offset 4.0}
set sram_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set cut_pitch_m5_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
