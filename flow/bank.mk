# Included by the root Makefile, which includes tools/flow.mk first.

BANK_BUILD ?= build/l1d_bank
BANK_STAMPS := $(BANK_BUILD)/stamps
BANK_RESULTS := $(BANK_BUILD)/results/asap7/l1d_bank/base
BANK_REPORTS := $(BANK_BUILD)/reports/asap7/l1d_bank/base
BANK_LOGS := $(BANK_BUILD)/logs/asap7/l1d_bank/base

BANK_UNITS := l1d_ecc_encode l1d_ecc_check l1d_ecc_correct l1d_bank_in l1d_tag_array l1d_version_store l1d_way_select \
              l1d_data_array l1d_replace l1d_bank_ctl l1d_bank_out l1d_bank
BANK_RTL_FILES ?= rtl/l1d_pkg.sv rtl/l1d_clock_gate.sv rtl/l1d_data_ram.sv rtl/l1d_tag_ram.sv \
                  $(wildcard $(addprefix rtl/,$(addsuffix .sv,$(BANK_UNITS))))
BANK_SDC_FILES := constraints/l1d_bank.flow.sdc constraints/l1d_bank.common.tcl
BANK_CELL_ESTIMATE := 20000

# Flops without a scan twin and cells that congest the pins stay out of the layout.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# The layout flow's goals run one after another, also under make -j.
BANK_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/l1d_bank/config.mk) WORK_HOME=$(abspath $(BANK_BUILD)) \
  BANK_RTL_FILES="$(abspath $(BANK_RTL_FILES))" DONT_USE_CELLS="$(BANK_DONT_USE)" \
  $(FLOW_TOOL_VARS)

# A stage runs again when the content of its inputs changes. Each stamp holds a hash
# of the inputs and is rewritten only when that hash changes.
define bank_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: bank-synth bank-equiv bank-equiv-placed bank-equiv-placed-broken bank-floorplan bank-place bank-place-check \
  bank-cts bank-grt bank-route bank-final bank-abstract bank-clean FORCE

# SYNTHESIS
$(BANK_STAMPS)/synth.hash: FORCE
	$(call bank_stamp,$@,$(BANK_RTL_FILES) $(BANK_SDC_FILES) $(TOOLS_DIR)/synth.tcl,$(FLOW_THREADS))

$(BANK_RESULTS)/1_2_yosys.v: $(BANK_STAMPS)/synth.hash
	@mkdir -p $(BANK_RESULTS) $(BANK_REPORTS)/synth $(BANK_LOGS)
	DESIGN_NAME=l1d_bank SYNTH_RTL_FILES="$(BANK_RTL_FILES)" SYNTH_SDC=constraints/l1d_bank.flow.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS_DIR=$(BANK_REPORTS)/synth SYNTH_STAGES_DIR=$(BANK_BUILD)/synth_stages \
	$(SYNTH_RUN) > $(BANK_LOGS)/1_1_synth.log 2>&1 || { tail -20 $(BANK_LOGS)/1_1_synth.log; exit 1; }
	echo "source $(abspath constraints/l1d_bank.flow.sdc)" > $(BANK_RESULTS)/1_2_yosys.sdc
	python3 flow/scripts/cell_report.py $@ --estimate $(BANK_CELL_ESTIMATE) | tee $(BANK_REPORTS)/synth/cells.txt

bank-synth: $(BANK_RESULTS)/1_2_yosys.v

# EQUIVALENCE
# The synthesized netlist against the RTL, with the scan enable held low.
$(BANK_BUILD)/equiv/passed: $(BANK_RESULTS)/1_2_yosys.v
	@rm -f $@
	$(EQUIV_RUN) l1d_bank $< $(BANK_BUILD)/synth_stages $(BANK_BUILD)/equiv $(BANK_RTL_FILES) \
	  > $(BANK_LOGS)/1_3_equiv.log 2>&1 || { tail -5 $(BANK_LOGS)/1_3_equiv.log; exit 1; }
	grep -h "Verdict" $(BANK_LOGS)/1_3_equiv.log | tee $@

bank-equiv: $(BANK_BUILD)/equiv/passed

# The netlist of the placed database against the RTL. The scan swap, the stitch and the
# placement repair change the netlist after synthesis. The stitch drives the scan outputs
# from the chains' last flops where the RTL ties them low, so they come off both sides.
BANK_SCAN_OUTPUTS := scan_out
BANK_PLACED_NETLIST := $(BANK_BUILD)/placed_netlist/l1d_bank.v
BANK_PLACED_EQUIV = EQUIV_REMOVE_PORTS="$(BANK_SCAN_OUTPUTS)" EQUIV_SOURCES=$(BANK_RESULTS)/1_2_yosys.sources $(EQUIV_RUN)

$(BANK_PLACED_NETLIST): $(BANK_RESULTS)/3_place.odb $(STAGE_NETLIST_TCL)
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@.tmp NETLIST_REMOVE_PORTS="$(BANK_SCAN_OUTPUTS)" $(PNR_RUN) $(STAGE_NETLIST_TCL) \
	  > $(BANK_LOGS)/3_8_place_netlist.log 2>&1 || { tail -5 $(BANK_LOGS)/3_8_place_netlist.log; exit 1; }
	mv $@.tmp $@

$(BANK_BUILD)/equiv_placed/passed: $(BANK_PLACED_NETLIST)
	@rm -f $@
	$(BANK_PLACED_EQUIV) l1d_bank $< $(BANK_BUILD)/synth_stages $(BANK_BUILD)/equiv_placed $(BANK_RTL_FILES) \
	  > $(BANK_LOGS)/3_9_equiv_placed.log 2>&1 || { tail -5 $(BANK_LOGS)/3_9_equiv_placed.log; exit 1; }
	grep -h "Verdict" $(BANK_LOGS)/3_9_equiv_placed.log | tee $@

bank-equiv-placed: $(BANK_BUILD)/equiv_placed/passed

# A copy of the placed netlist with its first AND2x2 made an OR2x2 must fail the proof
# with a difference (exit 1), not with an error or no answer.
BANK_PLACED_BROKEN := $(BANK_BUILD)/placed_netlist/l1d_bank_broken.v

bank-equiv-placed-broken: $(BANK_PLACED_NETLIST)
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(BANK_PLACED_BROKEN)
	! cmp -s $< $(BANK_PLACED_BROKEN)
	$(BANK_PLACED_EQUIV) l1d_bank $(BANK_PLACED_BROKEN) $(BANK_BUILD)/synth_stages $(BANK_BUILD)/equiv_placed_broken \
	  $(BANK_RTL_FILES) > $(BANK_LOGS)/3_9_equiv_placed_broken.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(BANK_LOGS)/3_9_equiv_placed_broken.log; test $$status -eq 1

# FLOORPLAN
BANK_FLOORPLAN_INPUTS := flow/l1d_bank/config.mk flow/scripts/bank_pins.tcl flow/scripts/bank_macros.tcl \
  flow/scripts/bank_pdn.tcl flow/scripts/scan_swap.tcl

$(BANK_STAMPS)/floorplan.hash: $(BANK_RESULTS)/1_2_yosys.v FORCE
	$(call bank_stamp,$@,$< $(BANK_SDC_FILES) $(BANK_FLOORPLAN_INPUTS),$(BANK_DONT_USE))

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_STAMPS)/floorplan.hash
	$(BANK_FLOW) do-1_synth do-floorplan

bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb

# PLACEMENT
$(BANK_STAMPS)/place.hash: $(BANK_RESULTS)/2_floorplan.odb FORCE
	$(call bank_stamp,$@,$< flow/l1d_bank/config.mk flow/scripts/scan_stitch.tcl flow/scripts/bank_port_registers.tcl,)

$(BANK_RESULTS)/3_place.odb: $(BANK_STAMPS)/place.hash
	$(BANK_FLOW) do-place

bank-place: $(BANK_RESULTS)/3_place.odb

# PLACED CHECKS AND DEF
$(BANK_STAMPS)/place_check.hash: $(BANK_RESULTS)/3_place.odb FORCE
	$(call bank_stamp,$@,$< $(BANK_SDC_FILES) flow/scripts/placed_report.tcl,)

$(BANK_RESULTS)/3_place.def: $(BANK_STAMPS)/place_check.hash
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_DB=$(BANK_RESULTS)/3_place.odb \
	LEVEL_SDC=constraints/l1d_bank.flow.sdc LEVEL_REPORTS=$(BANK_REPORTS)/placed LEVEL_DEF=$@.tmp \
	$(PNR_RUN) flow/scripts/placed_report.tcl > $(BANK_LOGS)/3_7_place_check.log 2>&1 \
	  || { grep -E "FAIL|ERROR" $(BANK_LOGS)/3_7_place_check.log; exit 1; }
	mv $@.tmp $@
	head -12 $(BANK_REPORTS)/placed/placed_timing.rpt

bank-place-check: $(BANK_RESULTS)/3_place.def

# CLOCK TREE
BANK_CLOSURE := flow/l1d_bank/closure.mk
BANK_TREE_INPUTS := $(BANK_CLOSURE) flow/l1d_bank/pre_cts.tcl flow/l1d_bank/post_cts.tcl

$(BANK_STAMPS)/cts.hash: $(BANK_RESULTS)/3_place.odb FORCE
	$(call bank_stamp,$@,$< $(BANK_SDC_FILES) $(BANK_TREE_INPUTS),)

$(BANK_RESULTS)/4_cts.odb: $(BANK_STAMPS)/cts.hash
	$(BANK_FLOW) do-cts

$(BANK_REPORTS)/cts/clock.rpt: $(BANK_RESULTS)/4_cts.odb flow/scripts/clock_report.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_DB=$< LEVEL_SDC=constraints/l1d_bank.flow.sdc \
	LEVEL_REPORTS=$(dir $@) $(PNR_RUN) flow/scripts/clock_report.tcl > $(BANK_LOGS)/4_2_clock_report.log 2>&1 \
	  || { tail -5 $(BANK_LOGS)/4_2_clock_report.log; exit 1; }
	cat $@

bank-cts: $(BANK_REPORTS)/cts/clock.rpt

# GLOBAL ROUTE
# Overflow and slack are judged here, before detailed routing.
$(BANK_STAMPS)/grt.hash: $(BANK_RESULTS)/4_cts.odb FORCE
	$(call bank_stamp,$@,$< $(BANK_CLOSURE),)

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_STAMPS)/grt.hash
	$(BANK_FLOW) do-grt
	grep -h -A3 "Final congestion report\|report_tns\|report_wns" $(BANK_LOGS)/5_1_grt.log | tail -20 || true

bank-grt: $(BANK_RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILL
# Hold buffers added at global route get no second limit check in that stage, and one
# of them came to drive four SRAM write data pins across the band with too slow a slew.
# A routed repair on extracted parasitics follows detailed routing.
$(BANK_STAMPS)/route.hash: $(BANK_RESULTS)/5_1_grt.odb FORCE
	$(call bank_stamp,$@,$< $(ROUTED_REPAIR_TCL),)

$(BANK_RESULTS)/5_route.odb: $(BANK_STAMPS)/route.hash
	$(BANK_FLOW) $(ROUTED_REPAIR_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h "Total wire length\|Total number of vias\|violations" $(BANK_LOGS)/5_2_route.log | tail -4

bank-route: $(BANK_RESULTS)/5_route.odb

# FINAL
# The final stage writes the DEF before extraction, as sign-off needs. Sign-off reads
# the synthesized netlist, DEF and GDS under the names below.
BANK_FINAL := $(BANK_BUILD)/final

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/5_route.odb
	$(BANK_FLOW) do-finish do-gds

$(BANK_FINAL)/l1d_bank.gds: $(BANK_RESULTS)/6_final.gds flow/scripts/routed_report.tcl flow/scripts/clock_report.tcl
	@mkdir -p $(BANK_FINAL) $(BANK_BUILD)/synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_BUILD)/synth/l1d_bank.v
	cp $(BANK_RESULTS)/6_final.def $(BANK_FINAL)/l1d_bank.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_DB=$(BANK_RESULTS)/6_final.odb \
	LEVEL_SDC=constraints/l1d_bank.flow.sdc LEVEL_REPORTS=$(BANK_REPORTS)/final \
	LEVEL_SPEF=$(BANK_RESULTS)/6_final.spef \
	$(PNR_RUN) flow/scripts/routed_report.tcl > $(BANK_LOGS)/6_3_routed_report.log 2>&1 \
	  || { tail -5 $(BANK_LOGS)/6_3_routed_report.log; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_DB=$(BANK_RESULTS)/6_final.odb \
	LEVEL_SDC=constraints/l1d_bank.flow.sdc LEVEL_REPORTS=$(BANK_REPORTS)/final \
	LEVEL_SPEF=$(BANK_RESULTS)/6_final.spef \
	$(PNR_RUN) flow/scripts/clock_report.tcl > $(BANK_LOGS)/6_4_clock_report.log 2>&1 \
	  || { tail -5 $(BANK_LOGS)/6_4_clock_report.log; exit 1; }
	cp $< $@
	head -8 $(BANK_REPORTS)/final/routed_timing.rpt
	cat $(BANK_REPORTS)/final/clock.rpt

bank-final: $(BANK_FINAL)/l1d_bank.gds

# ABSTRACT
# The views come from the latest layout stage that exists: the routed design, the
# clock tree, or else the placement (ideal clock).
BANK_VIEWS := $(BANK_BUILD)/abstract
BANK_VIEW_DB = $(firstword $(wildcard $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/4_cts.odb) $(BANK_RESULTS)/3_place.odb)
BANK_VIEW_TREE = $(if $(filter %3_place.odb,$(BANK_VIEW_DB)),0,1)

BANK_VIEW_SPEF = $(if $(filter %6_final.odb,$(BANK_VIEW_DB)),$(BANK_RESULTS)/6_final.spef)

BANK_VIEW_CORNERS := slow fast typical

$(BANK_STAMPS)/abstract.hash: $(BANK_RESULTS)/3_place.def FORCE
	$(call bank_stamp,$@,$(BANK_VIEW_DB) $(BANK_SDC_FILES) flow/scripts/write_views.tcl,$(BANK_VIEW_CORNERS))

$(BANK_VIEWS)/l1d_bank.lef: $(BANK_STAMPS)/abstract.hash
	@mkdir -p $(BANK_VIEWS)
	for corner in $(BANK_VIEW_CORNERS); do \
	  DESIGN_NAME=l1d_bank PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner \
	  VIEW_DB=$(BANK_VIEW_DB) VIEW_TREE_BUILT=$(BANK_VIEW_TREE) VIEW_SDC=constraints/l1d_bank.flow.sdc \
	  VIEW_SPEF=$(BANK_VIEW_SPEF) \
	  VIEW_DIR=$(BANK_VIEWS) $(PNR_RUN) flow/scripts/write_views.tcl > $(BANK_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(BANK_LOGS)/views_$$corner.log; exit 1; }; \
	done
	echo "$(notdir $(BANK_VIEW_DB))" > $(BANK_VIEWS)/source.txt

bank-abstract: $(BANK_VIEWS)/l1d_bank.lef

bank-clean:
	rm -rf $(BANK_BUILD)
