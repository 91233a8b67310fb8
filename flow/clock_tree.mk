# ============================================================================
# clock_tree.mk
# Clock tree settings of tof_depth, read by config.mk
# ============================================================================

# The tree builder trades skew for slack unless it is bounded. 26 ps, the
# bound of 30 ps scaled to the period of 0.8333 ns, keeps the port registers
# well inside the port skew window of 5% of the period (41.7 ps).
# Sinks are clustered within 60 um, and the tree aims at a clock slew of
# 55 ps at the register pins, under the limit of 60 ps at TT. With the
# builder's own cluster span and slew aim, the tree of the 1200 MHz layout
# had 1,499 buffers, against release 1.2's 1,355, and 197 on the trunk above
# the clock gates, which toggles in every cycle, against 107; the cells'
# power at full load read 8.742 mW at 1200 MHz, over the goal of 8.542 (run
# record 018). With these two settings the tree has 1,134 buffers and the
# recovered layout 8.456 mW, with the flow's setup slack at +20.1 ps against
# +20.2.
# The stock repair after the tree is skipped, and the hook that follows the
# tree repairs once the port budgets are read again. The flow's SDC_FILE is
# unset by then, so the hook gets the constraints under a name of its own.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 26 -max_slew 55 \
                               -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_finish.tcl
export TIMING_SDC             = $(SDC_FILE)

