# ============================================================================
# placed.def
# Placed layout with too many SLVT cells
# ============================================================================

# Four of the nine cells are SLVT (44%). The tap is not counted as a cell.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tof_depth ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
    - fast_3 SDFHx1_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
    - slow_0 INVx1_ASAP7_75t_L + PLACED ( 3000 2430 ) FS ;
    - slow_1 NAND2x1_ASAP7_75t_L + PLACED ( 4000 2430 ) FS ;
    - slow_2 BUFx2_ASAP7_75t_L + PLACED ( 5000 2430 ) FS ;
    - slow_3 SDFHx1_ASAP7_75t_L + PLACED ( 6000 2430 ) FS ;
    - slow_4 AND2x2_ASAP7_75t_L + PLACED ( 9000 2430 ) FS ;
END COMPONENTS
END DESIGN
