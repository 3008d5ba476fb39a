# Kit settings

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set sram_master fakeram_256x64
set router_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG* *_ASAP7_75t_R}
