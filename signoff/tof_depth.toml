# ============================================================================
# tof_depth.toml
# Sign-off configuration of the tof_depth block
# ============================================================================

include = "signoff/tof_depth.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tof_depth.v"
def   = "build/flow/final/tof_depth.def"
gds   = "build/flow/final/tof_depth.gds"

[[macro]]
name = "fakeram_256x64"
