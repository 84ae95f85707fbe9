# Top clock tree settings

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

# Build the tree for balance alone. Left to look at the data paths, the
# tree builder spent skew on them and took the latest register from 547 to
# 628 ps on the same placement, over the 590 ps limit.
set clock_tree_options {-no_timing}

# Keep the partitions' clock pins on the tree as sinks. The tree builder
# then lands each pin early by the latency that the partition's view gives
# its own tree (200 to 260 ps), so that its registers meet the top's.
set clock_partitions {rpt_lane rpt_scatter}

# Reach, in database units, within which a partition's clock pin may take a
# clock net of another depth to put its registers at the top's (40 um)
set partition_clock_reach 40000

# Delay a partition's pin still more than 10 ps early by up to four of these
set partition_clock_buffer BUFx2_ASAP7_75t_L
set partition_clock_tolerance 10

# limits held at the end of the stage, across all levels, a partition's
# registers by its pin and its view's latency
set clock_insertion_limit 590
set clock_skew_limit 100

# Keep 22 ps of hold in hand at the fast corner. Flat timing counts the
# port budgets from the mean clock arrival over every level's registers,
# which lay 9 to 11.5 ps earlier than the top's own in the layouts so far,
# so the top's input paths need that much more than the partitions' 10 ps.
set hold_margin 22
