# ============================================================================
# tof_depth_flow.sdc
# Layout flow constraints with scan enable left free
# ============================================================================

# Functional periods and budgets. Scan enable has no case analysis here, so
# the shift paths behind the clock gates are timed and hold-repaired too.
set core_period     937.5
set reg_period      5000.0
set stream_budget   330.0
set stream_load     5.0
set register_budget 2500.0

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
