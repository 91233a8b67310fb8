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

# Functional mode: scan enable held low
[[mode]]
name = "func"
sdc = [
    "constraints/tof_depth_func.sdc",
    "constraints/clocks.sdc",
    "constraints/ports.sdc",
    "constraints/crossings.sdc",
]

# Scan shift: scan enable held high, both clocks at 10 ns
[[mode]]
name = "shift"
sdc = [
    "constraints/tof_depth_shift.sdc",
    "constraints/clocks.sdc",
    "constraints/ports.sdc",
    "constraints/crossings.sdc",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"
