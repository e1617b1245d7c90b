# portofino_demod clock tree

# Cluster at most eight sinks a leaf buffer, because the kit's Liberty caps every net at a fanout of eight.
# Buffers 250 um apart on the trunk kept the insertion delay under 2 ns across the 3.4 mm outline, against 2.8 ns at 100 um.
# Only the root takes sg13g2_buf_16. With it in the list the tree used 3,125 of them, and the ungated part alone
# made idle power 16.8% of full load, over the 15% limit.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 250
repair_clock_nets

# Legalize the tree buffers
detailed_placement
