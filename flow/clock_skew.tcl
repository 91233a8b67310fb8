# ============================================================================
# clock_skew.tcl
# Clock arrival spread at the core flops
# ============================================================================

# The tree builder bounds the skew of nominal arrivals at its sinks, where
# sign-off's figure takes the late arrival of one flop against the early
# arrival of another with the 5% derates. Both spreads are written here,
# over the flops of core_clk, with SRAMs and clock gates left out, since the
# tree hangs those early on purpose.

foreach library $::env(CLOCKS_LIBERTY) { read_liberty $library }
read_db   $::env(CLOCKS_ODB)
read_spef $::env(CLOCKS_SPEF)
foreach sdc $::env(CLOCKS_SDC) { source $sdc }
set_propagated_clock [all_clocks]

set flops {}
foreach register [all_registers -clock core_clk -edge_triggered] {
    set master [get_property $register ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    lappend flops [get_pins -of_objects $register -filter "name == CLK"]
}

# Arrivals of the rising edge at every flop: late and early
proc spread {pins} {
    set late_most  -1e9
    set early_least 1e9
    set late_least  1e9
    foreach pin $pins {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set late_most   [expr {max($late_most, $late)}]
        set late_least  [expr {min($late_least, $late)}]
        set early_least [expr {min($early_least, $early)}]
    }
    return [list $late_most $late_least $early_least]
}

lassign [spread $flops] derated_late derated_late_least derated_early
set_timing_derate -early 1.0
set_timing_derate -late  1.0
lassign [spread $flops] nominal_late nominal_least -

# The gate above each flop, through the tree's buffers; the root where no
# gate is met
proc gate_of {pin} {
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} { return root }
        set cell [get_property $driver instance]
        if {[string match ICG* [get_property $cell ref_name]]} { return [get_full_name $cell] }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# Nominal arrivals by gate: the spread inside each gate's subtree, and the
# spread of the subtrees' means
set groups [dict create]
foreach pin $flops {
    dict lappend groups [gate_of $pin] [get_property $pin arrival_max_rise]
}
set inside 0.0
set inside_gate ""
set means {}
dict for {gate arrivals} $groups {
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    if {$high - $low > $inside} { set inside [expr {$high - $low}]; set inside_gate $gate }
    lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set report [open $::env(CLOCKS_REPORT) w]
puts $report [format "flops                      %d" [llength $flops]]
puts $report [format "nominal arrival, ps        %.1f to %.1f" $nominal_least $nominal_late]
puts $report [format "nominal spread, ps         %.1f" [expr {$nominal_late - $nominal_least}]]
puts $report [format "derated late arrival, ps   %.1f to %.1f" $derated_late_least $derated_late]
puts $report [format "derated early least, ps    %.1f" $derated_early]
puts $report [format "late against early, ps     %.1f" [expr {$derated_late - $derated_early}]]
puts $report [format "gated subtrees              %d" [dict size $groups]]
puts $report [format "widest subtree spread, ps  %.1f (%s)" $inside $inside_gate]
puts $report [format "subtree means, ps          %.1f to %.1f" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
set ranked [lsort -real -index 1 [lmap gate [dict keys $groups] mean $means { list $gate $mean }]]
foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts $report [format "subtree mean, ps           %.1f (%s)" [lindex $entry 1] [lindex $entry 0]]
}
close $report
