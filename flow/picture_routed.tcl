# ============================================================================
# picture_routed.tcl
# Picture of the routed layout from its DEF
# ============================================================================

set lef_dir $env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeram_256x64.lef
read_def $env(PICTURE_DEF)

# Signal wiring on M2 to M7 over the cells. The supply mesh and fill would
# hide everything else.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $env(PICTURE_PNG)
