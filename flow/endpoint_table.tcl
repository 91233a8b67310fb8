# ============================================================================
# endpoint_table.tcl
# Setup endpoints of a stage by unit and endpoint class
# ============================================================================

# Writes one line for each setup endpoint at the slow corner whose slack is
# under TABLE_SLACK_PS: unit, class, endpoint, slack, and the cells of its
# worst path. Classes: register (a flop's data, scan or enable pin), sram
# (an SRAM input), gate (a clock gate's enable), port (an output port).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TABLE_ODB) $::env(TABLE_SDC)
if {$::env(TABLE_PROPAGATED)} { set_propagated_clock [all_clocks] }
switch $::env(TABLE_WIRES) {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
}

set limit  $::env(TABLE_SLACK_PS)
set output [open $::env(TABLE_OUTPUT) w]
puts $output "unit\tclass\tendpoint\tslack_ps\tcells"
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit -corner slow]
foreach path $paths {
    set pin   [get_property $path endpoint]
    set name  [get_full_name $pin]
    set slack [get_property $path slack]
    if {[get_property $pin is_port]} {
        set class port
        set unit  port
    } else {
        set cell   [get_property $pin instance]
        set master [get_property $cell ref_name]
        set port   [get_property $pin lib_pin_name]
        if {[string match fakeram* $master]} {
            set class sram
        } elseif {[string match ICG* $master]} {
            set class gate
        } else {
            set class register
        }
        set unit [lindex [split $name .] 0]
        if {![string match u_* $unit]} { set unit top }
    }
    # Cells on the path: each output pin of a standard cell
    set cells 0
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"} { incr cells }
    }
    puts $output [format "%s\t%s\t%s\t%.1f\t%d" $unit $class $name $slack $cells]
}
close $output
puts "endpoint_table: [llength $paths] endpoints under $limit ps"
