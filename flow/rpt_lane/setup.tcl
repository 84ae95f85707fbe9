# Lane settings

# floorplan
set target_utilization 0.54
# The repairs after the tree grow the cells by 12% now that the macros and
# the FIFO entries are on gated clocks (2,918 um2 placed, 3,273 um2 routed),
# and the lane sized for 7% routed with 1,169 tracks of global overflow.
set repair_allowance 1.12
set macro_halo 1.0
set min_row_width 14.0
set channel_track_use 0.7
set m2_tracks_per_row 6
set pin_min_distance 0.048

# Nets that cross the pin edge of slot 1's splitter table, the lane's worst
# cut, as global route counted them on the paired macro row
set crossing_nets 898
set crossing_track_use 0.7

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set grid_pin_layer M5

# placement
set place_density 0.62
set scan_band 10.0
set spare_pitch 42.0
set spare_reach 30.0

# Spare outputs reach their M2 stubs as pins of the block during routing
set spare_stub_pins 1
