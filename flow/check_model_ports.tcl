# ============================================================================
# check_model_ports.tcl
# Timing model's port arcs against the routed block
# ============================================================================

source [file join [file dirname [info script]] port_arcs.tcl]

set limit 5.0
set faults {}
set report [open $env(VIEWS_REPORT) w]

proc note {report text} {
    puts $text
    puts $report $text
}

# ----------------------------------------------------------------------------
# Ports and arcs of the routed block
# ----------------------------------------------------------------------------

set inputs {}
set outputs {}
set table [open $env(VIEWS_TIMING)]
while {[gets $table line] >= 0} {
    lassign [split $line] entry port clock check value
    switch $entry {
        input  { lappend inputs $port }
        output { lappend outputs $port }
        arc    { set block($port,$clock,$check) $value }
    }
}
close $table
if {![array size block]} {
    note $report "FAIL: $env(VIEWS_TIMING) holds no arc of the block"
    close $report
    exit 1
}

# ----------------------------------------------------------------------------
# Top with every port of the model
# ----------------------------------------------------------------------------

set names {}
foreach {direction ports} [list input $inputs output $outputs] {
    foreach port $ports {
        set name $port
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $port -> name bit
        if {![info exists width($name)]} {
            lappend names $name
            set side($name) $direction
            set width($name) 0
        }
        set width($name) [expr {max($width($name), $bit + 1)}]
    }
}

set netlist [open $env(VIEWS_TOP) w]
puts $netlist "module views_top ([join $names {, }]);"
foreach name $names {
    set range [expr {$width($name) ? "\[[expr {$width($name) - 1}]:0\] " : ""}]
    puts $netlist "  $side($name) $range$name;"
}
puts $netlist "  tof_depth block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $netlist "endmodule"
close $netlist

read_liberty $env(VIEWS_MODEL)
read_verilog $env(VIEWS_TOP)
link_design views_top
read_sdc $env(VIEWS_TOP_SDC)

# ----------------------------------------------------------------------------
# Each arc of the model against the block's
# ----------------------------------------------------------------------------

puts $report [format "%-20s  %-8s  %-5s  %9s  %9s  %10s" Port Clock Check "Block ps" "Model ps" "Difference"]
foreach arc [port_arcs $inputs $outputs] {
    lassign $arc port clock check value
    set key $port,$clock,$check
    if {![info exists block($key)]} {
        lappend faults "$port: the model has a $check arc from $clock that the block lacks"
        continue
    }
    set difference [expr {$value - $block($key)}]
    set line [format "%-20s  %-8s  %-5s  %9.1f  %9.1f  %10.1f" $port $clock $check $block($key) $value $difference]
    puts $report $line
    if {abs($difference) > $limit} {
        lappend faults [format "%s %s %s: the model gives %.1f ps, the block %.1f ps, %.1f ps apart" \
            $port $clock $check $value $block($key) $difference]
    }
    if {![info exists worst($check)] || abs($difference) > abs($worst($check))} { set worst($check) $difference }
    incr count($check)
    set seen($key) 1
}
foreach key [lsort [array names block]] {
    if {[info exists seen($key)]} continue
    lassign [split $key ,] port clock check
    lappend faults "$port: the model lacks the block's $check arc from $clock"
}

note $report ""
foreach check {setup hold late early} {
    if {![info exists count($check)]} continue
    note $report [format "%-5s  %3d arcs  largest difference %5.1f ps" $check $count($check) $worst($check)]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults { note $report "FAIL: $fault" }
if {[llength $faults]} {
    close $report
    exit 1
}
note $report [format "PASS: every port arc of %s lies within %.0f ps of the routed block" [file tail $env(VIEWS_MODEL)] $limit]
close $report
