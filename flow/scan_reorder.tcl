# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock net after the tree
# ============================================================================

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# The flop or port that feeds a net, through buffers and inverters. The
# placement repair puts inverter pairs between some flop outputs and the
# next scan input.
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
        if {![regexp {^(BUF|HB|INV)} $master]} break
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

# Early and late rising-edge clock arrival at a pin
proc clock_window {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan_reorder: no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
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
# Order of each chain
# ----------------------------------------------------------------------------

# A link between two clock nets meets hold without a buffer when the launch
# clock, taken early, comes at most 7 ps before the capture clock, taken
# late, with the shared part of the tree credited back. A link within one
# clock net sits near 0 ps. A link short of that floor is charged like
# 50 um of extra wire, and each level of the tree between the two nets like
# 10 um, since near kin share the most of their clock path.
set hold_floor -7.0
set short_cost 50.0
set level_cost 10.0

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

set orders  {}
set totals  {0 0 0 0 0}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    lassign [chain_ends $index] in_net start out

    # Falling-edge flops lead, as at stitching
    set falling {}
    set groups  {}
    foreach flop $chain {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            lappend falling $flop
        } else {
            dict lappend groups [dict get $flop_clock $flop] $flop
        }
    }
    set order [flop_walk $falling $start $place]
    set here  [expr {[llength $order] ? [dict get $place [lindex $order end]] : $start}]
    set last  [lindex $order end]

    # Clock groups by a walk that prefers links meeting hold
    set shorts 0
    while {[dict size $groups]} {
        lassign $here x y
        set best        {}
        set best_cost   inf
        set best_margin 0.0
        dict for {clock flops} $groups {
            set near inf
            foreach flop $flops {
                lassign [dict get $place $flop] fx fy
                set near [expr {min($near, abs($fx - $x) + abs($fy - $y))}]
            }
            set cost   [expr {$near / $micron}]
            set margin 0.0
            if {$last ne ""} {
                lassign [parting [dict get $flop_clock $last] $clock $tree_path $spread] level credit
                set margin [expr {[dict get $flop_early $last] - [dict get $group_late $clock] + $credit}]
                set cost [expr {$cost + $level_cost * $level + ($margin < $hold_floor ? $short_cost : 0.0)}]
            }
            if {$cost < $best_cost} {
                set best        $clock
                set best_cost   $cost
                set best_margin $margin
            }
        }
        if {$best_margin < $hold_floor} { incr shorts }
        set walk  [flop_walk [dict get $groups $best] $here $place]
        set order [concat $order $walk]
        set last  [lindex $walk end]
        set here  [dict get $place $last]
        dict unset groups $best
    }

    # A chain never ends on the first stage of a synchronizer
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [string match *.stage_1* [[lindex $order $tail] getName]]} { incr tail -1 }
    if {$tail == 0} { error "scan_reorder: chain $index holds only synchronizer first stages" }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set crossings 0
    for {set k 1} {$k < [llength $order]} {incr k} {
        if {[dict get $flop_clock [lindex $order $k]] ne [dict get $flop_clock [lindex $order [expr {$k - 1}]]]} {
            incr crossings
        }
    }
    set clocks [llength [lsort -unique [lmap flop $chain { dict get $flop_clock $flop }]]]
    set before [expr {[link_length $chain $start $place] / $micron}]
    set after  [expr {[link_length $order $start $place] / $micron}]
    puts [format "scan_reorder: chain %2d holds %4d flops in %3d clock groups, %3d links between groups, %3d short of the hold floor, links %.0f um (%.0f um before)" \
        $index [llength $order] $clocks $crossings $shorts $after $before]
    set totals [lmap sum $totals value [list [llength $order] $crossings $shorts $after $before] { expr {$sum + $value} }]
    lappend orders [list $order $in_net $out]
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
