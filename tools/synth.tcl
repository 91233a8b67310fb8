# ============================================================================
# synth.tcl
# Synthesis of tof_depth with gatesyn
# ============================================================================

set top       $env(SYNTH_TOP)
set sources   $env(SYNTH_SOURCES)
set sdc       $env(SYNTH_SDC)
set netlist   $env(SYNTH_NETLIST)
set reports   $env(SYNTH_REPORTS)
set stages    $env(SYNTH_STAGES)
set slvt_most 0.32

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries: SS corner, LVT first, SLVT allowed, the SRAM last
# ----------------------------------------------------------------------------

set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Small cells as on the platform, scan flops until the swap after the
# floorplan, and every flop or latch that has no scan twin. Of the clock
# gates only the one that the RTL instantiates may be used.
set clock_gate ICGx2_ASAP7_75t_L
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
unset_dont_use $clock_gate

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and stored values, and constant or equal ones
# stay, so that the RTL check of sign-off pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% past the layout's late derate, to leave room for the
# wires and legalization that its estimate does not see.
set_timing_derate -late -cell_delay 1.10

# The instantiated clock gates stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# Enables of registers that no instantiated gate covers become clock gates.
# Their test enable is tied low here and moved to scan_en after the floorplan.
set_clock_gating -cells $clock_gate -not_behind_gates -min_bits 4

synthesize -stages $stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results                > $reports/synth_results.txt
report_cell_usage -flat       > $reports/synth_cells.txt
report_checks -path_count 20  > $reports/synth_paths.txt
report_estimate               > $reports/synth_estimate.txt
write_netlist $netlist
write_hints $stages

set cells [get_cells *]
set slvt  [llength [lsearch -all [lmap cell $cells {get_property $cell ref_name}] *_SL]]
set share [expr {double($slvt) / [llength $cells]}]
puts [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $share}] [llength $cells]]
if {$share > $slvt_most} {
    error [format "SLVT share %.1f%% is over the %.0f%% limit" [expr {100.0 * $share}] [expr {100.0 * $slvt_most}]]
}
