include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# A trunk of our own runs from clk at the middle of the south edge to the eight bank
# clock pins, and the tree builder grows the register tree beside it. The bank's routed
# clock report gives its own insertion delay at each corner.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export BANK_CLOCK_REPORT ?= $(BANK_VIEWS)/../reports/asap7/l1d_bank/base/final/clock.rpt

# After the tree, the banks' registers are brought this much later than the top's, in
# ps at SS and FF.
export CLOCK_BANK_AIM = 0 0

# Each row's bank pins are aimed this much earlier than the latest pin, in ps at SS and
# FF, south row first. The south row's branches run along the lane under the south row,
# and routed they came 40 to 52 ps later at SS and 8 to 14 ps at FF than the tree's
# estimate put them (record dingo_l1d-16, run A).
export CLOCK_ROW_AIM ?= 45 10 0 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)

# TIMING REPAIR
# Hold moves by a few ps between the global-route estimate and extraction, so repair
# leaves that much over, after detailed routing too. At 5 ps, two store address paths
# that the flow left 4.6 ps over missed by 0.2 ps in sign-off (record dingo_l1d-17).
export HOLD_SLACK_MARGIN = 10
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export TNS_END_PERCENT = 100

# GLOBAL ROUTE
# The global-route estimate put the top's clock registers 250 ps apart at SS, where the
# tree's own estimate gave 33 ps, and the repair at that stage then added 15,500 hold
# buffers and lost 130 ps of setup. Repair waits for the extracted parasitics after
# detailed routing instead.
export SKIP_INCREMENTAL_REPAIR = 1
# Overflow is allowed here, so that its map and the timing can be judged before
# detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# DETAILED ROUTE
# Detailed routing stops after ten passes. In the first routed run the violations left
# over the south banks stayed the same from the fifth pass on.
export DETAILED_ROUTE_END_ITERATION = 10

# FINAL
# The mesh straps on M8 and M9 get resistance, and inner nets that carry a port name get
# names of their own.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final.tcl

# The banks come from their own routed GDS. Their SRAMs are empty cells there, as in
# the bank's own stream.
BANK_GDS ?= $(PROJECT_DIR)/build/l1d_bank/final/l1d_bank.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
