# ============================================================================
# tof_depth_1200.toml
# Sign-off of tof_depth at 1200 MHz, releases 1.3 and 1.3.1
# ============================================================================

include = ["signoff/tof_depth_1200.limits.toml", "signoff/tof_depth.design.toml", "signoff/grade_1200.toml",
           "signoff/tof_depth.layout.toml"]
name    = "tof_depth_1200"

# ----------------------------------------------------------------------------
# Targets of the 1200 MHz grade
# ----------------------------------------------------------------------------

# Sustained input of at least 1,990 pixels per 1,000 cycles in every bench
# run with both sinks ready, the same per cycle as at 1066.67 MHz
[[goal]]
figure = "bench_min_pixels_per_kcycle"
min    = 1990

# Hold buffers stay at most 1,100. No figure of the sign-off run counts
# them, so scripts/check_hold_buffers.py counts them in the routed DEF
# (make check-hold-buffers) and signoff/pending says so.

# Standard-cell power at full load, TT, at most 8.542 mW: release 1.1's bar
# of 7.603 mW at 1066.67 MHz with its switching part (7.510 mW) scaled to
# 1200 MHz and its leakage (0.093 mW) not, so the energy per cycle may not
# rise above that bar
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 8.542

# Standard-cell leakage at TT at most release 1.1's bar of 0.093 mW, which
# faster cells may not raise. The check's leakage holds the nine SRAMs'
# 1.1601 mW of Liberty leakage.
[[goal]]
figure = "cell_leakage_mw"
value  = "leakage_power_mw - 1.1601"
max    = 0.0930

# Setup at SS at least +17 ps in both modes, 2% of the period, which the
# recovery's threshold voltage moves and repair aim at
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.017

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.017

# Hold at FF at least +5 ps in both modes, as at 1066.67 MHz
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005
