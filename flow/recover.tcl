# ============================================================================
# recover.tcl
# Power and area recovery on the routed layout
# ============================================================================
#
# Steps, each timed on extracted parasitics in both modes at SS and FF:
#   1. find the hold buffers that the extracted timing does not need
#   2. remove them and reroute the nets that they joined
#   3. move cells with setup slack to spare to a higher threshold voltage
#   4. repair the ends that then fall short, and route again
#
# Settings from the environment, margins in ps:
#   RECOVER_START         routed database
#   RECOVER_SPEF          its extracted parasitics
#   RECOVER_MODES         mode names
#   RECOVER_SDC_<mode>    constraint files of a mode, in sign-off's order
#   RECOVER_SETUP_MARGIN  setup slack that a threshold voltage move leaves
#   RECOVER_SETUP_REPAIR  setup slack below which an end is repaired
#   RECOVER_HOLD_MARGIN   hold slack to keep
#   RECOVER_HOLD_GUARD    further hold slack that a removal leaves
#   RECOVER_STAGE         stage name, for the reports
#   RECOVER_OUTPUT        database written at the end
# and the flow's SLOW_LIB_FILES, FAST_LIB_FILES, SC_LEF, ADDITIONAL_LEFS,
# RCX_RULES, FILL_CELLS, PLATFORM_DIR, RESULTS_DIR and REPORTS_DIR.

set flow   [file dirname [info script]]
set output $::env(RECOVER_OUTPUT)
set stage  $::env(RECOVER_STAGE)

set setup_margin $::env(RECOVER_SETUP_MARGIN)
set setup_repair $::env(RECOVER_SETUP_REPAIR)
set hold_margin  $::env(RECOVER_HOLD_MARGIN)
# A removal must also leave the guard, since the delay of the rejoined net's
# wire is known only once it is routed.
set hold_guard   $::env(RECOVER_HOLD_GUARD)

set figures_file [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
proc record {key value} {
    puts $::figures_file "$key $value"
    flush $::figures_file
    puts "figure: $key $value"
}

# ----------------------------------------------------------------------------
# Routed layout, libraries and parasitics
# ----------------------------------------------------------------------------

read_db $::env(RECOVER_START)
set db    [ord::get_db]
set block [ord::get_db_block]

# Cell views that the routed layout does not hold yet (the RVT cells)
set held {}
foreach library [$db getLibs] { lappend held [$library getName] }
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    if {[file rootname [file tail $lef]] ni $held} { read_lef -library $lef }
}

set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach library [concat $slow_libs $fast_libs] { read_liberty $library }
source $::env(PLATFORM_DIR)/setRC.tcl

# Liberty library names of a list of files
proc library_names {files} {
    set names {}
    foreach library [get_libs *] {
        if {[get_property $library filename] in $files} { lappend names [get_name $library] }
    }
    return $names
}

# Each mode's constraints are read once before the scenes exist, and again
# once they do, so that the port budgets count from the mean clock arrival of
# the routed tree, as sign-off reads them.
set modes $::env(RECOVER_MODES)
proc read_mode {mode} {
    set_mode $mode
    foreach sdc $::env(RECOVER_SDC_$mode) { source $sdc }
    set_propagated_clock [all_clocks]
}
set ::clock_tree_built 0
foreach mode $modes { read_mode $mode }

set scenes {}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty [library_names $slow_libs]
    define_scene ${mode}_fast -mode $mode -liberty [library_names $fast_libs]
    lappend scenes ${mode}_slow ${mode}_fast
}
read_spef $::env(RECOVER_SPEF)
set ::clock_tree_built 1
foreach mode $modes { read_mode $mode }

# Parasitics of the routed metal, extracted and read for every scene
define_process_corner -ext_model_index 0 X
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc timing_figures {suffix} {
    foreach scene $::scenes {
        record setup_${scene}_ps$suffix [format %.2f [worst_slack -max -scene $scene]]
        record hold_${scene}_ps$suffix  [format %.2f [worst_slack -min -scene $scene]]
    }
    record setup_tns_ps$suffix [format %.2f [total_negative_slack -max]]
    record hold_tns_ps$suffix  [format %.2f [total_negative_slack -min]]
    record slew_violations$suffix [sta::max_slew_violation_count]
    record cap_violations$suffix  [sta::max_capacitance_violation_count]
}

proc worst {kind} {
    set value 1e9
    foreach scene $::scenes { set value [expr {min($value, [worst_slack $kind -scene $scene])}] }
    return $value
}

puts "recover: routed layout loaded"
timing_figures _before

# ----------------------------------------------------------------------------
# Cells that stay as they are
# ----------------------------------------------------------------------------

# Drivers of clock nets (tree buffers, inverters and clock gates), macros,
# physical cells and what the flow marked dont_touch
set kept [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { dict set kept [[$pin getInst] getName] clock }
    }
}
record clock_cells_kept [dict size $kept]

proc is_hold_buffer {name} { regexp {^hold\d+$} $name }

proc changeable {instance} {
    set master [$instance getMaster]
    if {[dict exists $::kept [$instance getName]] || [$instance isDoNotTouch]} { return 0 }
    if {[$master getType] ne "CORE" || [$master isFiller]} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} { return 0 }
    return 1
}

# ----------------------------------------------------------------------------
# Pin slacks
# ----------------------------------------------------------------------------

proc pin_of {instance term} { get_pins [$instance getName]/[[$term getMTerm] getName] }

# Worst setup slack over the outputs, and for a register over its data
# inputs; worst hold slack over a register's data inputs
proc cell_slacks {instance} {
    set setup 1e9
    set hold  1e9
    set sequential [[$instance getMaster] isSequential]
    foreach term [$instance getITerms] {
        if {[$term isOutputSignal]} {
            set value [get_property [pin_of $instance $term] slack_max]
            if {$value ne "" && $value < $setup} { set setup $value }
        } elseif {$sequential && [$term isInputSignal]} {
            set pin [pin_of $instance $term]
            if {[get_property $pin is_register_clock]} continue
            set value [get_property $pin slack_max]
            if {$value ne "" && $value < $setup} { set setup $value }
            set value [get_property $pin slack_min]
            if {$value ne "" && $value < $hold} { set hold $value }
        }
    }
    return [list $setup $hold]
}

# ----------------------------------------------------------------------------
# 1. Hold buffers that the extracted timing does not need
# ----------------------------------------------------------------------------

# Earliest arrival at a pin in a scene, for each edge
proc early_arrivals {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    set arrivals [dict create]
    foreach {- edge early} [regexp -all -inline {\m(r|f) (-?[0-9.]+):-?[0-9.]+} $text] {
        if {![dict exists $arrivals $edge] || $early < [dict get $arrivals $edge]} {
            dict set arrivals $edge $early
        }
    }
    return $arrivals
}

# Worst hold slack at a pin in a scene
proc hold_slack {pin scene} {
    with_output_to_variable text { report_slack -scene $scene -digits 4 $pin }
    set slack 1e9
    foreach {- edge early} [regexp -all -inline {\m(r|f) (-?[0-9.]+):-?[0-9.]+} $text] {
        set slack [expr {min($slack, $early)}]
    }
    return $slack
}

# Each hold buffer's slack at its output and its own early delay, by scene
set buffers [dict create]
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![is_hold_buffer $name] || ![changeable $instance]} continue
    set buffer_input  [get_pins $name/A]
    set buffer_output [get_pins $name/Y]
    set parent ""
    set driver [[[$instance findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [[$driver getInst] getName]]} {
        set parent [[$driver getInst] getName]
    }
    set slack [dict create]
    set delay [dict create]
    foreach scene $scenes {
        dict set slack $scene [hold_slack $buffer_output $scene]
        set at_input  [early_arrivals $buffer_input $scene]
        set at_output [early_arrivals $buffer_output $scene]
        set least 1e9
        dict for {edge time} $at_output {
            if {[dict exists $at_input $edge]} {
                set least [expr {min($least, $time - [dict get $at_input $edge])}]
            }
        }
        dict set delay $scene [expr {$least < 1e9 ? $least : 0.0}]
    }
    dict set buffers $name [dict create parent $parent slack $slack delay $delay children {}]
}
dict for {name buffer} $buffers {
    set parent [dict get $buffer parent]
    if {$parent ne "" && [dict exists $buffers $parent]} {
        dict with buffers $parent { lappend children $name }
    } else {
        dict set buffers $name parent ""
    }
}
record hold_buffers_before [dict size $buffers]

# From the driver down each string of hold buffers: a buffer goes if every
# path through it keeps the margin and the guard at every scene, once the
# delays of the buffers already taken out above it are counted.
set removed {}
proc visit {name taken} {
    global buffers scenes hold_margin hold_guard removed
    set buffer [dict get $buffers $name]
    set goes 1
    foreach scene $scenes {
        set left [expr {[dict get $buffer slack $scene] - [dict get $taken $scene] \
            - [dict get $buffer delay $scene]}]
        if {$left < $hold_margin + $hold_guard} { set goes 0; break }
    }
    if {$goes} {
        lappend removed $name
        foreach scene $scenes {
            dict set taken $scene [expr {[dict get $taken $scene] + [dict get $buffer delay $scene]}]
        }
    }
    foreach child [dict get $buffer children] { visit $child $taken }
}
set none [dict create]
foreach scene $scenes { dict set none $scene 0.0 }
dict for {name buffer} $buffers {
    if {[dict get $buffer parent] eq ""} { visit $name $none }
}
puts "recover: [llength $removed] of [dict size $buffers] hold buffers not needed"

# ----------------------------------------------------------------------------
# 2. Removal and reroute, then fill and a new extraction
# ----------------------------------------------------------------------------

# Fill and decap come out first, since they hold the free sites.
remove_fillers
source [file join $flow global_route.tcl]
global_route -start_incremental

# The nets that a removed buffer joins lose their wires.
set touched [dict create]
foreach name $removed {
    foreach term {A Y} {
        dict set touched [[[$block findInst $name] findITerm $term] getNet] 1
    }
}
set touched_names [lmap net [dict keys $touched] { $net getName }]
if {[llength $removed]} { remove_buffers [get_cells $removed] }
set rerouted 0
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
record hold_buffers_removed [llength $removed]
record nets_rerouted $rerouted

global_route -end_incremental
source [file join $flow fill.tcl]
global_connect

set drc $::env(REPORTS_DIR)/${stage}_drc.rpt
detailed_route -output_drc $drc -verbose 1
if {![design_is_routed]} { error "recover: nets are left unrouted" }

read_extracted $::env(RESULTS_DIR)/${stage}.spef
timing_figures _removed


# ----------------------------------------------------------------------------
# 3. Threshold voltage by slack
# ----------------------------------------------------------------------------

# Cells move one flavor up, SLVT to LVT and then LVT to RVT, one at a time
# and most slack first. A move stays only if the setup margin holds at every
# path through the cell and, for a register, the hold margin at its inputs.
set vt_next {SL L L R}
set vt_swaps [dict create SL 0 L 0]

proc vt_pass {from} {
    set to [dict get $::vt_next $from]
    set candidates {}
    foreach instance [$::block getInsts] {
        if {![changeable $instance] || [is_hold_buffer [$instance getName]]} continue
        if {![regexp "^(.*)_ASAP7_75t_${from}\$" [[$instance getMaster] getName] -> base]} continue
        if {[$::db findMaster ${base}_ASAP7_75t_$to] eq "NULL"} continue
        lassign [cell_slacks $instance] setup hold
        if {$setup < $::setup_margin} continue
        lappend candidates [list [$instance getName] $base $setup $hold]
    }
    set kept 0
    set tried 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        if {[incr tried] % 5000 == 0} { puts "recover: $tried of [llength $candidates] cells from $from tried" }
        lassign $candidate name base setup_before hold_before
        set cell [get_cells $name]
        replace_cell $cell [get_lib_cells */${base}_ASAP7_75t_$to]
        lassign [cell_slacks [$::block findInst $name]] setup hold
        if {$setup < $::setup_margin || $hold < min($::hold_margin, $hold_before)} {
            replace_cell $cell [get_lib_cells */${base}_ASAP7_75t_$from]
        } else {
            incr kept
        }
    }
    dict set ::vt_swaps $from $kept
    puts "recover: $kept of [llength $candidates] cells from $from to $to"
}

vt_pass SL
vt_pass L
record cells_slvt_to_lvt [dict get $vt_swaps SL]
record cells_lvt_to_rvt  [dict get $vt_swaps L]

# ----------------------------------------------------------------------------
# 4. Ends that fall short, repaired on the extracted figures
# ----------------------------------------------------------------------------

proc short_ends {kind margin} {
    set count 0
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay [expr {$kind eq "-max" ? "max" : "min"}] \
                -scene $scene -slack_max [expr {$margin - 1e-3}] -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            dict set ::short_pins [get_full_name [get_property $path endpoint]] 1
        }
    }
}

set ::short_pins [dict create]
short_ends -min $hold_margin
record hold_ends_short [dict size $::short_pins]
set hold_short [dict size $::short_pins]
set ::short_pins [dict create]
short_ends -max $setup_repair
record setup_ends_short [dict size $::short_pins]
set setup_short [dict size $::short_pins]

if {$hold_short + $setup_short > 0} {
    puts "recover: $hold_short ends short of the hold margin, $setup_short of the setup margin; repairing"
    set before [dict create]
    foreach instance [$block getInsts] {
        dict set before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    if {$setup_short} { repair_timing -setup -setup_margin $setup_repair }
    if {$hold_short}  { repair_timing -hold -hold_margin $hold_margin }
    # Only new and resized cells move.
    set locked {}
    foreach instance [$block getInsts] {
        if {[dict exists $before [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
            $instance setPlacementStatus LOCKED
            lappend locked $instance
        }
    }
    detailed_placement
    foreach instance $locked { $instance setPlacementStatus PLACED }
    check_placement

    set repaired 0
    set touched [dict create]
    foreach instance [$block getInsts] {
        set name [$instance getName]
        set state [list [[$instance getMaster] getName] {*}[$instance getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        incr repaired
        foreach pin [$instance getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
        }
    }
    dict for {net -} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    record repair_cells_changed $repaired
    record repair_nets_rerouted [dict size $touched]
    global_route -end_incremental
    source [file join $flow fill.tcl]
    global_connect
    detailed_route -output_drc $drc -verbose 1
    if {![design_is_routed]} { error "recover: nets are left unrouted after the repair" }
    read_extracted $::env(RESULTS_DIR)/${stage}.spef
} else {
    record repair_cells_changed 0
    record repair_nets_rerouted 0
}

# ----------------------------------------------------------------------------
# Figures after the stage
# ----------------------------------------------------------------------------

timing_figures _after
set holds 0
foreach instance [$block getInsts] {
    if {[is_hold_buffer [$instance getName]]} { incr holds }
}
record hold_buffers_after $holds
set markers 0
set file [open $drc]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
record drc_count $markers
close $figures_file

write_db $output
if {![file exists $output]} { error "recover: $output was not written" }
