# ============================================================================
# grade_1066.sdc
# Core clock period of the 1066.67 MHz speed grade
# ============================================================================

# The one place that sets the core clock of this grade. Its sign-off modes and
# views read it, and the check of scripts/grade_design.py holds design.json to
# it. The layout is closed at the faster grade and signed off at this one too.
set core_period 937.5
