# ============================================================================
# port_arcs.tcl
# Setup, hold and clock-to-output at every port
# ============================================================================

# Each port is timed against each clock in turn, with no external delay and
# no uncertainty, so that the figures are those of a timing model's arcs:
# setup and hold at an input, the latest and earliest clock-to-output at an
# output, all counted from the clock's edge at its own port. A path between
# two clocks is left out, because its bound is an exception and no arc.
# Returns {port clock check ps} for every arc found.
proc port_arcs {input_names output_names} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
    }
    set inputs  [lmap name $input_names { if {$name in $sources} continue; get_ports $name }]
    set outputs [lmap name $output_names { get_ports $name }]
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold  0.0 [all_clocks]

    set arcs {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        foreach other [all_clocks] {
            unset_input_delay  -clock $other $inputs
            unset_output_delay -clock $other $outputs
        }
        set_input_delay  0.0 -clock $clock $inputs
        set_output_delay 0.0 -clock $clock $outputs

        foreach port $inputs {
            foreach {delay check} {max setup min hold} {
                foreach path [find_timing_paths -from $port -path_delay $delay] {
                    if {[get_name [get_property $path endpoint_clock]] ne $name} continue
                    set slack [get_property $path slack]
                    set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
                    lappend arcs [list [get_full_name $port] $name $check $value]
                }
            }
        }

        foreach port $outputs {
            foreach {delay check} {max late min early} {
                foreach path [find_timing_paths -to $port -path_delay $delay] {
                    if {[get_name [get_property $path startpoint_clock]] ne $name} continue
                    set arrival [get_property [lindex [get_property $path points] end] arrival]
                    lappend arcs [list [get_full_name $port] $name $check $arrival]
                }
            }
        }
    }
    return $arcs
}
