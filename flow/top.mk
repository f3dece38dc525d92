TOP_BUILD ?= build/dingo_l1d
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/results/asap7/dingo_l1d/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/dingo_l1d/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/dingo_l1d/base
TOP_THREADS ?= 4

# The bank is a black box here. Its placed abstract gives the layout its outline and pins
# and gives synthesis and placed timing its arcs.
TOP_BANK_VIEWS ?= build/l1d_bank/abstract
TOP_BANK_LEF := $(TOP_BANK_VIEWS)/l1d_bank.lef
TOP_BANK_SLOW := $(TOP_BANK_VIEWS)/l1d_bank_slow.lib
TOP_BANK_FAST := $(TOP_BANK_VIEWS)/l1d_bank_fast.lib

TOP_RTL_FILES ?= rtl/l1d_pkg.sv $(filter-out rtl/l1d_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC_FILES := constraints/dingo_l1d.flow.sdc constraints/dingo_l1d.common.tcl
TOP_CELL_ESTIMATE := 17000
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# The full adder has one drive strength, too weak for the signature hash's wires.
TOP_SYNTH_DONT_USE := FAx1*

# The layout flow's goals run one after another, also under make -j.
TOP_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/dingo_l1d/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)) \
  BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  $(FLOW_TOOL_VARS)

define top_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

TOP_TARGETS := top-synth top-equiv top-floorplan top-place top-place-check top-floorplan-check top-picture \
  top-cts top-grt top-route top-final top-eco
.PHONY: $(TOP_TARGETS) top-pin-order top-clean FORCE
$(TOP_TARGETS) $(TOP_BUILD)/%: FLOW_THREADS = $(TOP_THREADS)

# PIN ORDER
flow/dingo_l1d/pin_order.txt: doc/interface.rst scripts/pin_order.py
	python3 scripts/pin_order.py

top-pin-order: flow/dingo_l1d/pin_order.txt

# SYNTHESIS
# The inner stages are kept for the equivalence check.
TOP_NETLIST := $(TOP_BUILD)/synth/dingo_l1d.v
TOP_STAGES := $(TOP_BUILD)/synth_stages

$(TOP_STAMPS)/synth.hash: FORCE
	$(call top_stamp,$@,$(TOP_RTL_FILES) $(TOP_SDC_FILES) $(TOOLS_DIR)/synth.tcl $(wildcard $(TOP_BANK_SLOW)),$(TOP_THREADS) $(TOP_SYNTH_DONT_USE) $(TOP_STAGES))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.hash
	@mkdir -p $(dir $@) $(TOP_REPORTS)/synth $(TOP_LOGS)
	DESIGN_NAME=dingo_l1d SYNTH_RTL_FILES="$(TOP_RTL_FILES)" SYNTH_SDC=constraints/dingo_l1d.flow.sdc \
	SYNTH_BLACKBOXES=l1d_bank SYNTH_EXTRA_LIBS="$(wildcard $(TOP_BANK_SLOW))" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	SYNTH_EXTRA_LEFS="$(wildcard $(TOP_BANK_LEF))" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS_DIR=$(TOP_REPORTS)/synth SYNTH_STAGES_DIR=$(TOP_STAGES) \
	$(SYNTH_RUN) > $(TOP_LOGS)/1_1_synth.log 2>&1 || { tail -20 $(TOP_LOGS)/1_1_synth.log; exit 1; }
	python3 flow/scripts/cell_report.py $@ --estimate $(TOP_CELL_ESTIMATE) | tee $(TOP_REPORTS)/synth/cells.txt

top-synth: $(TOP_NETLIST)

# EQUIVALENCE
# The synthesized netlist against the RTL, with the bank as a black box and the scan
# enable held low. Both clocks are listed, which leaves crossings to the sign-off run.
$(TOP_BUILD)/equiv/passed: $(TOP_NETLIST)
	@rm -f $@
	EQUIV_CLOCKS="clk apb_pclk" EQUIV_BLACKBOXES=l1d_bank $(EQUIV_RUN) dingo_l1d $< $(TOP_STAGES) $(TOP_BUILD)/equiv \
	  $(TOP_RTL_FILES) > $(TOP_LOGS)/1_3_equiv.log 2>&1 \
	  || { tail -5 $(TOP_LOGS)/1_3_equiv.log; exit 1; }
	grep -h "Verdict" $(TOP_LOGS)/1_3_equiv.log | tee $@

top-equiv: $(TOP_BUILD)/equiv/passed

# FLOORPLAN
TOP_FLOORPLAN_INPUTS := flow/dingo_l1d/config.mk flow/dingo_l1d/pin_order.txt flow/dingo_l1d/pins.tcl \
  flow/dingo_l1d/macros.tcl flow/dingo_l1d/pdn.tcl flow/scripts/scan_swap.tcl

$(TOP_STAMPS)/floorplan.hash: $(TOP_NETLIST) FORCE
	$(call top_stamp,$@,$< $(TOP_SDC_FILES) $(TOP_FLOORPLAN_INPUTS) $(TOP_BANK_LEF) $(TOP_BANK_SLOW),$(TOP_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/dingo_l1d.flow.sdc)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# PLACEMENT
$(TOP_STAMPS)/place.hash: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_stamp,$@,$< flow/dingo_l1d/config.mk flow/dingo_l1d/scan_stitch.tcl flow/dingo_l1d/prepare_repair.tcl flow/dingo_l1d/repair_placed.tcl $(TOOLS_DIR)/hooks/repair_pricing.tcl $(TOOLS_DIR)/hooks/span_layers.tcl,)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash
	$(TOP_FLOW) do-place

top-place: $(TOP_RESULTS)/3_place.odb

# PLACED TIMING, CONGESTION AND DEF
$(TOP_STAMPS)/place_check.hash: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stamp,$@,$< $(TOP_SDC_FILES) flow/dingo_l1d/placed_report.tcl $(TOP_BANK_FAST),)

$(TOP_RESULTS)/3_place.def: $(TOP_STAMPS)/place_check.hash
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_DB=$(TOP_RESULTS)/3_place.odb \
	LEVEL_SDC=constraints/dingo_l1d.flow.sdc LEVEL_REPORTS=$(TOP_REPORTS)/placed LEVEL_DEF=$@.tmp \
	BANK_LEF=$(TOP_BANK_LEF) BANK_SLOW=$(TOP_BANK_SLOW) BANK_FAST=$(TOP_BANK_FAST) \
	$(PNR_RUN) flow/dingo_l1d/placed_report.tcl > $(TOP_LOGS)/3_7_place_check.log 2>&1 \
	  || { grep -E "FAIL|ERROR" $(TOP_LOGS)/3_7_place_check.log; exit 1; }
	mv $@.tmp $@
	head -20 $(TOP_REPORTS)/placed/placed_timing.rpt

top-place-check: $(TOP_RESULTS)/3_place.def

# CLOCK TREE
# The stages from the tree on read their settings from closure.mk, which takes in
# config.mk, so that changing them does not place the top again.
TOP_CLOSURE := flow/dingo_l1d/closure.mk
TOP_TREE_INPUTS := $(TOP_CLOSURE) flow/dingo_l1d/pre_cts.tcl flow/dingo_l1d/post_cts.tcl \
  flow/dingo_l1d/clock_trunk.tcl flow/dingo_l1d/clock_arrival.tcl $(TOOLS_DIR)/hooks/clock_layers.tcl \
  $(BANK_REPORTS)/final/clock.rpt
TOP_CLOSURE_FLOW = $(TOP_FLOW) DESIGN_CONFIG=$(abspath $(TOP_CLOSURE))
TOP_LEVEL_VARS = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_SDC=constraints/dingo_l1d.flow.sdc \
  BANK_LEF=$(TOP_BANK_LEF) BANK_SLOW=$(TOP_BANK_SLOW) BANK_FAST=$(TOP_BANK_FAST)

$(TOP_STAMPS)/cts.hash: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stamp,$@,$< $(TOP_SDC_FILES) $(TOP_TREE_INPUTS) $(TOOLS_DIR)/hooks/repair_pricing.tcl,)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash
	$(TOP_CLOSURE_FLOW) do-cts

$(TOP_REPORTS)/cts/clock.rpt: $(TOP_RESULTS)/4_cts.odb flow/dingo_l1d/clock_report.tcl flow/dingo_l1d/level_views.tcl
	$(TOP_LEVEL_VARS) LEVEL_DB=$< LEVEL_REPORTS=$(dir $@) \
	$(PNR_RUN) flow/dingo_l1d/clock_report.tcl > $(TOP_LOGS)/4_2_clock_report.log 2>&1 \
	  || { tail -5 $(TOP_LOGS)/4_2_clock_report.log; exit 1; }
	cat $@

top-cts: $(TOP_REPORTS)/cts/clock.rpt

# GLOBAL ROUTE
# Overflow and slack are judged here, before detailed routing.
$(TOP_STAMPS)/grt.hash: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call top_stamp,$@,$< $(TOP_CLOSURE),)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.hash
	$(TOP_CLOSURE_FLOW) do-grt
	grep -h -A3 "Final congestion report\|report_tns\|report_wns" $(TOP_LOGS)/5_1_grt.log | tail -20 || true

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILL
# A routed repair on extracted parasitics follows detailed routing.
$(TOP_STAMPS)/route.hash: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call top_stamp,$@,$< $(ROUTED_REPAIR_TCL),)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.hash
	$(TOP_CLOSURE_FLOW) $(ROUTED_REPAIR_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h "Total wire length\|Total number of vias\|violations" $(TOP_LOGS)/5_2_route.log | tail -4

top-route: $(TOP_RESULTS)/5_route.odb

# FINAL
# The final stage writes the DEF before extraction, and the GDS takes in the banks'
# own GDS. Sign-off reads the synthesized netlist, DEF and GDS under the names below.
TOP_FINAL := $(TOP_BUILD)/final

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb flow/dingo_l1d/pre_final.tcl
	$(TOP_CLOSURE_FLOW) do-finish do-gds

$(TOP_FINAL)/dingo_l1d.gds: $(TOP_RESULTS)/6_final.gds flow/dingo_l1d/routed_report.tcl flow/dingo_l1d/clock_report.tcl
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/dingo_l1d.def
	$(TOP_LEVEL_VARS) LEVEL_DB=$(TOP_RESULTS)/6_final.odb LEVEL_REPORTS=$(TOP_REPORTS)/final \
	LEVEL_SPEF=$(TOP_RESULTS)/6_final.spef \
	$(PNR_RUN) flow/dingo_l1d/routed_report.tcl > $(TOP_LOGS)/6_3_routed_report.log 2>&1 \
	  || { tail -5 $(TOP_LOGS)/6_3_routed_report.log; exit 1; }
	rm -f $(TOP_REPORTS)/final/clock.rpt
	$(TOP_LEVEL_VARS) LEVEL_DB=$(TOP_RESULTS)/6_final.odb LEVEL_REPORTS=$(TOP_REPORTS)/final \
	LEVEL_SPEF=$(TOP_RESULTS)/6_final.spef \
	$(PNR_RUN) flow/dingo_l1d/clock_report.tcl > $(TOP_LOGS)/6_4_clock_report.log 2>&1 \
	  || { grep -q '^tree buffers' $(TOP_REPORTS)/final/clock.rpt && grep '^FAIL' $(TOP_LOGS)/6_4_clock_report.log; } \
	  || { tail -5 $(TOP_LOGS)/6_4_clock_report.log; exit 1; }
	cp $< $@
	head -8 $(TOP_REPORTS)/final/routed_timing.rpt
	cat $(TOP_REPORTS)/final/clock.rpt

# Bank clock offsets over their targets are printed here and judged by the flat timing
# check across both levels. A clock report that did not finish stops the hand-off.
top-final: $(TOP_FINAL)/dingo_l1d.gds

# FLOORPLAN AND SCAN TARGETS
top-floorplan-check: $(TOP_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --level dingo_l1d --def $< --config flow/dingo_l1d/config.mk \
	  --pin-order flow/dingo_l1d/pin_order.txt --lef $(TOP_BANK_LEF) --pending signoff/pending

top-clean:
	rm -rf $(TOP_BUILD)

# PICTURE
# The routed top with signal wiring and the bank outlines, for the README.
top-picture: $(TOP_FINAL)/dingo_l1d.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_LEFS="$(TOP_BANK_LEF)" \
	PICTURE_DEF=$(TOP_FINAL)/dingo_l1d.def PICTURE_HIDE="Nets/Power Nets/Ground" PICTURE_RESOLUTION=1.0 \
	PICTURE_PNG=doc/images/dingo_l1d_routed.png openroad -exit -no_init flow/scripts/layout_picture.tcl \
	  > $(TOP_LOGS)/6_5_picture.log 2>&1 || { tail -5 $(TOP_LOGS)/6_5_picture.log; exit 1; }

# ECO ON THE ROUTED TOP
# The routed top is changed in place and routed again only where it changed, as the
# flow variant eco; its final stage and GDS then follow as in the base flow.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/dingo_l1d/eco
TOP_ECO_REPORTS := $(TOP_BUILD)/reports/asap7/dingo_l1d/eco
TOP_ECO_LOGS := $(TOP_BUILD)/logs/asap7/dingo_l1d/eco
# The routed top after its ECO is the one that the checks and the hand-off read.
TOP_HANDOFF := $(TOP_ECO_RESULTS)
TOP_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6,$(cell)_ASAP7_75t_$(vt)))

# The ECO judges slew on the sign-off command's parasitics of the routed top, since the
# router's own extraction reads the long spans about 15% fast (record dingo_l1d-14).
TOP_PRE_ECO := $(TOP_BUILD)/final_pre_eco
TOP_PRE_ECO_SPEF := $(TOP_BUILD)/signoff_pre_eco/parasitics/SS.spef

$(TOP_PRE_ECO_SPEF): $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(TOP_PRE_ECO) $(TOP_ECO_LOGS)
	cp $(TOP_RESULTS)/6_final.def $(TOP_PRE_ECO)/dingo_l1d.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_PRE_ECO)/dingo_l1d.gds
	$(SIGNOFF) run signoff/dingo_l1d.toml --only parasitics -j $(TOP_THREADS) -D final=$(TOP_PRE_ECO) \
	  --out $(TOP_BUILD)/signoff_pre_eco > $(TOP_ECO_LOGS)/6_0_parasitics.log 2>&1 \
	  || { tail -5 $(TOP_ECO_LOGS)/6_0_parasitics.log; exit 1; }
	test -s $@

# Setup is repaired there on the same parasitics, with this much in hand (ps).
TOP_ECO_SETUP_MARGIN := 10

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(TOP_PRE_ECO_SPEF) flow/dingo_l1d/eco.tcl $(ECO_SETUP_TCL)
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS) $(TOP_ECO_LOGS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_LEF=$(TOP_BANK_LEF) BANK_SLOW=$(TOP_BANK_SLOW) ECO_SPEF=$(TOP_PRE_ECO_SPEF) \
	ECO_SETUP_TCL=$(ECO_SETUP_TCL) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 FILL_CELLS="$(TOP_FILL_CELLS)" \
	ECO_SOURCE_DB=$(TOP_RESULTS)/6_1_fill.odb ECO_SDC=constraints/dingo_l1d.func.sdc \
	ECO_RESULTS=$(TOP_ECO_RESULTS) ECO_REPORTS=$(TOP_ECO_REPORTS) \
	$(PNR_RUN) flow/dingo_l1d/eco.tcl > $(TOP_ECO_LOGS)/6_0_eco.log 2>&1 || { tail -5 $(TOP_ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb flow/dingo_l1d/pre_final.tcl
	$(TOP_CLOSURE_FLOW) FLOW_VARIANT=eco do-6_report do-gds

top-eco: $(TOP_ECO_RESULTS)/6_final.gds
	@mkdir -p $(TOP_FINAL)
	$(TOP_LEVEL_VARS) LEVEL_DB=$(TOP_ECO_RESULTS)/6_final.odb LEVEL_REPORTS=$(TOP_ECO_REPORTS)/final \
	LEVEL_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	$(PNR_RUN) flow/dingo_l1d/routed_report.tcl > $(TOP_ECO_LOGS)/6_3_routed_report.log 2>&1 \
	  || { tail -5 $(TOP_ECO_LOGS)/6_3_routed_report.log; exit 1; }
	rm -f $(TOP_ECO_REPORTS)/final/clock.rpt
	$(TOP_LEVEL_VARS) LEVEL_DB=$(TOP_ECO_RESULTS)/6_final.odb LEVEL_REPORTS=$(TOP_ECO_REPORTS)/final \
	LEVEL_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	$(PNR_RUN) flow/dingo_l1d/clock_report.tcl > $(TOP_ECO_LOGS)/6_4_clock_report.log 2>&1 \
	  || { grep -q '^tree buffers' $(TOP_ECO_REPORTS)/final/clock.rpt && grep '^FAIL' $(TOP_ECO_LOGS)/6_4_clock_report.log; } \
	  || { tail -5 $(TOP_ECO_LOGS)/6_4_clock_report.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_FINAL)/dingo_l1d.def
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_FINAL)/dingo_l1d.gds
	head -8 $(TOP_ECO_REPORTS)/final/routed_timing.rpt
