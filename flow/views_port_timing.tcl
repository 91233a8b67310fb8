# ============================================================================
# views_port_timing.tcl
# Port arcs of the routed block at one corner
# ============================================================================

source [file join [file dirname [info script]] port_arcs.tcl]

# ----------------------------------------------------------------------------
# Routed block as for its timing model
# ----------------------------------------------------------------------------

foreach library $env(VIEWS_LIBERTY) { read_liberty $library }
read_db $env(VIEWS_ODB)
read_spef $env(VIEWS_SPEF)

set ::clock_tree_built 1
source $env(VIEWS_SDC)

# ----------------------------------------------------------------------------
# Constraints of the top that holds the model
# ----------------------------------------------------------------------------

# The top takes the block's clocks, port loads and global derates, so that the
# model is timed as a chip would time it. The SRAM derates are left out: they
# name a library cell that the top lacks, and they act only on paths that
# start inside an SRAM, which no port arc does.
set written [file rootname $env(VIEWS_TOP_SDC)]_block.sdc
write_sdc -no_timestamp $written

set block [open $written]
set top [open $env(VIEWS_TOP_SDC) w]
while {[gets $block line] >= 0} {
    if {[regexp {^(create_clock|set_load|set_input_transition) } $line] || [regexp {^set_timing_derate [^\[]*$} $line]} {
        puts $top $line
    }
}
puts $top {set_propagated_clock [all_clocks]}
close $block
close $top

# ----------------------------------------------------------------------------
# Ports and arcs
# ----------------------------------------------------------------------------

set inputs  [lmap port [all_inputs]  { get_full_name $port }]
set outputs [lmap port [all_outputs] { get_full_name $port }]
set arcs [port_arcs $inputs $outputs]

set table [open $env(VIEWS_TIMING) w]
foreach name $inputs  { puts $table "input $name" }
foreach name $outputs { puts $table "output $name" }
foreach arc $arcs { puts $table [format "arc %s %s %s %.3f" {*}$arc] }
close $table
puts "[llength $arcs] port arcs of [llength $inputs] inputs and [llength $outputs] outputs"
