# ============================================================================
# dont_use.tcl
# Platform's barred cells ahead of timing repair
# ============================================================================

# The stock floorplan step and the timing repair after placement load the
# design without barring the platform's small cells, and then fill the
# netlist with them. Bar them before those repairs.
set_dont_use $::env(DONT_USE_CELLS)
