# ============================================================================
# taps.tcl
# Row cuts around the SRAMs and well taps
# ============================================================================

# The kit's tap cell also ends each row, so every row piece beside an SRAM
# gets a tap at both ends, however short it is.
tapcell \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -distance       25 \
    -halo_width_x   2.0 \
    -halo_width_y   2.0
