# Cameron-RPT top, timing views

# clock
# Write the timing views from the propagated clock alone. A driving cell on clk would be counted
# into every arc of the view, and the chip applies its own derates and uncertainty to the view.
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [get_clocks clk]

# test pins
# Hold test_mode low, so that the root multiplexer passes clk alone and the view holds one clock.
# scan_en stays free, so that the scan arcs stay in the view.
set_case_analysis 0 [get_ports test_mode]
