# ============================================================================
# grade_1200.toml
# Design description and modes of the 1200 MHz speed grade
# ============================================================================

design = "designs/tof_depth_1200.json"

# Functional mode: scan enable held low, the core clock of the grade
[[mode]]
name = "func"
sdc = [
    "constraints/grade_1200.sdc",
    "constraints/tof_depth_func.sdc",
    "constraints/clocks.sdc",
    "constraints/ports.sdc",
    "constraints/crossings.sdc",
]

# Scan shift: scan enable held high, both clocks at 10 ns in either grade
[[mode]]
name = "shift"
sdc = [
    "constraints/tof_depth_shift.sdc",
    "constraints/clocks.sdc",
    "constraints/ports.sdc",
    "constraints/crossings.sdc",
]
