# ============================================================================
# views_liberty.tcl
# Timing model of the routed block at one corner
# ============================================================================

source [file join [file dirname [info script]] views_header.tcl]

# ----------------------------------------------------------------------------
# Routed block at one corner
# ----------------------------------------------------------------------------

# Each session loads one corner alone, because with several corners loaded
# every model takes the slow clock-to-output.
foreach library $env(VIEWS_LIBERTY) { read_liberty $library }
read_db $env(VIEWS_ODB)
read_spef $env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Constraints and model
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $env(VIEWS_SDC)

write_timing_model -library_name $env(VIEWS_LIBRARY) $env(VIEWS_OUTPUT)
mark_view $env(VIEWS_OUTPUT) "/*" "*/"
