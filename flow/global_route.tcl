# ============================================================================
# global_route.tcl
# Global routing capacity of the signal layers
# ============================================================================

# The platform keeps a quarter of the tracks of every layer back from the
# global router. With that reserve two gcell edges at the mouths of the SRAM
# channels stayed one track over, though their tracks were free, and the
# detailed router closed the design in five rounds. A reserve of 15% is
# enough for it.
set_global_routing_layer_adjustment M2-M7 0.15
