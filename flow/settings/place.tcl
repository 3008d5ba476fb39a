# Placement settings

set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set setup_margin 0
