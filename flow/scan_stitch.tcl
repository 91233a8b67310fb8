# ============================================================================
# scan_stitch.tcl
# Stitch sixteen scan chains by location
# ============================================================================

set block [ord::get_db_block]

# A first placement, so that the chains can follow the cells.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set instance [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDF* [[$instance getMaster] getName]]} { lappend flops $instance }
    }
    return $flops
}

set core_flops [scan_flops core_clk]
set reg_flops  [scan_flops reg_clk]
set total [llength [lsearch -all -glob [lmap instance [$block getInsts] {[$instance getMaster] getName}] SDF*]]
if {[llength $core_flops] + [llength $reg_flops] != $total} {
    error "scan_stitch: [llength $core_flops] core and [llength $reg_flops] register flops of $total scan flops"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc centre {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops into bands by height. Each chain runs east along the upper
# half of its band and back west along the lower half, so that both of its
# ends lie near the scan pins on the west edge.
proc bands {flops count} {
    set placed [lmap instance $flops { list $instance {*}[centre $instance] }]
    set placed [lsort -integer -index 2 $placed]
    set chains {}
    set size [expr {double([llength $placed]) / $count}]
    for {set band 0} {$band < $count} {incr band} {
        set part [lrange $placed [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
        set half [expr {[llength $part] / 2}]
        set lower [lsort -integer -decreasing -index 1 [lrange $part 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 1 [lrange $part $half end]]
        lappend chains [lmap entry [concat $upper $lower] { lindex $entry 0 }]
    }
    return $chains
}

# Falling-edge flops go to the head of a chain, and a chain never ends on the
# first stage of a synchronizer. The synchronizer wrappers name that flop
# stage_1. Other flops of that name are passed over at the end too, which
# costs nothing.
proc arrange {chain} {
    set falling {}
    set rising  {}
    foreach instance $chain {
        if {[string match SDFL* [[$instance getMaster] getName]]} { lappend falling $instance } else { lappend rising $instance }
    }
    set chain [concat $falling $rising]
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match *.stage_1* [[lindex $chain $last] getName]]} { incr last -1 }
    if {$last == 0} { error "scan_stitch: a chain holds only synchronizer first stages" }
    set tail [lindex $chain $last]
    return [concat [lreplace $chain $last $last] [list $tail]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $name]
    set net   [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {instance} {
    set pin [$instance findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$instance getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Removes a net that nothing reads, with the tie cell or buffers behind it.
proc drop_unread {net} {
    if {[llength [$net getBTerms]]} return
    set driver {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} return
        set driver [$pin getInst]
    }
    set inputs {}
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $driver
    }
    if {$driver eq "" || [llength $inputs] || [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    foreach input $inputs { drop_unread $input }
}

proc stitch {chain index} {
    set block [ord::get_db_block]
    [[lindex $chain 0] findITerm SI] connect [port_net "scan_in\[$index\]"]
    for {set k 1} {$k < [llength $chain]} {incr k} {
        [[lindex $chain $k] findITerm SI] connect [output_net [lindex $chain [expr {$k - 1}]]]
    }

    # The port leaves its tie-low driver for the last flop's output.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old  [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        drop_unread $old
    }
    $port connect [output_net [lindex $chain end]]
    puts "scan_stitch: chain $index holds [llength $chain] flops"
}

set index 0
foreach chain [bands $core_flops 15] {
    stitch [arrange $chain] $index
    incr index
}
stitch [arrange [lindex [bands $reg_flops 1] 0]] $index
