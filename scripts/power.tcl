# ============================================================================
# power.tcl
# Power of the layout from one SAIF activity file
# ============================================================================

# ----------------------------------------------------------------------------
# Design and corner
# ----------------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach liberty $::env(POWER_LIBERTY) { read_liberty $liberty }
read_def $::env(POWER_DEF)
foreach sdc $::env(POWER_SDC) { read_sdc $sdc }

# Placed layouts have no extracted wires, so their wires are estimated from
# the placement with the kit's layer values.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The trace holds the output pins of the cells and the ports, and every input
# pin takes the activity of the output that drives it.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+(\d+)} $annotation -> annotated]} { set annotated 0 }

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

with_output_to_variable power { report_power -digits 6 }
set file [open $::env(POWER_OUT) w]
puts $file "annotated $annotated"
foreach line [split $power "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        puts $file "[string tolower $group] $internal $switching $leakage $total"
    }
}
close $file
puts $power
