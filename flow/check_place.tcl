# ============================================================================
# check_place.tcl
# Placement gate: constraints, macros, supplies and figures
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set faults {}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
if {[regexp {There are (\d+) unconstrained endpoints} $report -> count]} {
    puts $report
    lappend faults "$count unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Macros: placed, inside the core, on the site grid, apart
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set macros [lmap instance [$block getInsts] {
    if {[[$instance getMaster] getType] ne "BLOCK"} continue
    set instance
}]
foreach instance $macros {
    set name [$instance getName]
    set box  [$instance getBBox]
    if {![$instance isPlaced]} { lappend faults "$name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend faults "$name is off the site grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other eq $instance} continue
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach instance [$block getInsts] {
    foreach pin [$instance getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} { incr loose }
    }
}
if {$loose} { lappend faults "$loose supply pins are on no net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "$net grid: $message" }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Cells as sign-off counts them: no taps, no macros. Utilization counts
# cells, taps and macros over the core.
set cells 0
set slvt  0
set area  0.0
set fixed 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set size   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
        set fixed [expr {$fixed + $size}]
        continue
    }
    incr cells
    incr slvt [string match *_SL [$master getName]]
    set area [expr {$area + $size}]
}
set slvt_share [expr {double($slvt) / $cells}]
if {$slvt_share > 0.32} { lappend faults [format "SLVT cells are %.1f%% of all" [expr {100.0 * $slvt_share}]] }
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set figures [dict create \
    setup_wns_ps   [format %.1f [worst_slack -max -scene slow]] \
    setup_tns_ps   [format %.1f [total_negative_slack -max -scene slow]] \
    hold_wns_ps    [format %.1f [worst_slack -min -scene fast]] \
    cells          $cells \
    slvt_share     [format %.3f $slvt_share] \
    cell_area_um2  [format %.1f $area] \
    utilization    [format %.3f [expr {($area + $fixed) / $core_area}]]]
set file [open $::env(REPORTS_DIR)/3_figures.txt w]
dict for {key value} $figures {
    puts $file "$key $value"
    puts "figure: $key $value"
}
close $file
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/3_setup_paths.txt

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every query of each mode's files must find something. The files are read
# again here, after the figures, with the queries watched.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::watched_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
set modes {
    flow      {constraints/tof_depth_flow.sdc}
    func_1066 {constraints/grade_1066.sdc constraints/tof_depth_func.sdc constraints/clocks.sdc constraints/ports.sdc
               constraints/crossings.sdc}
    func_1200 {constraints/grade_1200.sdc constraints/tof_depth_func.sdc constraints/clocks.sdc constraints/ports.sdc
               constraints/crossings.sdc}
    shift     {constraints/tof_depth_shift.sdc constraints/clocks.sdc constraints/ports.sdc constraints/crossings.sdc}
}
dict for {mode files} $modes {
    foreach file $files { read_sdc $file }
    foreach query $::unmatched { lappend faults "$mode: $query matches nothing" }
    set ::unmatched {}
}

if {[llength $faults]} {
    foreach fault $faults { puts "check_place: $fault" }
    error "check_place: [llength $faults] faults"
}
puts "check_place: clean"
