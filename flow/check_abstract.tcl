# ============================================================================
# check_abstract.tcl
# Abstract LEF read back against the kit and models
# ============================================================================

set faults {}
set report [open $env(VIEWS_REPORT) w]

proc note {report text} {
    puts $text
    puts $report $text
}

# ----------------------------------------------------------------------------
# Abstract with the kit's technology
# ----------------------------------------------------------------------------

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $env(VIEWS_LEF)

set master [[ord::get_db] findMaster tof_depth]
if {$master eq "NULL"} {
    note $report "FAIL: the abstract holds no tof_depth"
    close $report
    exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
note $report [format "abstract  %s  class %s  %.3f x %.3f um" [$master getName] [$master getType] $width $height]

if {[$master getType] ne "BLOCK"} { lappend faults "the abstract is of class [$master getType], not BLOCK" }

# ----------------------------------------------------------------------------
# Outline of the routed layout
# ----------------------------------------------------------------------------

set layout [open $env(VIEWS_DEF)]
while {[gets $layout line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> layout_units
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> left bottom right top]} break
}
close $layout
set die_width  [expr {($right - $left) / double($layout_units)}]
set die_height [expr {($top - $bottom) / double($layout_units)}]
if {$width != $die_width || $height != $die_height} {
    lappend faults "the abstract is $width x $height um, not the die of $die_width x $die_height um"
}

# ----------------------------------------------------------------------------
# Supply and signal pins
# ----------------------------------------------------------------------------

set signals {}
foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    if {[$terminal getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$terminal getMPins] {
            foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        set layers [lsort -unique $layers]
        note $report "supply    $name  [llength [$terminal getMPins]] pin  layers $layers"
        if {$layers ne "M9"} { lappend faults "$name has shapes on $layers, not on M9 alone" }
    } else {
        lappend signals $name
    }
}
foreach supply {VDD VSS} {
    if {[$master findMTerm $supply] eq "NULL"} { lappend faults "the abstract has no $supply pin" }
}
note $report "signals   [llength $signals] pins"

# ----------------------------------------------------------------------------
# The same ports in every timing model
# ----------------------------------------------------------------------------

foreach liberty $env(VIEWS_LIBERTY) {
    set stream [open $liberty]
    regexp {library\s*\(\s*"?([^")\s]+)} [read $stream 4096] -> library
    close $stream
    read_liberty $liberty
    set ports [lmap pin [get_lib_pins $library/tof_depth/*] { get_name $pin }]
    set buses [lsort -unique [lmap name $signals { regsub {\[\d+\]$} $name "" }]]
    set missing [lmap name $signals { if {$name in $ports} continue; set name }]
    set extra [lmap name $ports { if {$name in $signals || $name in $buses} continue; set name }]
    note $report "model     [file tail $liberty]  [llength $ports] ports and buses"
    if {[llength $missing]} { lappend faults "[file tail $liberty] lacks [llength $missing] pins of the abstract: [lrange $missing 0 4]" }
    if {[llength $extra]} { lappend faults "[file tail $liberty] has [llength $extra] ports that the abstract lacks: [lrange $extra 0 4]" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults { note $report "FAIL: $fault" }
if {[llength $faults]} {
    close $report
    exit 1
}
note $report "PASS: the abstract reads with the kit and matches the models"
close $report
