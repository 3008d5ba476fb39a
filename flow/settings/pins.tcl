# Pin settings

set pin_order_file flow/pin_order.txt
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_pitch_tracks {north 8 south 6 west 12 east 12}
