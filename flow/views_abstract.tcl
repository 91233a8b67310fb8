# ============================================================================
# views_abstract.tcl
# Abstract LEF of the routed block
# ============================================================================

source [file join [file dirname [info script]] views_header.tcl]

read_db $env(VIEWS_ODB)

# Signals use M2 to M7 and the mesh fills M8 and M9, so the chip routes
# nothing over the block. Every layer in use is closed whole, which keeps the
# abstract small, and the pins stay open.
write_abstract_lef -bloat_occupied_layers $env(VIEWS_LEF)
mark_view $env(VIEWS_LEF) "#" ""
