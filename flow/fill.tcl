# ============================================================================
# fill.tcl
# Filler and decap cells ahead of detailed routing
# ============================================================================

# Decap cells placed after routing can break spacing to the wires already
# drawn, so the rows are filled before the router runs.
filler_placement $::env(FILL_CELLS)
check_placement
