# ============================================================================
# check_timing_models.tcl
# Slow and fast timing models in a small top
# ============================================================================

set faults {}
set report [open $env(VIEWS_REPORT) w]

proc note {report text} {
    puts $text
    puts $report $text
}

# ----------------------------------------------------------------------------
# Models, one corner each
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $env(VIEWS_SLOW)
read_liberty -corner fast $env(VIEWS_FAST)

# ----------------------------------------------------------------------------
# Top with one output of each clock
# ----------------------------------------------------------------------------

set outputs {core_clk m_spot_tvalid reg_clk reg_ack}
set top [file join $env(VIEWS_WORK) views_top.v]
set netlist [open $top w]
puts $netlist "module views_top (core_clk, reg_clk, m_spot_tvalid, reg_ack);"
puts $netlist "  input core_clk, reg_clk;"
puts $netlist "  output m_spot_tvalid, reg_ack;"
puts $netlist "  tof_depth block (.core_clk(core_clk), .reg_clk(reg_clk), .m_spot_tvalid(m_spot_tvalid), .reg_ack(reg_ack));"
puts $netlist "endmodule"
close $netlist

read_verilog $top
link_design views_top

source constraints/grade_1200.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 5000.0 [get_ports reg_clk]

# Clocks are propagated, as at a routed top. With ideal clocks the model takes
# its own clock tree delay off each arc, and with two corners loaded it took
# the slow tree's delay off the fast arc.
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock core_clk [get_ports m_spot_tvalid]
set_output_delay 0.0 -clock reg_clk  [get_ports reg_ack]

# ----------------------------------------------------------------------------
# Clock-to-output at each corner
# ----------------------------------------------------------------------------

# The top adds no wire or load, so the arrival at the port is the model's late
# clock-to-output arc.
foreach {clock output} $outputs {
    foreach corner {slow fast} {
        set path [find_timing_paths -corner $corner -path_delay max -to [get_ports $output]]
        if {![llength $path]} {
            lappend faults "the $corner model has no arc from $clock to $output"
            continue
        }
        set arrival($corner) [get_property [lindex [get_property $path points] end] arrival]
        note $report [format "%-5s  %-8s  %-13s  clock-to-output %7.1f ps" $corner $clock $output $arrival($corner)]
    }
    if {[info exists arrival(slow)] && [info exists arrival(fast)] && $arrival(fast) >= $arrival(slow)} {
        lappend faults [format "%s: the fast model's clock-to-output (%.1f ps) is not below the slow one's (%.1f ps)" \
            $output $arrival(fast) $arrival(slow)]
    }
    array unset arrival
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults { note $report "FAIL: $fault" }
if {[llength $faults]} {
    close $report
    exit 1
}
note $report "PASS: both models load, and the fast one is the faster"
close $report
