# Scatter partition settings

# floorplan
set target_utilization 0.50
set repair_allowance 1.07
set aspect 1.67
set pin_min_distance 0.096

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set grid_pin_layer M6

# placement
set place_density 0.58
set place_options {-routability_driven}
set scan_band 10.0
set spare_pitch 42.0
set spare_reach 30.0

# Put a spare group beside each write port's credit registers, where
# revision B's grant test is rebuilt. A spare 13 to 37 um away from the
# grant gates cost 150 to 240 ps on that path, which has 78 to 120 ps.
set spare_anchors {}
foreach port {0 1 2 3} {
  lappend spare_anchors "g_port*$port*.u_write_port.credit_*"
}

# Spare outputs reach their M2 stubs as pins of the block during routing
set spare_stub_pins 1
