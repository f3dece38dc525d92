# Tools of the flow. Every level's make file includes this one and runs the tools only
# through the names below.

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# SYNTHESIS
# Run as $(SYNTH_RUN) with DESIGN_NAME, SYNTH_RTL_FILES, SYNTH_SDC, SYNTH_NETLIST and
# SYNTH_REPORTS_DIR in the environment; SYNTH_BLACKBOXES, SYNTH_EXTRA_LIBS, SYNTH_EXTRA_LEFS
# and SYNTH_STAGES_DIR are optional.
SYNTH_RUN = env TMPDIR=/tmp NUM_CORES=$(FLOW_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(GATESYN) $(abspath $(TOOLS_DIR))/synth.tcl

# PLACE AND ROUTE
# Arguments for make -f $(FLOW_HOME)/Makefile, which runs the flow's stages on the router.
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  REPAIR_PRICING_TCL=$(abspath $(TOOLS_DIR))/hooks/repair_pricing.tcl \
  SPAN_LAYERS_TCL=$(abspath $(TOOLS_DIR))/hooks/span_layers.tcl \
  CLOCK_LAYERS_TCL=$(abspath $(TOOLS_DIR))/hooks/clock_layers.tcl

# Repair on extracted parasitics after detailed routing, as a hook of that stage. It takes
# ROUTED_HOLD_MARGIN from the level's settings.
ROUTED_REPAIR_TCL = $(abspath $(TOOLS_DIR))/routed_repair.tcl
ROUTED_REPAIR_VARS = POST_DETAIL_ROUTE_TCL=$(ROUTED_REPAIR_TCL)

# Setup repair by sizing alone, sourced by an ECO script on a routed database.
ECO_SETUP_TCL = $(abspath $(TOOLS_DIR))/hooks/eco_setup.tcl

# A layout script of our own, run in a fresh session of the router: $(PNR_RUN) script.tcl
PNR_RUN = env TMPDIR=/tmp $(LAYPNR) -exit -threads $(FLOW_THREADS)

# The netlist of a layout stage for the equivalence check, without cells that have no
# signal pin: $(PNR_RUN) $(STAGE_NETLIST_TCL) with NETLIST_DB, NETLIST_OUT and
# NETLIST_REMOVE_PORTS, the outputs left out, in the environment.
STAGE_NETLIST_TCL = $(abspath $(TOOLS_DIR))/hooks/stage_netlist.tcl

# EQUIVALENCE
# Run as $(EQUIV_REF) and $(EQUIV_RUN) with the variables of tools/equiv.sh.
EQUIV_RUN = env TMPDIR=/tmp GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(FLOW_THREADS) \
  $(abspath $(TOOLS_DIR))/equiv.sh

# SIMULATION
# Every run of the bench on the four-state simulator, as a second opinion beside the
# sign-off command's two-state bench check: $(BENCH_SIM) DESIGN_JSON OUT
BENCH_SIM = env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) $(abspath $(TOOLS_DIR))/bench_sim.sh

# NETLIST AND RESET SIMULATION
# Gate-level shift bench, run as $(NETLIST_SIM) FILELIST TOP LOG, and the four-state reset
# bench, run as $(RESET_SIM) FILELIST TOP LOG. SIM_THREADS caps the simulator's threads.
SIM_THREADS ?= 3
NETLIST_SIM = env TMPDIR=/tmp SIM_THREADS=$(SIM_THREADS) $(abspath $(TOOLS_DIR))/netlist_sim.sh
RESET_SIM = env TMPDIR=/tmp SIM_THREADS=$(SIM_THREADS) $(abspath $(TOOLS_DIR))/reset_sim.sh
