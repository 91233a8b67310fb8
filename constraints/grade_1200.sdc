# ============================================================================
# grade_1200.sdc
# Core clock period of the 1200 MHz speed grade
# ============================================================================

# The one place that sets the core clock of this grade. The layout flow, the
# sign-off modes of the grade and the views read it; designs/tof_depth_1200.json
# is written from it by scripts/grade_design.py.
set core_period 833.3
