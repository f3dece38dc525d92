export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_DIR)/flow/dingo_l1d

export DESIGN_NAME = dingo_l1d
export DESIGN_NICKNAME = dingo_l1d
export PLATFORM = asap7

# SYNTHESIS
# flow/top.mk puts the synthesized netlist, with l1d_bank as a black box, in place of
# the flow's own synthesis.
export SDC_FILE = $(PROJECT_DIR)/constraints/dingo_l1d.flow.sdc
export ASAP7_USE_VT = LVT RVT SLVT

# CORNERS
# The bank's own views stand for it at each corner.
BANK_VIEWS ?= $(PROJECT_DIR)/build/l1d_bank/abstract
export ADDITIONAL_LEFS = $(BANK_VIEWS)/l1d_bank.lef
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/l1d_bank_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/l1d_bank_fast.lib

# FLOORPLAN
# Four columns of banks, two rows over a 90 um logic strip, and the remaining width
# shared by the two ends. The strip was 75 um deep until the global-route map of the
# placed top showed its buses overflowing M2, M4 and M6. The outline grew with it to
# stay 2:1.
export DIE_AREA = 0 0 860 430
export CORE_AREA = 1.08 1.08 858.92 428.92
export STRIP_HEIGHT = 90

# Channels are drawn 0.1 um under the 12 um limit, because a bank snapped onto the
# tracks can move by up to a track pitch.
export BANK_CHANNEL = 11.9
export PIN_ORDER_FILE = $(TOP_FLOW_DIR)/pin_order.txt
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl

# Rows stop 6 um short of the bank sides that face the channels between columns, which
# stay closed to cells. Above and below the banks they stop 1 um short, so that the
# channel between the rows, the lane under the south row and the north margin have rows
# for repeaters right at the bank pins. The macro placement keeps global placement out
# of these three, and the placement repair opens them to its buffers.
export MACRO_ROWS_HALO_X = 6
export BANK_ROW_GAP = 1
export MACRO_ROWS_HALO_Y = $(BANK_ROW_GAP)
export BANK_KEEP_OUT = 6
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# SCAN
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# PLACEMENT
# Before the placement repair, the cells are legalized and every north bank signal gets
# its straight span over the south row. The repair then buffers, and wires of the bank
# buses longer than 175 um get repeaters wherever rows allow them. The router warns that
# repeaters closer than 174 um add delay.
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/prepare_repair.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_placed.tcl
export TOP_MAX_WIRE_LENGTH = 175
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# RUN
export NUM_CORES ?= 4
