# ============================================================================
# tof_depth_shift.sdc
# Shift mode with scan enable held at 1
# ============================================================================

set core_period     10000.0
set reg_period      10000.0
set stream_budget   [expr {0.3 * $core_period}]
set stream_load     10.0
set register_budget [expr {0.3 * $reg_period}]

set_case_analysis 1 [get_ports scan_en]
