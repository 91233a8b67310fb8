# ============================================================================
# scan_reorder.tcl
# Scan chains reordered along the clock tree
# ============================================================================

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# The flop or port that feeds a net, through buffers and inverters. The
# placement repair puts inverter pairs between some flop outputs and the
# next scan input, and may pick clock inverters for a net of high fanout
# such as the core reset.
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} { return [list flop $driver] }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set scan_flops {}
foreach instance [$block getInsts] {
    if {[string match SDF* [[$instance getMaster] getName]]} { lappend scan_flops $instance }
}

set successor {}
set chain_head {}
foreach flop $scan_flops {
    lassign [scan_source [[$flop findITerm SI] getNet]] kind source
    switch $kind {
        flop    { dict set successor $source $flop }
        port    { dict set chain_head $source $flop }
        default { error "scan_reorder: no flop or port behind the scan input of [$flop getName]" }
    }
}

set chains {}
for {set index 0} {$index < [dict size $chain_head]} {incr index} {
    set flop  [dict get $chain_head "scan_in\[$index\]"]
    set chain [list $flop]
    while {[dict exists $successor $flop]} {
        set flop [dict get $successor $flop]
        lappend chain $flop
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {[lindex [scan_source $out_net] 1] ne $flop} {
        error "scan_reorder: chain $index does not end at scan_out\[$index\]"
    }
    lappend chains $chain
}
set traced [llength [concat {*}$chains]]
if {$traced != [llength $scan_flops]} {
    error "scan_reorder: the chains hold $traced of [llength $scan_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Clock arrival at the fast corner
# ----------------------------------------------------------------------------

# Early and late arrival at a pin for the clock's rising edge. Between the
# two cells of an inverter pair in the tree that edge falls.
proc clock_window {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    set number {-?[0-9]+\.[0-9]+}
    foreach edge {r f} {
        if {[regexp "\\(\\S+ \\^\\) (?:r \\S+ )?$edge ($number):($number)" $text -> early late]} {
            return [list $early $late]
        }
    }
    error "scan_reorder: no clock arrival at [get_full_name $pin]"
}

proc pin_of {pin} {
    return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

set flop_early {}
set flop_clock {}
set group_late {}
foreach flop $scan_flops {
    set clock [[$flop findITerm CLK] getNet]
    lassign [clock_window [pin_of [$flop findITerm CLK]]] early late
    dict set flop_early $flop $early
    dict set flop_clock $flop $clock
    if {![dict exists $group_late $clock] || $late > [dict get $group_late $clock]} {
        dict set group_late $clock $late
    }
}

# Tree nets from each clock net up to its port, and the spread between late
# and early arrival at each net's driver. The timer credits that spread back
# on a path whose two clocks part at that net.
set tree_path {}
set spread    {}
foreach clock [dict keys $group_late] {
    set path {}
    set net  $clock
    while {$net ne "NULL"} {
        lappend path $net
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} {
            dict set spread $net 0.0
            break
        }
        if {![dict exists $spread $net]} {
            lassign [clock_window [pin_of $driver]] early late
            dict set spread $net [expr {$late - $early}]
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    dict set tree_path $clock $path
}

# Levels up from net a to the net where the two clocks part, and the credit
# there
proc parting {a b tree_path spread} {
    set above_b {}
    foreach net [dict get $tree_path $b] { dict set above_b $net 1 }
    set level 0
    foreach net [dict get $tree_path $a] {
        if {[dict exists $above_b $net]} { return [list $level [dict get $spread $net]] }
        incr level
    }
    return [list $level 0.0]
}

# ----------------------------------------------------------------------------
# Order of the chains along the clock tree
# ----------------------------------------------------------------------------

# A link between two clock nets meets hold without a buffer when the launch
# clock, taken early, comes at most 7 ps before the capture clock, taken
# late, with the shared part of the tree credited back. Links between
# leaves of one parent nearly always do, and links that part higher up
# mostly don't, since the derate on the unshared clock path outweighs the
# tree's skew. The flops of each clock domain are therefore walked along the
# tree, depth first, so that a chain leaves a branch only once it has taken
# all of it, and then cut into the domain's chains. Branches are taken from
# the earliest clocked to the latest, so that the link out of a branch comes
# from its latest leaf.
set hold_floor -7.0

proc centre {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set place {}
foreach flop $scan_flops { dict set place $flop [centre $flop] }

# Nearest-neighbour walk through flops from a place
proc flop_walk {flops here place} {
    set order {}
    while {[llength $flops]} {
        lassign $here x y
        set best 0
        set best_distance inf
        for {set k 0} {$k < [llength $flops]} {incr k} {
            lassign [dict get $place [lindex $flops $k]] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
        }
        lappend order [lindex $flops $best]
        set here [dict get $place [lindex $flops $best]]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

proc link_length {order here place} {
    set total 0
    foreach flop $order {
        set next [dict get $place $flop]
        set total [expr {$total + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
        set here $next
    }
    return $total
}

# Net after the scan input port's own buffer, and the pin that feeds the
# scan output port or its buffer
proc chain_ends {index} {
    set block [ord::get_db_block]
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads  [$in_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set in_net [[$buffer findITerm Y] getNet]
        set start  [centre $buffer]
    } else {
        set box   [[$block findBTerm "scan_in\[$index\]"] getBBox]
        set start [list [$box xMin] [$box yMin]]
    }
    set port   [$block findBTerm "scan_out\[$index\]"]
    set out    $port
    set driver {}
    foreach pin [[$port getNet] getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] &&
        [llength [[$port getNet] getITerms]] == 1} {
        set out [$driver findITerm A]
    }
    return [list $in_net $start $out]
}

foreach flop $scan_flops {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
        error "scan_reorder: [$flop getName] is a falling-edge scan flop, which the order does not place"
    }
}

# Clock nets below each tree net, and the flops on each clock net
set below {}
set groups {}
foreach flop $scan_flops { dict lappend groups [dict get $flop_clock $flop] $flop }
dict for {clock path} $tree_path {
    for {set k 0} {$k < [llength $path] - 1} {incr k} {
        set parent [lindex $path [expr {$k + 1}]]
        if {![dict exists $below $parent] || [lindex $path $k] ni [dict get $below $parent]} {
            dict lappend below $parent [lindex $path $k]
        }
    }
}

# The flow sources this file inside a procedure, so the procedures below
# read the tree from the global namespace
set ::scan_below  $below
set ::scan_groups $groups
set ::scan_late   $group_late
set ::scan_times  {}

# Earliest late arrival of the groups in a branch
proc branch_time {net} {
    if {[dict exists $::scan_times $net]} { return [dict get $::scan_times $net] }
    set time inf
    if {[dict exists $::scan_groups $net]} { set time [dict get $::scan_late $net] }
    if {[dict exists $::scan_below $net]} {
        foreach child [dict get $::scan_below $net] { set time [expr {min($time, [branch_time $child])}] }
    }
    dict set ::scan_times $net $time
    return $time
}

# Clock nets of a branch, depth first, the earliest branch first. A net that
# clocks flops and drives further tree cells counts its own flops as a
# branch of its own.
proc branch_order {net} {
    set entries {}
    if {[dict exists $::scan_groups $net]} { lappend entries [list [branch_time $net] self] }
    if {[dict exists $::scan_below $net]} {
        foreach child [dict get $::scan_below $net] { lappend entries [list [branch_time $child] $child] }
    }
    set order {}
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry time child
        if {$child eq "self"} {
            lappend order $net
        } else {
            set order [concat $order [branch_order $child]]
        }
    }
    return $order
}

# Chains of each domain, by the root of their first flop's clock path
set domain_chains {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set root [lindex [dict get $tree_path [dict get $flop_clock [lindex $chains $index 0]]] end]
    dict lappend domain_chains $root $index
}

set orders {}
for {set index 0} {$index < [llength $chains]} {incr index} { lappend orders {} }
set totals {0 0 0 0 0}
dict for {root indices} $domain_chains {
    set ends {}
    foreach index $indices { dict set ends $index [chain_ends $index] }

    # Chain ports from south to north, and the domain's walk from the first
    set indices [lsort -command {apply {{a b} {
        upvar ends ends
        expr {[lindex [dict get $ends $a] 1 1] - [lindex [dict get $ends $b] 1 1]}
    }}} $indices]
    set here [lindex [dict get $ends [lindex $indices 0]] 1]
    set walk {}
    foreach clock [branch_order $root] {
        set part [flop_walk [dict get $groups $clock] $here $place]
        set walk [concat $walk $part]
        set here [dict get $place [lindex $part end]]
    }

    # Slices of even length, given to the ports by the height of their middle
    set count [llength $indices]
    set slices {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {($k * [llength $walk]) / $count}]
        set last  [expr {(($k + 1) * [llength $walk]) / $count - 1}]
        set slice [lrange $walk $first $last]
        set middle [lindex [dict get $place [lindex $slice [expr {[llength $slice] / 2}]]] 1]
        lappend slices [list $middle $slice]
    }
    set slices [lsort -real -index 0 $slices]

    foreach index $indices entry $slices {
        set order [lindex $entry 1]
        lassign [dict get $ends $index] in_net start out

        # A chain never ends on the first stage of a synchronizer
        set tail [expr {[llength $order] - 1}]
        while {$tail > 0 && [string match *.stage_1* [[lindex $order $tail] getName]]} { incr tail -1 }
        if {$tail == 0} { error "scan_reorder: chain $index holds only synchronizer first stages" }
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

        set crossings 0
        set shorts 0
        for {set k 1} {$k < [llength $order]} {incr k} {
            set last  [lindex $order [expr {$k - 1}]]
            set clock [dict get $flop_clock [lindex $order $k]]
            if {$clock eq [dict get $flop_clock $last]} continue
            incr crossings
            lassign [parting [dict get $flop_clock $last] $clock $tree_path $spread] level credit
            set margin [expr {[dict get $flop_early $last] - [dict get $group_late $clock] + $credit}]
            if {$margin < $hold_floor} { incr shorts }
        }
        set clocks [llength [lsort -unique [lmap flop $order { dict get $flop_clock $flop }]]]
        set chain  [lindex $chains $index]
        set before [expr {[link_length $chain $start $place] / $micron}]
        set after  [expr {[link_length $order $start $place] / $micron}]
        puts [format "scan_reorder: chain %2d holds %4d flops in %3d clock groups, %3d links between groups, %3d short of the hold floor, links %.0f um (%.0f um before)" \
            $index [llength $order] $clocks $crossings $shorts $after $before]
        set totals [lmap sum $totals value [list [llength $order] $crossings $shorts $after $before] { expr {$sum + $value} }]
        lset orders $index [list $order $in_net $out]
    }
}
puts [format "scan_reorder: %d flops, %d links between groups, %d short of the hold floor, links %.0f um (%.0f um before)" {*}$totals]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Removes a net that nothing reads, with the buffer or inverter behind it,
# and so on up the chain of such cells
proc drop_unread {net} {
    if {[llength [$net getBTerms]]} return
    set driver {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} return
        set driver [$pin getInst]
    }
    set input "NULL"
    if {$driver ne ""} {
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { drop_unread $input }
}

proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $pin connect $net
    }
    return $net
}

set released {}
foreach entry $orders {
    lassign $entry order in_net out
    foreach flop $order {
        set pin [$flop findITerm SI]
        lappend released [[$pin getNet] getName]
        $pin disconnect
    }
    lappend released [[$out getNet] getName]
    $out disconnect
}

foreach entry $orders {
    lassign $entry order in_net out
    set previous $in_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    $out connect $previous
}

foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_unread $net }
}
