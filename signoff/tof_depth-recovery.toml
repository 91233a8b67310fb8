# ============================================================================
# tof_depth-recovery.toml
# Sign-off configuration of release 1.1, the recovery ECO
# ============================================================================

include = ["signoff/tof_depth.limits.toml", "signoff/tof_depth.design.toml"]
name    = "tof_depth-recovery"

# The ECO changes no logic, so the released synthesis netlist stays the
# reference of the equivalence proof.
[files]
synth = "build/flow/synth/tof_depth.v"
def   = "build/recovery/final/tof_depth.def"
gds   = "build/recovery/final/tof_depth.gds"

# ----------------------------------------------------------------------------
# What the ECO leaves as released
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/tof_depth.def"
keep   = ["logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "release 1.1 is a power and area recovery on the routed layout of release 1.0: cells change threshold voltage, unneeded hold buffers go and the touched nets are rerouted, while logic, pins, outline, the clock tree and the supply straps stay"

# ----------------------------------------------------------------------------
# Targets of release 1.1
# ----------------------------------------------------------------------------

# Hold buffers at most 1,100 (release 1.0: 2,055). The ECO removes hold
# buffers alone and adds only the buffers of its hold repair, so the count
# follows from the frozen check's figures.
[[goal]]
figure = "hold_buffers"
value  = "2055 - cells_removed + cells_added"
max    = 1100

# Routed standard cells at most 57,800 (release 1.0: 58,747)
[[goal]]
figure = "placed_cells"
max    = 57800

# Standard-cell power at full load, TT, at least 2% below release 1.0's
# 7.759 mW (clock tree, registers and logic)
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 7.603

# Standard-cell leakage at TT at least 20% below release 1.0's 0.1163 mW.
# The check's leakage holds the nine SRAMs' 1.1601 mW of Liberty leakage.
[[goal]]
figure = "cell_leakage_mw"
value  = "leakage_power_mw - 1.1601"
max    = 0.0930

# Setup at SS at least +20 ps and hold at FF at least +5 ps in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

# ----------------------------------------------------------------------------
# Hand-off views kept in the repository
# ----------------------------------------------------------------------------

[[rebuilt]]
built = "build/views-1.1/tof_depth.lef"
committed = "views/1.1/tof_depth.lef"

[[rebuilt]]
built = "build/views-1.1/tof_depth_slow.lib"
committed = "views/1.1/tof_depth_slow.lib"

[[rebuilt]]
built = "build/views-1.1/tof_depth_fast.lib"
committed = "views/1.1/tof_depth_fast.lib"

[[rebuilt]]
built = "build/views-1.1/tof_depth_func.sdc"
committed = "views/1.1/tof_depth_func.sdc"

[[rebuilt]]
built = "build/views-1.1/tof_depth_shift.sdc"
committed = "views/1.1/tof_depth_shift.sdc"
