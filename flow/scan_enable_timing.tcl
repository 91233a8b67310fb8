# ============================================================================
# scan_enable_timing.tcl
# Shift-mode clocks and scan enable paths at one corner
# ============================================================================

# Fails when a register has no clock in the mode, when an input of a
# clocked register is left untimed, when scan_en reaches no scan flop enable
# or clock gate test enable, or when a path from scan_en misses its check.
# A constant scan_en makes each clock gate's clock arc constant, and the
# registers behind the gates then have no timed input.

# The sign-off timer's view: Liberty, LEF and the routed DEF
foreach library $::env(SCAN_TIMING_LIBERTY) { read_liberty $library }
foreach lef $::env(SCAN_TIMING_LEF) { read_lef $lef }
read_def  $::env(SCAN_TIMING_DEF)
read_spef $::env(SCAN_TIMING_SPEF)

# The port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
foreach sdc $::env(SCAN_TIMING_SDC) { source $sdc }
set_propagated_clock [all_clocks]

set corner $::env(SCAN_TIMING_CORNER)
set report [open $::env(SCAN_TIMING_REPORT) w]
set faults 0

# Registers without a clock
set registers [all_registers -edge_triggered]
set clocked   [all_registers -edge_triggered -clock [all_clocks]]
set unclocked [expr {[llength $registers] - [llength $clocked]}]
puts $report "corner $corner: [llength $clocked] of [llength $registers] registers clocked"
if {$unclocked != 0} {
    puts $report "FAIL: $unclocked registers without a clock"
    incr faults
}

# Unconstrained inputs of the clocked registers, tied inputs left out
set open_ends 0
foreach register $clocked {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        if {![llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
            incr open_ends
            if {$open_ends <= 20} { puts $report "  not timed: [get_full_name $pin]" }
        }
    }
}
puts $report "corner $corner: $open_ends register inputs without a timed path"
if {$open_ends != 0} {
    puts $report "FAIL: $open_ends register inputs are not timed"
    incr faults
}

# Timed paths from scan_en, one for each endpoint, by the endpoint's cell
set paths [find_timing_paths -from [get_ports scan_en] -path_delay $::env(SCAN_TIMING_CHECK) \
    -group_path_count 1000000 -endpoint_path_count 1]
set enables 0
set gate_enables 0
set worst 1e9
foreach path $paths {
    set cells [get_cells -quiet -of_objects [get_property $path endpoint]]
    set cell  [expr {[llength $cells] ? [get_property $cells ref_name] : "port"}]
    if {[string match ICG* $cell]} {
        incr gate_enables
    } elseif {[string match SDF* $cell]} {
        incr enables
    }
    set worst [expr {min($worst, [get_property $path slack])}]
}
puts $report "corner $corner: scan_en reaches $enables scan flop enables and $gate_enables clock gate test enables"
puts $report "corner $corner: [llength $paths] timed paths from scan_en, worst $::env(SCAN_TIMING_CHECK) slack [format %.1f $worst] ps"
if {$enables == 0 || $gate_enables == 0 || [llength $paths] == 0} {
    puts $report "FAIL: scan_en reaches no timed scan flop enable or clock gate test enable"
    incr faults
}
if {$worst < 0} {
    puts $report "FAIL: a path from scan_en misses its $::env(SCAN_TIMING_CHECK) check"
    incr faults
}
close $report
exit [expr {$faults != 0}]
