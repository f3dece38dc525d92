SIMCHECKS_BUILD := build/simchecks
SIM_MACRO_MODELS := tb/macros/fakeram7_64x256.sv tb/macros/fakeram_32x46.sv
BANK_INSTANCES := 0 1 2 3 4 5 6 7

.PHONY: scan-shift-bank scan-shift-top top-sim-netlist reset-x reset-x-bank reset-x-top-netlist simchecks

# SCAN SHIFT
SCAN_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v

scan-shift-bank:
	python3 scripts/scan_shift.py --netlist $(SCAN_BANK_NETLIST) --top l1d_bank --chains 4 \
	  --models $(SIM_MACRO_MODELS) --sim "$(NETLIST_SIM)" --out $(SIMCHECKS_BUILD)/scan_bank

# The top takes its routed netlist once it exists. Until then a netlist is written from the
# placed DEF, which has the chains, since they are stitched after global placement.
SCAN_TOP_DEF ?= $(TOP_RESULTS)/3_place.def
SCAN_TOP_PLACED := $(SIMCHECKS_BUILD)/top_placed/dingo_l1d.v
SCAN_TOP_NETLIST ?= $(if $(wildcard $(TOP_HANDOFF)/6_final.v),$(TOP_HANDOFF)/6_final.v,$(SCAN_TOP_PLACED))
SCAN_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(TOP_BANK_LEF))

top-sim-netlist: FLOW_THREADS = 3
top-sim-netlist:
	@mkdir -p $(SIMCHECKS_BUILD)/top_placed
	@if [ "$(SCAN_TOP_NETLIST)" = "$(SCAN_TOP_PLACED)" ]; then \
	  test -f $(SCAN_TOP_DEF) || { echo "FAIL missing file: $(SCAN_TOP_DEF)"; exit 1; }; \
	  LEVEL_LEFS="$(SCAN_TOP_LEFS)" LEVEL_DEF=$(abspath $(SCAN_TOP_DEF)) LEVEL_NETLIST=$(abspath $(SCAN_TOP_PLACED)) \
	    $(PNR_RUN) sim/scan/write_netlist.tcl > $(SIMCHECKS_BUILD)/top_placed/write_netlist.log 2>&1 \
	    || { tail -5 $(SIMCHECKS_BUILD)/top_placed/write_netlist.log; exit 1; }; \
	fi

scan-shift-top: top-sim-netlist
	python3 scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) --top dingo_l1d --chains 8 \
	  --block-chains l1d_bank=4 --models $(SIM_MACRO_MODELS) --sim "$(NETLIST_SIM)" --out $(SIMCHECKS_BUILD)/scan_top

# RESET FROM UNKNOWN
# Both resets are asserted from the start. The first run releases the APB domain first, as
# at power-on, and the second releases the core domain while the APB domain is still in
# reset. The banks register the synchronized reset once more, so their own outputs are
# checked one edge later than the top's.
RESET_X_DOMAINS_APB_FIRST := --domain clk:1.111:rst_n:100 --domain apb_pclk:10:apb_presetn:8:apb_
RESET_X_DOMAINS_CORE_FIRST := --domain clk:1.111:rst_n:8 --domain apb_pclk:10:apb_presetn:8:apb_
RESET_X_TOP = --top dingo_l1d --models $(SIM_MACRO_MODELS) --latency 2 --inner-latency 3 --low-in-reset \
  --sim "$(RESET_SIM)"

# The design of the release, which the ECO's rules replace with its patched copy.
RELEASE_DESIGN ?= design.json

reset-x: $(RELEASE_DESIGN)
	python3 scripts/reset_x.py --design $(RELEASE_DESIGN) $(RESET_X_TOP) $(RESET_X_DOMAINS_APB_FIRST) \
	  $(foreach k,$(BANK_INSTANCES),--inner 'l1d_bank:g_bank[$(k)].u_bank') --out $(SIMCHECKS_BUILD)/reset_x/apb_first
	python3 scripts/reset_x.py --design $(RELEASE_DESIGN) $(RESET_X_TOP) $(RESET_X_DOMAINS_CORE_FIRST) \
	  $(foreach k,$(BANK_INSTANCES),--inner 'l1d_bank:g_bank[$(k)].u_bank') --out $(SIMCHECKS_BUILD)/reset_x/core_first

reset-x-bank:
	python3 scripts/reset_x.py --files $(SCAN_BANK_NETLIST) --top l1d_bank --models $(SIM_MACRO_MODELS) \
	  --domain clk:1.111:rst_n:8 --latency 1 --sim "$(RESET_SIM)" --out $(SIMCHECKS_BUILD)/reset_x/bank_netlist

reset-x-top-netlist: top-sim-netlist
	python3 scripts/reset_x.py --files $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) $(RESET_X_TOP) \
	  $(RESET_X_DOMAINS_APB_FIRST) $(foreach k,$(BANK_INSTANCES),--inner 'l1d_bank:\g_bank[$(k)].u_bank') \
	  --out $(SIMCHECKS_BUILD)/reset_x/top_netlist

simchecks: scan-shift-bank scan-shift-top reset-x reset-x-bank
