# ============================================================================
# scan_insert.tcl
# Swap plain flip-flops for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Each plain flop of the kit has a scan twin of the same edge, drive and
# threshold, with QN as its only output.
set twins {
    DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_insert: scan_en drives no net" }

set swapped 0
set plain   {}
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {![regexp {^(DFF\w+)_(ASAP7_75t_\w+)$} $master -> kind flavour]} continue
    if {![dict exists $twins $kind]} {
        lappend plain "[$instance getName] ($master)"
        continue
    }

    set twin [$db findMaster "[dict get $twins $kind]_$flavour"]
    if {$twin eq "NULL"} { error "scan_insert: no scan twin for $master" }

    # The twin has two pins more, so the flop is made anew under its name.
    set name  [$instance getName]
    set nets  {}
    foreach pin [$instance getITerms] {
        if {[$pin getNet] ne "NULL"} { dict set nets [[$pin getMTerm] getName] [$pin getNet] }
    }
    odb::dbInst_destroy $instance
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $plain]} {
    error "scan_insert: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan_insert: $swapped flops swapped for scan flops"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Whether a net is scan_en, directly or through buffers
proc follows_scan_enable {net scan_enable} {
    for {set level 0} {$level < 16} {incr level} {
        if {$net eq $scan_enable} { return 1 }
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Gates inferred by synthesis come with their test enable tied low. Every
# gate must pass the clock in shift, so each such test enable is moved to
# scan_en.
set moved 0
foreach instance [$block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} continue
    set enable [$instance findITerm SE]
    set net    [$enable getNet]
    if {$net ne "NULL" && [follows_scan_enable $net $scan_enable]} continue
    if {$net ne "NULL"} { $enable disconnect }
    $enable connect $scan_enable
    incr moved
}

# Tie cells left without a load
set removed 0
foreach instance [$block getInsts] {
    if {![string match TIE* [[$instance getMaster] getName]]} continue
    set loads 0
    set nets  {}
    foreach pin [$instance getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        lappend nets $net
        incr loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
    }
    if {$loads} continue
    odb::dbInst_destroy $instance
    foreach net $nets { odb::dbNet_destroy $net }
    incr removed
}
puts "scan_insert: $moved clock gate test enables moved to scan_en, $removed tie cells removed"
