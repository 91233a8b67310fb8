# ============================================================================
# routed.def
# Routed layout of the undersized placed case
# ============================================================================

# The placed case with a clock-tree buffer and a hold buffer added.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tof_depth ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - u_peak_detector.line_buffer_0.macro fakeram_256x64 + FIXED ( 20000 20000 ) N ;
    - u_tap_combiner.beat_gate.gate ICGx2_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - u_tap_combiner.amplitude\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - _000101_ INVx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - _000102_ AND2x2_ASAP7_75t_L + PLACED ( 7000 2160 ) N ;
    - u_peak_detector.peak_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 2430 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 6000 2430 ) FS ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 7000 2430 ) FS ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 8000 2430 ) FS ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 9000 2430 ) FS ;
END COMPONENTS
END DESIGN
