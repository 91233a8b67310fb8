# ============================================================================
# picture.tcl
# Picture of a placed layout from its DEF
# ============================================================================

set lef_dir $env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeram_256x64.lef
read_def $env(PICTURE_DEF)

# Cells and macros only: the wiring and the supply mesh would hide them
save_image -resolution 0.1 \
    -display_option {Layers/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(PICTURE_PNG)
