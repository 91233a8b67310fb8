# ============================================================================
# variant.mk
# Stock flow targets on a layout variant of its own
# ============================================================================

# LAYOUT_FLOW_WITH runs stock flow targets on another configuration, in a
# work folder of its own, and takes: configuration, work folder. As for
# LAYOUT_FLOW, its make runs one job at a time.
LAYOUT_FLOW_WITH = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)
