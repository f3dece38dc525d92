# CLOCK TREE
export PRE_CTS_TCL = $(BANK_HOOKS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_HOOKS)/post_cts.tcl

# TIMING REPAIR
# Hold inside the bank reads a few ps better alone than in flat timing with the top,
# so repair leaves that much over, after detailed routing too.
export HOLD_SLACK_MARGIN = 6
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
