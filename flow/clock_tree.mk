# ============================================================================
# clock_tree.mk
# Clock tree settings of tof_depth, read by config.mk
# ============================================================================

# The tree builder trades skew for slack unless it is bounded. 26 ps, the
# bound of 30 ps scaled to the period of 0.8333 ns, keeps the port registers
# well inside the port skew window of 5% of the period (41.7 ps).
# The stock repair after the tree is skipped, and the hook that follows the
# tree repairs once the port budgets are read again. The flow's SDC_FILE is
# unset by then, so the hook gets the constraints under a name of its own.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 26
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_finish.tcl
export TIMING_SDC             = $(SDC_FILE)

