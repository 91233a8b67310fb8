# ============================================================================
# tof_depth_shift.sdc
# Scan shift mode periods, budgets and case analysis
# ============================================================================

set core_period     10000.0
set reg_period      10000.0
set stream_budget   [expr {0.3 * $core_period}]
set stream_load     10.0
set register_budget [expr {0.3 * $reg_period}]

# Scan enable is held high while the chains shift, so every flop loads its
# scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
