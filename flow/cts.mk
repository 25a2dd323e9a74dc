# rxfe clock tree settings

# Trunk: flow/clock_tree.tcl builds it from the floorplan's groups before the
# tree builder runs, and adds the tap nets to CTS_ARGS, so that the tree
# builder makes only the leaves under each tap
export PRE_CTS_TCL = $(FLOW_SOURCE)clock_tree.tcl

# Leaves: the cells' fanout limit of 8 holds on the clock too, so a leaf takes
# eight sinks at most. CTS_ARGS replaces the single settings, so they are
# repeated in it as flags. A tap spans 450 um at most and the trunk covers
# the distance, so no buffer spacing is set.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.2
export CTS_MAX_SLEW = 0.15

# Leaves are built from the small inverters and buffers only. Left free under
# the taps, the tree builder drove the registers mostly from inv_4 and inv_8
# leaves, whose inputs raised the clock's pin capacitance by a third.
export CTS_BUF_LIST = sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) \
  -buf_list "$(CTS_BUF_LIST)"

# Repair after the tree: the flow's own repair is skipped, because the port
# delays must first be read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SOURCE)cts_repair.tcl
export RXFE_SDC_FILE = $(abspath $(FLOW_SOURCE)../constraints/rxfe.sdc)
