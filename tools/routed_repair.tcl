# ROUTED REPAIR
# The detailed routing stage sets no dont-use list of its own, so the level's list is set
# again before the repair. The stage also clears HOLD_SLACK_MARGIN, hence a name of its own.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
