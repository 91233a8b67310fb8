# ============================================================================
# tof_depth_func.sdc
# Functional mode budgets and case analysis
# ============================================================================

# The core clock's period comes from the grade's file, which the mode reads
# first.
set reg_period      5000.0
set stream_budget   330.0
set stream_load     5.0
set register_budget 2500.0

# Scan enable is held low in functional operation, so the scan muxes and the
# test enables of the clock gates are constant.
set_case_analysis 0 [get_ports scan_en]
