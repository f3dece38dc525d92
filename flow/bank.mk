# Included by the root Makefile, which includes tools/flow.mk first.

BANK_BUILD := build/l1d_bank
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

BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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

.PHONY: bank-synth bank-equiv bank-floorplan bank-place bank-place-check bank-abstract bank-clean FORCE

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
	$(call bank_stamp,$@,$< flow/l1d_bank/config.mk flow/scripts/scan_stitch.tcl,)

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

# ABSTRACT
# The views come from the latest layout stage that exists: the routed design, the
# clock tree, or else the placement (ideal clock).
BANK_VIEWS := $(BANK_BUILD)/abstract
BANK_VIEW_DB = $(firstword $(wildcard $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/4_cts.odb) $(BANK_RESULTS)/3_place.odb)
BANK_VIEW_TREE = $(if $(filter %3_place.odb,$(BANK_VIEW_DB)),0,1)

$(BANK_STAMPS)/abstract.hash: $(BANK_RESULTS)/3_place.def FORCE
	$(call bank_stamp,$@,$(BANK_VIEW_DB) $(BANK_SDC_FILES) flow/scripts/write_views.tcl,)

$(BANK_VIEWS)/l1d_bank.lef: $(BANK_STAMPS)/abstract.hash
	@mkdir -p $(BANK_VIEWS)
	for corner in slow fast; do \
	  DESIGN_NAME=l1d_bank PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner \
	  VIEW_DB=$(BANK_VIEW_DB) VIEW_TREE_BUILT=$(BANK_VIEW_TREE) VIEW_SDC=constraints/l1d_bank.flow.sdc \
	  VIEW_DIR=$(BANK_VIEWS) $(PNR_RUN) flow/scripts/write_views.tcl > $(BANK_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(BANK_LOGS)/views_$$corner.log; exit 1; }; \
	done
	echo "$(notdir $(BANK_VIEW_DB))" > $(BANK_VIEWS)/source.txt

bank-abstract: $(BANK_VIEWS)/l1d_bank.lef

bank-clean:
	rm -rf $(BANK_BUILD)
