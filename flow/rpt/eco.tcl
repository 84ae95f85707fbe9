# Top ECO settings

# The ECO repairs hold below 18 ps, 4 ps under the route's 22: delaying a
# lone register's clock moves the fast corner's hold by a tenth of a ps, and
# a repair then pads hundreds of scan inputs in the shift mode that sit
# between 22 and 24 ps (346 buffers and 4 slew misses on W4's layout)
set eco_hold_margin [expr {$hold_margin - 4}]
set eco_setup_margin 0

# Repair setup 2 ps past the margin too. With the lanes of the gated clocks,
# the write ports' outputs were repaired to 0 ps and read -0.1 ps once the
# new buffers were routed and extracted, in both rounds.
set eco_setup_allowance 2

# Repair hold 2 ps past the margin and allow a second round. The new hold
# buffers' nets are priced before they are routed, and on extraction a
# repair to the margin alone left ends up to 1.1 ps short of it.
set eco_hold_allowance 2
set eco_rounds 2

# Hold the top's own registers within 30 ps of the mean clock arrival at
# both corners, and delay an early one by up to three clock buffers beside
# it, aiming at the middle of that window. Sign-off allows 47.15 ps (5 % of
# the period) from the mean of the registers on port paths.
set eco_clock_window 30
set eco_clock_buffer BUFx2_ASAP7_75t_L
set eco_clock_buffers_max 3

# Give back, up to 32 ps, the hold that a clock delay takes from the paths
# into its register, with the kit's hold delay cell
set eco_clock_hold_floor 32
set eco_clock_hold_cell HB1xp67_ASAP7_75t_R
