# ============================================================================
# stage_figures.tcl
# Slack, size and routing figures of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIGURES_ODB) $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]

set stage  $::env(FIGURES_STAGE)
set block  [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Parasitics by stage
# ----------------------------------------------------------------------------

switch $::env(FIGURES_WIRES) {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    extracted {
        set spef $::env(RESULTS_DIR)/${stage}.spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        read_spef $spef
    }
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

# Cells as sign-off counts them: no taps, fill, decap or macros. Utilization
# counts cells, taps and macros over the core.
set cells  0
set slvt   0
set area   0.0
set fixed  0.0
set clock_buffers 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name   [$master getName]
    set size   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* $name]} {
        set fixed [expr {$fixed + $size}]
        continue
    }
    incr cells
    incr slvt [string match *_SL $name]
    incr clock_buffers [string match clkbuf_* [$instance getName]]
    set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures [dict create \
    setup_wns_ps      [format %.1f [worst_slack -max -scene slow]] \
    setup_tns_ps      [format %.1f [total_negative_slack -max -scene slow]] \
    setup_wns_fast_ps [format %.1f [worst_slack -max -scene fast]] \
    hold_wns_ps       [format %.1f [worst_slack -min -scene fast]] \
    hold_tns_ps       [format %.1f [total_negative_slack -min -scene fast]] \
    hold_wns_slow_ps  [format %.1f [worst_slack -min -scene slow]] \
    cells             $cells \
    clock_buffers     $clock_buffers \
    slvt_share        [format %.3f [expr {double($slvt) / $cells}]] \
    cell_area_um2     [format %.1f $area] \
    utilization       [format %.3f [expr {($area + $fixed) / $core_area}]]]

# Markers of a report in the router's format, 0 where the report is absent
proc markers {path} {
    if {![file exists $path]} { return 0 }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# The global router writes its congestion report only where overflow is left.
switch $::env(FIGURES_WIRES) {
    global    { dict set figures overflow [markers $::env(FIGURES_CONGESTION)] }
    extracted { dict set figures drc_count [markers $::env(FIGURES_DRC)] }
}

set file [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
dict for {key value} $figures {
    puts $file "$key $value"
    puts "figure: $key $value"
}
close $file

# ----------------------------------------------------------------------------
# Paths and clocks
# ----------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_hold_paths.txt
report_clock_skew -setup -digits 1 > $::env(REPORTS_DIR)/${stage}_skew.txt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/${stage}_skew.txt
