# Lane partition, timing views

# clock
# Write the timing views from the propagated clock alone. A driving cell on clk would be counted
# into every arc of the view, and case analysis on the test pins would drop the scan arcs that the
# top's shift mode times. The top applies its own derates to the view.
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [get_clocks clk]
