# ============================================================================
# crossings.sdc
# Bounds on paths between the core and register clocks
# ============================================================================

set crossing_bound [expr {min($core_period, $reg_period)}]

# The register side holds its staging copy and request level stable until the
# core acknowledges, and the core samples them only behind two-flop
# synchronizers. The paths are bounded to the shorter period and their hold
# check is cut, because no edge of one clock is related to the other.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The status snapshot and acknowledge level return the same way, held until
# the register side has seen them through its own synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
