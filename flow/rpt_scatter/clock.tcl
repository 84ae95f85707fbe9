# Scatter partition clock tree settings

# tree cells, LVT for a short tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_macro_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5

# The clock pins of the typical corner must stay under 60 ps, so the tree
# aims 50 ps at the slow corner, where edges are slowest.
set clock_max_slew 50
set clock_max_skew 25
set clock_sink_cluster 32

# Aim the slew at the register pins and keep leaf clusters small. A gated
# window leaf of 32 pins on one BUFx12f took its far pins to 66 ps at the
# typical corner, because the tree had aimed only at the buffer's output.
set clock_tree_options {-max_sink_slew 50 -sink_clustering_max_diameter 30}

# limits held at the end of the stage
set clock_insertion_limit 300
set clock_skew_limit 50

# Keep 10 ps of hold in hand at the fast corner, because flat timing at
# the top reads hold inside a partition about 5 ps worse than alone.
set hold_margin 10
