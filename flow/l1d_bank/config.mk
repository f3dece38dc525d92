BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_SCRIPTS := $(BANK_ROOT)/flow/scripts
BANK_HOOKS := $(BANK_ROOT)/flow/l1d_bank

# DESIGN
export DESIGN_NAME = l1d_bank
export DESIGN_NICKNAME = l1d_bank
export PLATFORM = asap7
export VERILOG_FILES = $(BANK_RTL_FILES)
export SDC_FILE = $(BANK_ROOT)/constraints/l1d_bank.flow.sdc
export BANK_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# Cells come in all three thresholds. The SRAMs have a typical view only, which serves
# at both corners under the derate that the constraints give them.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# FLOORPLAN
# The outline is derived in the plan: 182 x 162 um, with the core one row pair and ten
# sites inside the die.
export DIE_AREA = 0 0 182 162
export CORE_AREA = 0.54 0.54 181.44 161.46
export FOOTPRINT_TCL = $(BANK_SCRIPTS)/bank_pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_SCRIPTS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# MACROS
export MACRO_PLACEMENT_TCL = $(BANK_SCRIPTS)/bank_macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = $(BANK_SCRIPTS)/bank_pdn.tcl

# PLACEMENT
# The output registers are held to a strip along the pins before the first placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_SCRIPTS)/bank_port_registers.tcl
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE, REPAIR AND ROUTING
# Kept apart so that changing them does not place the bank again.
include $(BANK_HOOKS)/closure.mk
