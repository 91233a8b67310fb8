# ============================================================================
# tof_depth.toml
# Sign-off configuration of the tof_depth block, release 1.0
# ============================================================================

include = ["signoff/tof_depth.limits.toml", "signoff/tof_depth.design.toml"]

[files]
synth = "build/flow/synth/tof_depth.v"
def   = "build/flow/final/tof_depth.def"
gds   = "build/flow/final/tof_depth.gds"

# ----------------------------------------------------------------------------
# Hand-off views kept in the repository
# ----------------------------------------------------------------------------

[[rebuilt]]
built = "build/views/tof_depth.lef"
committed = "views/tof_depth.lef"

[[rebuilt]]
built = "build/views/tof_depth_slow.lib"
committed = "views/tof_depth_slow.lib"

[[rebuilt]]
built = "build/views/tof_depth_fast.lib"
committed = "views/tof_depth_fast.lib"

[[rebuilt]]
built = "build/views/tof_depth_func.sdc"
committed = "views/tof_depth_func.sdc"

[[rebuilt]]
built = "build/views/tof_depth_shift.sdc"
committed = "views/tof_depth_shift.sdc"
