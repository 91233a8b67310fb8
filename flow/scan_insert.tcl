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
