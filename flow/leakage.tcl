# ============================================================================
# leakage.tcl
# Leakage of a routed layout at one corner
# ============================================================================

read_db $::env(LEAKAGE_ODB)
foreach lef $::env(LEAKAGE_LEFS) { read_lef -library $lef }
foreach library $::env(LEAKAGE_LIBERTY) { read_liberty $library }
foreach sdc $::env(LEAKAGE_SDC) { source $sdc }
set_propagated_clock [all_clocks]

# Leakage needs no activity. The groups follow the power report: clock tree,
# registers, logic and SRAMs.
with_output_to_variable text { report_power -digits 6 }
set report [open $::env(LEAKAGE_REPORT) w]
puts $report "Leakage at $::env(LEAKAGE_CORNER), in mW, of $::env(LEAKAGE_ODB)"
set cells 0.0
foreach group {Sequential Combinational Clock Macro} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
        error "leakage: no $group row in the power report"
    }
    set milliwatts [expr {$watts * 1e3}]
    puts $report [format "%-14s %9.4f" $group $milliwatts]
    if {$group ne "Macro"} { set cells [expr {$cells + $milliwatts}] }
}
puts $report [format "%-14s %9.4f" "Cells" $cells]
close $report
