# ============================================================================
# tof_depth_shift.sdc
# Scan shift mode periods and budgets
# ============================================================================

set core_period     10000.0
set reg_period      10000.0
set stream_budget   [expr {0.3 * $core_period}]
set stream_load     10.0
set register_budget [expr {0.3 * $reg_period}]

# Scan enable has no case analysis here. Held at a constant 1, it would make
# every clock gate's CLK to GCLK arc constant in the timer, so that no
# register behind a gate would be clocked, and no path from scan_en would be
# timed. Left free, every register is clocked, the scan inputs and the
# functional inputs of the scan flops are both timed, and the paths from
# scan_en to every scan flop's SE pin and every clock gate's test enable are
# timed at the 10 ns shift period with 30% of it (3 ns) as input delay.
