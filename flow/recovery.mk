# ============================================================================
# recovery.mk
# Layout flow settings of the power and area recovery
# ============================================================================

# The layout's own settings, with the RVT cells' views added: the recovery
# may move cells with setup slack to spare to RVT, so their LEF, Liberty and
# GDS join those of LVT and SLVT.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export ASAP7_USE_VT = LVT SLVT RVT
