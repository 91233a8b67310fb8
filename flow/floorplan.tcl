# ============================================================================
# floorplan.tcl
# Pins, SRAM row and keep-outs of tof_depth
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {abs($die_width - 2.0 * $die_height) > 0.01 * $die_width} {
    error "floorplan: the outline is $die_width x $die_height um, not 2:1"
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# The SRAMs by the name of their wrapper, the level above the macro in the
# flattened name, whose levels are joined by a dot or a slash
set srams {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] ne "BLOCK"} continue
    dict set srams [lindex [split [$instance getName] ./] end-1] $instance
}
if {[dict size $srams] != 9} { error "floorplan: [dict size $srams] SRAMs, not 9" }
set sram_height [microns [[[lindex [dict values $srams] 0] getMaster] getHeight]]

# ----------------------------------------------------------------------------
# North pins in the stream DMA's order, west to east, at one pitch
# ----------------------------------------------------------------------------

set north {}
for {set bit 0} {$bit < 128} {incr bit} { lappend north "s_pixel_tdata\[$bit\]" }
lappend north s_pixel_tuser s_pixel_tlast s_pixel_tvalid s_pixel_tready core_clk
for {set bit 0} {$bit < 64} {incr bit} { lappend north "m_spot_tdata\[$bit\]" }
lappend north m_spot_tlast m_spot_tvalid m_spot_tready
for {set bit 0} {$bit < 64} {incr bit} { lappend north "m_dense_tdata\[$bit\]" }
lappend north m_dense_tuser m_dense_tlast m_dense_tvalid m_dense_tready

set north_layer  M5
set north_track  [microns [[$tech findLayer $north_layer] getPitch]]
set north_offset 0.012
set north_span   [expr {$core_right - $core_left - 4.0}]
set north_pitch  [expr {$north_track * floor($north_span / ([llength $north] - 1) / $north_track)}]
set north_start  [expr {($die_width - $north_pitch * ([llength $north] - 1)) / 2.0}]
set north_start  [expr {$north_offset + $north_track * round(($north_start - $north_offset) / $north_track)}]
puts [format "floorplan: %d north pins at %.3f um from x = %.3f um" [llength $north] $north_pitch $north_start]

set x $north_start
foreach name $north {
    place_pin -pin_name $name -layer $north_layer -location [list $x $die_height] \
        -pin_size {0.024 0.600} -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

# ----------------------------------------------------------------------------
# West pins: register port, resets and scan, above the SRAM row
# ----------------------------------------------------------------------------

set west {reg_clk reg_rst_n reg_req reg_write}
for {set bit 0} {$bit < 8}  {incr bit} { lappend west "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west "reg_wdata\[$bit\]" }
lappend west reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend west "reg_rdata\[$bit\]" }
lappend west core_rst_n scan_en
for {set chain 0} {$chain < 16} {incr chain} { lappend west "scan_in\[$chain\]" "scan_out\[$chain\]" }

set west_layer  M4
set west_track  [microns [[$tech findLayer $west_layer] getPitch]]
set west_offset 0.012
set west_low    [expr {$core_bottom + $sram_height + 6.0}]
set west_high   [expr {$core_top - 2.0}]
set west_pitch  [expr {$west_track * floor(($west_high - $west_low) / ([llength $west] - 1) / $west_track)}]
puts [format "floorplan: %d west pins at %.3f um" [llength $west] $west_pitch]

set y [expr {$west_offset + $west_track * round(($west_high - $west_offset) / $west_track)}]
foreach name $west {
    place_pin -pin_name $name -layer $west_layer -location [list 0.0 $y] \
        -pin_size {0.600 0.024} -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
}

set placed [llength $north]
incr placed [llength $west]
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: $placed pins placed of [llength [$block getBTerms]] ports"
}

# ----------------------------------------------------------------------------
# SRAM row along the south edge, in data-flow order
# ----------------------------------------------------------------------------

# Pairs stand back to back, R0 (pins west) beside MY (pins east), so that
# every pin edge faces one of six equal logic channels. The valley memory
# stands alone, with its pins toward the line buffers.
set row {
    line_buffer_0 R0 1  line_buffer_1 MY 0
    line_buffer_2 R0 1  line_buffer_3 MY 0
    valley_memory R0 1
    spot_list_0   R0 1  spot_list_1   MY 0
    guide_strip_0 R0 1  guide_strip_1 MY 0
}

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set sram_width 0.0
foreach {name orientation gap} $row {
    if {![dict exists $srams $name]} { error "floorplan: no SRAM in $name" }
    set sram_width [expr {$sram_width + [microns [[[dict get $srams $name] getMaster] getWidth]]}]
}
set channel [expr {($core_right - $core_left - $sram_width) / 6.0}]
puts [format "floorplan: SRAM channels of %.2f um" $channel]

set channels {}
set x $core_left
foreach {name orientation gap} $row {
    if {$gap} {
        set left $x
        set x [expr {$site_width * round(($x + $channel) / $site_width)}]
        lappend channels [list $left $x]
    }
    set instance [dict get $srams $name]
    place_macro -macro_name [$instance getName] -location [list $x $core_bottom] -orientation $orientation -exact
    $instance setPlacementStatus FIRM
    # One site more than the width rounded up: rounded alone, the two SRAMs
    # of a pair stand 0.020 um apart, under the M4 spacing of 0.024 um
    # between their obstructions.
    set x [expr {$site_width * (ceil(($x + [microns [[$instance getMaster] getWidth]]) / $site_width) + 1)}]
}
lappend channels [list $x $core_right]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The channels carry the wiring of the SRAM pins. A partial blockage keeps
# unrelated logic out of them (the placer leaves them empty), and stops
# short of the row ends, where the end caps stand.
set sram_top [expr {$core_bottom + $sram_height}]
set row_end  2.5
foreach span $channels {
    lassign $span left right
    create_blockage -region [list [expr {$left + $row_end}] $core_bottom [expr {$right - $row_end}] $sram_top] \
        -max_density 50
}
