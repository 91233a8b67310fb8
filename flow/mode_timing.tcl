# ============================================================================
# mode_timing.tcl
# Slack of a stage under one sign-off mode
# ============================================================================

# The flow times every stage with its own constraints, in which scan enable
# is free. This session times the same database with the wires of its stage
# under one sign-off mode's constraints instead, so that a difference from
# sign-off can be laid either to the constraints or to the wires.

set mode_sdc $::env(MODE_WORK)/mode.sdc
set file [open $mode_sdc w]
foreach sdc $::env(MODE_SDC) { puts $file "source [file normalize $sdc]" }
close $file

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MODE_ODB)
read_sdc $mode_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Once the tree is built, the constraints are read again with the clocks
# propagated, so that the port budgets count from the tree's mean arrival.
if {$::env(MODE_PROPAGATED)} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
}

# Extracted wires are read for each corner, as sign-off reads them
switch $::env(MODE_WIRES) {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    extracted {
        foreach corner {slow fast} { read_spef -corner $corner $::env(MODE_SPEF) }
    }
}

set output [open $::env(MODE_OUTPUT) w]
puts $output [format "setup_ps %.1f" [worst_slack -max -scene slow]]
puts $output [format "hold_ps %.1f" [worst_slack -min -scene fast]]
close $output
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 > $::env(MODE_WORK)/setup_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -digits 1 -sort_by_slack > $::env(MODE_WORK)/setup_worst.txt
