# ============================================================================
# congestion_map.tcl
# Routing congestion map of a placed layout, by the open router's global route
# ============================================================================

# Reads the placed DEF of the global-route stage, routes it globally with the
# flow's layers and adjustment, and writes the routing congestion of each
# gcell (the heat map's figure, in percent of the gcell's capacity) as CSV.
# The map is a second opinion beside the flow's own global route, whose log
# names only the tightest area.

set lef_dir $env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeram_256x64.lef
read_def $env(CONGESTION_DEF)

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -allow_congestion

gui::dump_heatmap Routing $env(CONGESTION_CSV)
exit
