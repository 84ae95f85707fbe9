# Top settings

# floorplan
set aspect 1.3
set channel 12.0
set edge_inset 16.0
set partition_halo 2.0
# Keep row pieces down to 7 um, so that the 8 um between the halos in the
# channel beside the scatter partition hold the repeaters of the lanes'
# buses. Every piece still gets its end caps, which are tap cells.
set min_row_width 7.0
set pin_min_distance 0.096
set north_units {u_prefix u_response}
set region_density 0.5
set region_allowance 1.3

# power grid
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set bump_pad 16.0
set line_vdd_width 0.416
set lane_vdd_pin_x 2.892

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set grid_pin_layer M9

# placement
set place_density 0.6
set scan_band 20.0
set spare_pitch 42.0
set spare_reach 30.0

# repair
# Keep the repairs against neighbours' noise off. No limit asks for them, and
# their 10,600 buffers on the nets into and over the partitions filled the
# channel beside lane 1, where global routing then stopped.
set noise_cures 0

# Hold each spare output to a stub pin during routing, as the partitions do.
# Drawn on the finished wiring, the stub of spare_38_flop/QN found every M2
# track over its pin taken once the lanes of the gated clocks moved the
# spare grid.
set spare_stub_pins 1
