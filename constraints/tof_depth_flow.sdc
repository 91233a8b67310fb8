# ============================================================================
# tof_depth_flow.sdc
# Layout flow constraints with scan enable left free
# ============================================================================

# Functional periods and budgets. Scan enable has no case analysis here, so
# the shift paths behind the clock gates are timed and hold-repaired too.
# The layout is closed at the 1200 MHz grade, whose period the grade's file
# sets; the 1066.67 MHz grade signs off on the same layout.
source constraints/grade_1200.sdc
set reg_period      5000.0
set stream_budget   330.0
set stream_load     5.0
set register_budget 2500.0

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Scan enable is held low in functional operation (the func mode's case
# analysis) and changes only while both clocks run at the shift period of
# 10 ns, where sign-off's shift mode times its paths with 30% of that period
# as input budget, 7 ns to the capturing edge. Timed at the functional period
# here, its paths into the clock gates' test enables and the scan muxes would
# ask for a fanout tree to every scan flop and clock gate within one
# functional cycle, paths that neither mode has.
# The setup check therefore moves by 8 core cycles (6.67 ns, under the 7 ns
# that shift mode allows, so the layout never counts on more than sign-off
# grants), and the hold check stays at the launching edge, where shift mode
# checks it too, so the shift paths keep their hold repair. Its paths into
# the register domain get the same 8 core cycles in place of the crossing
# bound, which is meant for the synchronized levels.
set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold  7 -from [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency [expr {8 * $core_period}] -from [get_ports scan_en] -to [get_clocks reg_clk]
