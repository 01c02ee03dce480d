# CLOCK TREE
# The trunk, the gate clones and the leaf buffers come from cts_pre.tcl. The tree builder
# then works on the trunk's end and the axi_clk root only, and the nets below the gates keep
# their single driver.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Clusters of up to 30 gates and leaf buffers within 60 um, and a buffer at least every 40 um,
# took the binary levels of the tree from six to four. Estimated from global routing, that
# brought the latest register from 375 to 362 ps.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
	-distance_between_buffers 40 -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -clk_nets {clk_trunk axi_clk}
export PRE_CTS_TCL = $(KERRIA_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(KERRIA_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
