# CLOCK TREE
# One tree from the south clock pin through the seven clock gates. Wires are
# estimated on M5 (set_estimates), which is where the trunk is routed.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets
