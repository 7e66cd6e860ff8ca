# Campbellite-CHN clock tree

# Clock wires are estimated on Metal4, where the tree's trunks run.
set_wire_rc -clock -layer Metal4

# The kit's Liberty limits every net to a fanout of 8, and the tree is held
# to it too. Leaf clusters therefore take at most 8 sinks, and the trunk is
# rebuffered every 100 um so that a long branch never drives more.
set_cts_config -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
    -distance_between_buffers 100 -branching_point_buffers_distance 100

# Repair after the tree hits ODB-0445 with the default rules on the roots,
# so the tree is built without non-default rules.
clock_tree_synthesis -sink_clustering_enable -apply_ndr none
