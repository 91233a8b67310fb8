# ============================================================================
# placed.def
# Placed layout that breaks the floorplan rules
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tof_depth ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 118000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 115560 FS DO 3600 BY 1 STEP 54 0 ;
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 100012 117700 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 80012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 50012 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -300 -12 ) ( 300 12 )
        + FIXED ( 199700 60012 ) N ;
END PINS
COMPONENTS 11 ;
    - line_buffer_1.macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - line_buffer_0.macro fakeram_256x64 + FIXED ( 18900 2160 ) FN ;
    - line_buffer_2.macro fakeram_256x64 + FIXED ( 40000 2160 ) N ;
    - line_buffer_3.macro fakeram_256x64 + FIXED ( 56754 2160 ) FN ;
    - valley_memory.macro fakeram_256x64 + FIXED ( 80000 2160 ) N ;
    - spot_list_0.macro fakeram_256x64 + FIXED ( 100000 2160 ) N ;
    - spot_list_1.macro fakeram_256x64 + FIXED ( 116754 2160 ) FN ;
    - guide_strip_0.macro fakeram_256x64 + FIXED ( 140000 2160 ) N ;
    - guide_strip_1.macro fakeram_256x64 + FIXED ( 156754 2160 ) N ;
    - chain_head SDFHx1_ASAP7_75t_L + PLACED ( 60000 60000 ) N ;
    - sync.stage_1 SDFHx1_ASAP7_75t_L + PLACED ( 61000 60000 ) N ;
END COMPONENTS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( chain_head CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( sync.stage_1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_head SI ) + USE SIGNAL ;
    - chain_link ( chain_head QN ) ( sync.stage_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( sync.stage_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
