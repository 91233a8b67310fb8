# ============================================================================
# slew_repair.tcl
# Slew limits on the recovered layout, by threshold voltage alone
# ============================================================================
#
# The recovery's last repair may add a hold buffer beside its driver, far from
# its load, and route the long net from the buffer's weak output, over the
# slew limit. Each cell that drives a pin over the limit at SS moves to a
# faster threshold voltage of the same footprint (RVT to LVT to SLVT), which
# needs no new wire, as long as hold keeps its margin at every scene. The limit
# is aimed at with a margin, since sign-off reads slew a few ps higher than
# the router's extraction. A pin that no move brings under the limit fails the
# stage.
#
# Settings from the environment:
#   SLEW_START    recovered database
#   SLEW_OUTPUT   database written at the end
#   SLEW_MODES    mode names
#   SLEW_SDC_<mode>  constraint files of a mode, in sign-off's order
#   SLEW_MARGIN   share of the limit kept free, in percent
#   SLEW_HOLD     hold slack to keep, in ps
#   SLEW_LIMIT    slew limit, in ps
# and the flow's SLOW_LIB_FILES, FAST_LIB_FILES, RCX_RULES, PLATFORM_DIR,
# RESULTS_DIR and REPORTS_DIR.

set figures_file [open $::env(REPORTS_DIR)/6_0_slew_figures.txt w]
proc record {key value} {
    puts $::figures_file "$key $value"
    flush $::figures_file
    puts "figure: $key $value"
}

read_db $::env(SLEW_START)
set block [ord::get_db_block]
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach library [concat $slow_libs $fast_libs] { read_liberty $library }
source $::env(PLATFORM_DIR)/setRC.tcl

proc library_names {files} {
    set names {}
    foreach library [get_libs *] {
        if {[get_property $library filename] in $files} { lappend names [get_name $library] }
    }
    return $names
}

proc read_mode {mode} {
    set_mode $mode
    foreach sdc $::env(SLEW_SDC_$mode) { source $sdc }
    set_propagated_clock [all_clocks]
}
set modes $::env(SLEW_MODES)
set ::clock_tree_built 0
foreach mode $modes { read_mode $mode }
set scenes {}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty [library_names $slow_libs]
    define_scene ${mode}_fast -mode $mode -liberty [library_names $fast_libs]
    lappend scenes ${mode}_slow ${mode}_fast
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_slew.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
foreach mode $modes { read_mode $mode }

# The aim: the limit less the margin, on every pin of the design
set aim [expr {$::env(SLEW_LIMIT) * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
foreach mode $modes {
    set_mode $mode
    set_max_transition $aim [current_design]
}

proc worst_hold {} {
    set value 1e9
    foreach scene $::scenes { set value [expr {min($value, [worst_slack -min -scene $scene])}] }
    return $value
}

# Pins over the aim, from the check's own report
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}

# The cell that drives a pin's net
proc driver_of {pin_name} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "output"} { return [get_property $pin instance] }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        return [get_property $driver instance]
    }
    return {}
}

set violators [slew_violators]
record slew_violations_before [llength $violators]
set hold_before [worst_hold]
set faster {R L L SL}
set moved 0
set failed {}
foreach pin_name $violators {
    set cell [driver_of $pin_name]
    if {$cell eq ""} { lappend failed $pin_name; continue }
    set name   [get_full_name $cell]
    if {$pin_name ni [slew_violators]} continue
    set master [get_property $cell ref_name]
    set fixed 0
    while {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
        set next "$stem[dict get $faster $flavor]"
        replace_cell $name $next
        puts "slew_repair: $name from $master to $next"
        set master $next
        if {$pin_name ni [slew_violators]} {
            set fixed 1
            break
        }
    }
    set hold [worst_hold]
    if {!$fixed || $hold < min($::env(SLEW_HOLD), $hold_before)} {
        lappend failed $pin_name
        continue
    }
    incr moved
}
set after [slew_violators]
record cells_moved $moved
record slew_violations_after [llength $after]
record hold_worst_ps [format %.2f [worst_hold]]
close $figures_file
if {[llength $failed] || [llength $after]} {
    error "slew_repair: pins over [format %.1f $aim] ps that no move mends: [lsort -unique [concat $failed $after]]"
}

write_db $::env(SLEW_OUTPUT)
if {![file exists $::env(SLEW_OUTPUT)]} { error "slew_repair: $::env(SLEW_OUTPUT) was not written" }
