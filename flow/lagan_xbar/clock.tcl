# Top clock tree

# Build the clk trunk up the spine from the south-edge pin, with the pclk and tck trees
# Each quad's clock pin is a macro sink whose Liberty carries the quad's own insertion delay, so
# the builder takes the quad branch early by that delay and quad and top registers see the same
# latency. Liberty's fanout limit of 8 binds the tree too.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 1 -distance_between_buffers 150 -apply_ndr none
repair_clock_nets
