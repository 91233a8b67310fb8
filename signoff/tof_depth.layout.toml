# ============================================================================
# tof_depth.layout.toml
# The layout that both speed grades sign off, its released floorplan and its
# hand-off views
# ============================================================================

# The recovery stage changes no logic, so the synthesis netlist of this RTL
# is the reference of the equivalence proof for the recovered layout. The
# layout's folder is a variable, so that -D layout=build/flow/final times the
# routed layout before the recovery (make stage-timing).
[vars]
layout = "build/recovery/final"

[files]
synth = "build/flow/synth/tof_depth.v"
def   = "$layout/tof_depth.def"
gds   = "$layout/tof_depth.gds"

# ----------------------------------------------------------------------------
# Released floorplan
# ----------------------------------------------------------------------------

# The start is cut from release 1.2's routed DEF (make frozen-start). It
# holds the outline, the pins, the M8 and M9 straps and the SRAMs, which the
# check needs in order to read the start as a netlist. Logic, placement and
# the clock tree change with the new period and are not compared.
[frozen]
start  = "signoff/tof_depth_1.2_frozen.def"
keep   = ["pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "releases 1.3 and 1.3.1 are laid out again from synthesis at the 1200 MHz grade's period on the released floorplan: the chip keeps the pins, their order along each edge, the outline and the M8 and M9 supply straps of release 1.2, so that the block drops into its place, while cells, signal wiring and the clock tree are new"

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

# Functional constraints at 1066.67 MHz and at 1200 MHz, and scan shift
[[rebuilt]]
built = "build/views/tof_depth_func.sdc"
committed = "views/tof_depth_func.sdc"

[[rebuilt]]
built = "build/views/tof_depth_1200_func.sdc"
committed = "views/tof_depth_1200_func.sdc"

[[rebuilt]]
built = "build/views/tof_depth_shift.sdc"
committed = "views/tof_depth_shift.sdc"

# The three power figures with the runs and windows of their activity, at
# 1066.67 MHz and at 1200 MHz
[[rebuilt]]
built = "build/views/tof_depth_power.rpt"
committed = "views/tof_depth_power.rpt"

[[rebuilt]]
built = "build/views/tof_depth_1200_power.rpt"
committed = "views/tof_depth_1200_power.rpt"
