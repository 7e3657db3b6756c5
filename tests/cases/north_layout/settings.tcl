source flow/settings.tcl
set core_side_edge north
set column_edge south
set north_pin_layer M5
set north_pin_clearance 0.072
set core_outline {17.280 4.320}
