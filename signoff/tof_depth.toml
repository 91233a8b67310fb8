# ============================================================================
# tof_depth.toml
# Sign-off of tof_depth at 1066.67 MHz, releases 1.3 and 1.3.1
# ============================================================================

include = ["signoff/tof_depth.limits.toml", "signoff/tof_depth.design.toml", "signoff/grade_1066.toml",
           "signoff/tof_depth.layout.toml"]
name    = "tof_depth"

# ----------------------------------------------------------------------------
# Targets at 1066.67 MHz: the goals of release 1.2, so that the layout of the
# 1200 MHz grade spends at this clock no more than release 1.2 was allowed
# ----------------------------------------------------------------------------

# Sustained input of at least 1,990 pixels per 1,000 cycles in every bench
# run with both sinks ready, not in the workload alone: the row queue's
# runs are the ones where the input stopped before
[[goal]]
figure = "bench_min_pixels_per_kcycle"
min    = 1990

# Hold buffers stay at most 1,100, as in release 1.1. No figure of the
# sign-off run counts them, so scripts/check_hold_buffers.py counts them in
# the routed DEF (make check-hold-buffers) and signoff/pending says so.

# Standard-cell power at full load, TT, at most release 1.1's bar of
# 7.603 mW (2% below release 1.0's 7.759 mW), so the new logic may not
# spend what the recovery saved
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 7.603

# Standard-cell leakage at TT at most release 1.1's bar of 0.093 mW (20%
# below release 1.0's 0.1163 mW). The check's leakage holds the nine SRAMs'
# 1.1601 mW of Liberty leakage.
[[goal]]
figure = "cell_leakage_mw"
value  = "leakage_power_mw - 1.1601"
max    = 0.0930

# Setup at SS at least +20 ps in both modes, release 1.1's bar, which the
# recovery's threshold voltage moves and repair aim at
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.020

# Hold at FF at least +5 ps in both modes, release 1.1's bar, which the
# recovery keeps when it removes hold buffers
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

