# Scatter partition ECO settings

# Keep the flow's hold margin, since flat timing at the top reads hold
# inside the partition about 5 ps worse than the partition alone
set eco_hold_margin $hold_margin
set eco_setup_margin 0
set eco_setup_allowance 0

# Repair hold 2 ps past the margin and allow a second round. The new hold
# buffers' nets are priced before they are routed, and on extraction a
# repair to the margin alone left ends up to 1.1 ps short of it.
set eco_hold_allowance 2
set eco_rounds 2
