# ============================================================================
# eco.tcl
# Post-route repair on extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set flow   [file dirname [info script]]
set output $::env(ECO_OUTPUT)
set stage  [file rootname [file tail $output]]

# Parasitics of the routed metal, read into each corner
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc timing_figures {} {
    return [dict create \
        setup_wns_ps      [format %.1f [worst_slack -max -scene slow]] \
        setup_tns_ps      [format %.1f [total_negative_slack -max -scene slow]] \
        setup_wns_fast_ps [format %.1f [worst_slack -max -scene fast]] \
        hold_wns_ps       [format %.1f [worst_slack -min -scene fast]] \
        hold_tns_ps       [format %.1f [total_negative_slack -min -scene fast]] \
        hold_wns_slow_ps  [format %.1f [worst_slack -min -scene slow]] \
        slew_violations   [sta::max_slew_violation_count] \
        cap_violations    [sta::max_capacitance_violation_count] \
        fanout_violations [sta::max_fanout_violation_count]]
}

# Master, place and nets of a cell
proc cell_state {instance} {
    set state [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
    foreach pin [$instance getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} { lappend state [$net getName] }
    }
    return $state
}

# Markers of a report in the router's format
proc markers {path} {
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

proc record {file key value} {
    puts $file "$key $value"
    puts "figure: $key $value"
}

# Input ports whose net reaches logic with no buffer between. The timing
# repair of placement can rebuild a cone of logic with the port's input
# buffer in it, and the chip expects a buffer behind every port.
proc unbuffered_inputs {block} {
    set ports {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT"} continue
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach pin [$net getITerms] {
            if {![regexp {^(BUF|HB|INV|CKINV|SDF|DFF|ICG|fakeram)} [[[$pin getInst] getMaster] getName]]} {
                lappend ports $port
                break
            }
        }
    }
    return $ports
}

# A buffer between the port and its loads, placed at the core's edge beside
# the port, for detailed placement to legalize
proc buffer_input {block port index} {
    set master   [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set net      [$port getNet]
    set buffer   [odb::dbInst_create $block $master port_buffer_$index]
    set buffered [odb::dbNet_create $block port_buffered_$index]
    foreach pin [$net getITerms] {
        set load [$pin getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $pin disconnect
        $pin connect $buffered
        $load setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin_box  [$port getBBox]
    set core     [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells port_buffer_$index]
    return $buffer
}

# ----------------------------------------------------------------------------
# Routed timing and limits
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
read_extracted [file rootname $output].spef
set figures [timing_figures]

set setup_worst [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene fast])}]
set hold_worst  [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]

# The stage acts on a failing check alone, and then repairs to the flow's
# margins. Ends that meet by less than the margin are left as they are: hold
# repair for two ends under 0.1 ps short of a 10 ps margin added 1,720
# buffers.
set misses {}
if {$setup_worst < 0} { lappend misses setup }
if {$hold_worst < 0} { lappend misses hold }
if {[dict get $figures slew_violations] + [dict get $figures cap_violations] \
        + [dict get $figures fanout_violations] > 0} { lappend misses limits }
set unbuffered [unbuffered_inputs $block]
if {[llength $unbuffered]} { lappend misses ports }

set report [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
dict for {key value} $figures { record $report $key $value }

# ----------------------------------------------------------------------------
# Nothing to repair
# ----------------------------------------------------------------------------

# The routed database is passed on as it is, byte for byte.
if {![llength $misses]} {
    puts [format "eco: setup %.1f ps, hold %.1f ps, no limit broken: nothing to repair" $setup_worst $hold_worst]
    record $report repaired none
    record $report drc_count [markers $::env(ECO_ROUTE_DRC)]
    close $report
    exec cp $::env(RESULTS_DIR)/$::env(ECO_INPUT) $output
    exit
}
puts "eco: repairing [join $misses {, }]"

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Fill and decap come out first, since they hold the free sites that new and
# larger cells need.
remove_fillers
set before [dict create]
foreach instance [$block getInsts] {
    dict set before [$instance getName] [cell_state $instance]
}

# Port buffers go in first, so that the repair below times them
set index 0
foreach port $unbuffered {
    puts "eco: buffer behind input [$port getName]"
    buffer_input $block $port $index
    incr index
}

source [file join $flow global_route.tcl]
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Touched nets rerouted
# ----------------------------------------------------------------------------

# Every net on a cell that is new, resized, moved or rewired loses its wires,
# so that the router draws it again from its new guides.
set touched [dict create]
set changed 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $instance]} continue
    incr changed
    foreach pin [$instance getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells changed, [dict size $touched] nets to reroute"

global_route -end_incremental
source [file join $flow fill.tcl]
global_connect

set drc $::env(REPORTS_DIR)/${stage}_drc.rpt
detailed_route -output_drc $drc -verbose 1
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

read_extracted [file rootname $output].spef
record $report repaired [join $misses ,]
record $report port_buffers [llength $unbuffered]
record $report cells_changed $changed
record $report nets_rerouted [dict size $touched]
dict for {key value} [timing_figures] { record $report ${key}_after $value }
record $report drc_count [markers $drc]
close $report

write_db $output
