# CLOCK TREE
# The trunk, the gate clones and the leaf buffers come from cts_pre.tcl. The tree builder
# then works on the trunk's end and the axi_clk root only, and the nets below the gates keep
# their single driver.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Clusters of up to 16 gates and leaf buffers within 40 um, and a buffer at least every 40 um.
# On the wide M6 and M7 tree nets, clusters of 30 within 60 um left leaf nets of 60 um to 30
# loads, and the latest register came 12.7 ps later at global route (run 14 trials).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
	-distance_between_buffers 40 -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -clk_nets {clk_trunk axi_clk}
export PRE_CTS_TCL = $(KERRIA_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(KERRIA_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
