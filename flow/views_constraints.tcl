# ============================================================================
# views_constraints.tcl
# One mode's constraints, resolved on the routed block
# ============================================================================

source [file join [file dirname [info script]] views_header.tcl]

# ----------------------------------------------------------------------------
# Routed block at the slow corner
# ----------------------------------------------------------------------------

foreach library $env(VIEWS_LIBERTY) { read_liberty $library }
read_db $env(VIEWS_ODB)
read_spef $env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the registers, which
# the constraints measure only once the tree is marked as built. The written
# file then names the register that they chose, and needs no other script.
set ::clock_tree_built 1
foreach sdc $env(VIEWS_SDC) { source $sdc }

write_sdc -no_timestamp $env(VIEWS_OUTPUT)
mark_view $env(VIEWS_OUTPUT) "#" ""
