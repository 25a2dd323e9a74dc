# rxfe clock tree settings

# Tree: the cells' fanout limit of 8 holds on the clock too, so a leaf takes
# eight sinks at most. CTS_ARGS replaces the single settings, so they are
# repeated in it as flags.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_MAX_SKEW = 0.2
export CTS_MAX_SLEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# Repair after the tree: the flow's own repair is skipped, because the port
# delays must first be read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SOURCE)cts_repair.tcl
export RXFE_SDC_FILE = $(abspath $(FLOW_SOURCE)../constraints/rxfe.sdc)
