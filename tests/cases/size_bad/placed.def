# ============================================================================
# placed.def
# Placed layout far below the planned size
# ============================================================================

# Eight cells of two units, with their nets, against the planned 56,200.
# The tap and the SRAM are not counted.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tof_depth ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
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
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - s_pixel_tvalid + NET s_pixel_tvalid + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( u_tap_combiner.beat_gate.gate CLK ) ( u_peak_detector.peak_valid$_DFF_P_ CLK ) + USE CLOCK ;
    - gated_clk ( u_tap_combiner.beat_gate.gate GCLK ) ( u_tap_combiner.amplitude\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( rebuffer1 A ) ( u_tap_combiner.beat_gate.gate SE ) + USE SIGNAL ;
    - net1 ( rebuffer1 Y ) ( u_tap_combiner.amplitude\[0\]$_DFF_P_ SE ) ( u_peak_detector.peak_valid$_DFF_P_ SE ) + USE SIGNAL ;
    - s_pixel_tvalid ( PIN s_pixel_tvalid ) ( input1 A ) + USE SIGNAL ;
    - net2 ( input1 Y ) ( u_tap_combiner.beat_gate.gate ENA ) ( _000102_ B ) + USE SIGNAL ;
    - _000001_ ( u_tap_combiner.amplitude\[0\]$_DFF_P_ QN ) ( _000101_ A ) + USE SIGNAL ;
    - _000002_ ( _000101_ Y ) ( _000102_ A ) ( u_tap_combiner.amplitude\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000003_ ( _000102_ Y ) ( u_peak_detector.peak_valid$_DFF_P_ D ) ( u_peak_detector.line_buffer_0.macro ce_in ) + USE SIGNAL ;
    - _000004_ ( u_peak_detector.peak_valid$_DFF_P_ QN ) ( output1 A ) + USE SIGNAL ;
END NETS
END DESIGN
