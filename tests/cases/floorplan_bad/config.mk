# ============================================================================
# config.mk
# Flow settings with signals allowed on M9
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
