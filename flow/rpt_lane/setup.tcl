# Lane settings

# floorplan
set target_utilization 0.54
set repair_allowance 1.07
set macro_halo 1.0
set east_strip 24.0
set min_row_width 14.0
set channel_track_use 0.9
set pin_min_distance 0.048

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set grid_pin_layer M5

# placement
set place_density 0.62
set scan_band 10.0
set spare_pitch 42.0
set spare_reach 30.0
