# ============================================================================
# power_grid.tcl
# Rails, straps and top mesh of tof_depth
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 12.8 -offset 3.200
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 12.8 -offset 3.200

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's own via arrays break the deck's cut spacing above M5: the stack
# to M8 takes cuts at 78 nm and the M8 to M9 arrays at 114 nm. Across a full
# M8 strap the stack's M6 pad stands 1.536 um tall, over the 0.640 um that
# M6 allows across its direction, and its last V7 cut loses its enclosure,
# so the stack takes seven rows of cuts at most.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are M4 stripes across the macro. M5 straps cross them
# and rise to the mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 1.200

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

# ----------------------------------------------------------------------------
# Layer resistance for drop analysis
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
