# Included by the root Makefile after flow/top.mk, ahead of the checks that read the
# routed top. Release 1.0's flow above rebuilds its databases unchanged, and this ECO of
# release 1.1 works on the routed top after its own 1.0 ECO.

# BUDGET ECO OF THE TOP
# The top's side of every bank port group is held to the budget in force in every
# placement (*Partition budget*, section Top's side at the bank pins). The layout reads
# the budget at the bank pins through budget views of the bank, and the ECO repairs the
# paths to and from those pins in two steps: repeater chains that run far off their line
# first, then sizing and buffering on the sign-off parasitics of that layout.
TOP_BUDGET_RESULTS := $(TOP_BUILD)/results/asap7/dingo_l1d/budget
TOP_BUDGET_REPORTS := $(TOP_BUILD)/reports/asap7/dingo_l1d/budget
TOP_BUDGET_LOGS := $(TOP_BUILD)/logs/asap7/dingo_l1d/budget
TOP_BUDGET_VIEWS := $(TOP_BUILD)/budget_views
TOP_BUDGET_FINAL := $(TOP_BUILD)/final_budget

.PHONY: top-budget-views top-budget-repair top-budget top-budget-picture
$(TOP_BUDGET_RESULTS)/% $(TOP_BUDGET_FINAL)/%: FLOW_THREADS = $(TOP_THREADS)

# BUDGET VIEWS
# The bank's routed views with the budget in place of its own arcs: the slow view holds
# the late budget and the fast view the early one. The repair aims this far inside the
# budget (ps), for the wires that it routes anew.
TOP_BUDGET_LATE_MARGIN := 5
TOP_BUDGET_EARLY_MARGIN := 3
TOP_BUDGET_INPUTS := constraints/l1d_bank.common.tcl $(BANK_REPORTS)/final/clock.rpt flow/scripts/budget_views.py

$(TOP_BUDGET_VIEWS)/l1d_bank_budget_ss.lib: $(TOP_BANK_SLOW) $(TOP_BUDGET_INPUTS)
	@mkdir -p $(dir $@)
	$(PYTHON) flow/scripts/budget_views.py --view $< --budget constraints/l1d_bank.common.tcl \
	  --clock-report $(BANK_REPORTS)/final/clock.rpt --corner ss --late-margin $(TOP_BUDGET_LATE_MARGIN) --out $@

$(TOP_BUDGET_VIEWS)/l1d_bank_budget_ff.lib: $(TOP_BANK_FAST) $(TOP_BUDGET_INPUTS)
	@mkdir -p $(dir $@)
	$(PYTHON) flow/scripts/budget_views.py --view $< --budget constraints/l1d_bank.common.tcl \
	  --clock-report $(BANK_REPORTS)/final/clock.rpt --corner ff --early-margin $(TOP_BUDGET_EARLY_MARGIN) --out $@

TOP_BUDGET_LIBS := $(TOP_BUDGET_VIEWS)/l1d_bank_budget_ss.lib $(TOP_BUDGET_VIEWS)/l1d_bank_budget_ff.lib

top-budget-views: $(TOP_BUDGET_LIBS)

# Release 1.0's routed top after its ECO, kept apart from the final folder that both
# of its own stages write. It is the start of the [frozen] checks.
TOP_RELEASE := $(TOP_BUILD)/final_release

$(TOP_RELEASE)/dingo_l1d.gds: $(TOP_ECO_RESULTS)/6_final.gds
	@mkdir -p $(TOP_RELEASE)
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_RELEASE)/dingo_l1d.def
	cp $< $@

# PARASITICS
# Every step reads the parasitics of the layout that it starts from, extracted as the
# sign-off command extracts them: from the DEF, with the kit's extraction rules and the
# kit's via resistance in ohms. The router's own extraction read the north spans up to
# 35 ps away from sign-off's, so OpenROAD extracts here (record dingo_l1d-20). ASAP7 has
# one set of rules, so the file serves both corners.
TOP_BUDGET_VIA_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
EXTRACT_RUN = openroad -no_splash -no_init -threads $(TOP_THREADS) -exit

# $(call budget_extract,DEF,SPEF)
define budget_extract
	@mkdir -p $(TOP_BUDGET_RESULTS) $(TOP_BUDGET_LOGS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_LEF=$(TOP_BANK_LEF) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2).tmp \
	EXTRACT_VIA_OHMS="$(TOP_BUDGET_VIA_OHMS)" $(EXTRACT_RUN) flow/dingo_l1d/budget_extract.tcl \
	  > $(TOP_BUDGET_LOGS)/$(notdir $(2)).log 2>&1 || { tail -5 $(TOP_BUDGET_LOGS)/$(notdir $(2)).log; exit 1; }
	mv $(2).tmp $(2)
endef

# The ECO's own settings. The cells of the routed top that the flow does not use stay
# barred, but for the delay cells, which the hold repair takes.
TOP_BUDGET_VARS = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_LEF=$(TOP_BANK_LEF) BANK_SLOW=$(TOP_BANK_SLOW) \
  BANK_BUDGET_SLOW=$(TOP_BUDGET_VIEWS)/l1d_bank_budget_ss.lib BANK_BUDGET_FAST=$(TOP_BUDGET_VIEWS)/l1d_bank_budget_ff.lib \
  ECO_SDC=constraints/dingo_l1d.func.sdc DONT_USE_CELLS="$(TOP_DONT_USE)" ECO_REPORTS=$(TOP_BUDGET_REPORTS) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 FILL_CELLS="$(TOP_FILL_CELLS)"

# A chain counts as a detour when it is this much longer than the straight line (um).
TOP_BUDGET_DETOUR := 100
TOP_BUDGET_SETUP_MARGIN := -1
TOP_BUDGET_HOLD_MARGIN := -1

# STEPS
# Each step changes the database, routes what it changed and writes a DEF for the next
# step's parasitics: $(call budget_step,STEP,KIND,SOURCE DB,SOURCE SPEF)
define budget_step
	@mkdir -p $(TOP_BUDGET_RESULTS) $(TOP_BUDGET_REPORTS) $(TOP_BUDGET_LOGS)
	$(TOP_BUDGET_VARS) ECO_STEP=$(2) ECO_SOURCE_DB=$(3) ECO_SPEF=$(4) ECO_DETOUR_UM=$(TOP_BUDGET_DETOUR) \
	ECO_SETUP_MARGIN=$(TOP_BUDGET_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_BUDGET_HOLD_MARGIN) \
	ECO_OUT_DB=$(TOP_BUDGET_RESULTS)/6_0_$(1).odb ECO_CHANGED=$(TOP_BUDGET_REPORTS)/$(1)_changed.txt ECO_LABEL=$(1) \
	$(PNR_RUN) flow/dingo_l1d/budget_repair.tcl > $(TOP_BUDGET_LOGS)/6_0_$(1).log 2>&1 \
	  || { tail -5 $(TOP_BUDGET_LOGS)/6_0_$(1).log; exit 1; }
	grep -h "FLW-0190" $(TOP_BUDGET_LOGS)/6_0_$(1).log
	$(TOP_BUDGET_VARS) ECO_IN_DB=$(TOP_BUDGET_RESULTS)/6_0_$(1).odb ECO_CHANGED=$(TOP_BUDGET_REPORTS)/$(1)_changed.txt \
	ECO_DRC=$(TOP_BUDGET_REPORTS)/$(1)_drc.rpt ECO_OUT_DB=$(TOP_BUDGET_RESULTS)/6_1_$(1).odb.tmp \
	ECO_OUT_DEF=$(TOP_BUDGET_RESULTS)/6_1_$(1).def \
	$(PNR_RUN) flow/dingo_l1d/budget_route.tcl > $(TOP_BUDGET_LOGS)/6_1_$(1).log 2>&1 \
	  || { tail -5 $(TOP_BUDGET_LOGS)/6_1_$(1).log; exit 1; }
	grep -h "FLW-0191\|Number of violations" $(TOP_BUDGET_LOGS)/6_1_$(1).log | tail -2
	mv $(TOP_BUDGET_RESULTS)/6_1_$(1).odb.tmp $(TOP_BUDGET_RESULTS)/6_1_$(1).odb
endef

TOP_BUDGET_SCRIPTS := $(TOP_BUDGET_LIBS) flow/dingo_l1d/budget_repair.tcl flow/dingo_l1d/budget_route.tcl

$(TOP_BUDGET_RESULTS)/release.spef: $(TOP_RELEASE)/dingo_l1d.gds flow/dingo_l1d/budget_extract.tcl
	$(call budget_extract,$(TOP_RELEASE)/dingo_l1d.def,$@)

# Step 1 puts detoured chains back on their line, on release 1.0's parasitics.
$(TOP_BUDGET_RESULTS)/6_1_detours.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_BUDGET_RESULTS)/release.spef $(TOP_BUDGET_SCRIPTS)
	$(call budget_step,detours,detours,$(TOP_ECO_RESULTS)/6_1_fill.odb,$(TOP_BUDGET_RESULTS)/release.spef)

# The later steps size and buffer. A repair's new wires move the slack by up to 50 ps
# from what it expected (record dingo_l1d-20), so each round repairs on the parasitics
# of the one before.
TOP_BUDGET_ROUNDS := 1 2 3 4
budget_previous = $(if $(filter 1,$(1)),detours,repair$(shell echo $$(($(1) - 1))))

define budget_round
$$(TOP_BUDGET_RESULTS)/$(call budget_previous,$(1)).spef: $$(TOP_BUDGET_RESULTS)/6_1_$(call budget_previous,$(1)).odb \
  flow/dingo_l1d/budget_extract.tcl
	$$(call budget_extract,$$(TOP_BUDGET_RESULTS)/6_1_$(call budget_previous,$(1)).def,$$@)

$$(TOP_BUDGET_RESULTS)/6_1_repair$(1).odb: $$(TOP_BUDGET_RESULTS)/6_1_$(call budget_previous,$(1)).odb \
  $$(TOP_BUDGET_RESULTS)/$(call budget_previous,$(1)).spef $$(TOP_BUDGET_SCRIPTS)
	$$(call budget_step,repair$(1),repair,$$(TOP_BUDGET_RESULTS)/6_1_$(call budget_previous,$(1)).odb,$$(TOP_BUDGET_RESULTS)/$(call budget_previous,$(1)).spef)
endef
$(foreach round,$(TOP_BUDGET_ROUNDS),$(eval $(call budget_round,$(round))))

TOP_BUDGET_LAST := repair$(lastword $(TOP_BUDGET_ROUNDS))

$(TOP_BUDGET_RESULTS)/6_1_fill.odb: $(TOP_BUDGET_RESULTS)/6_1_$(TOP_BUDGET_LAST).odb
	cp $< $@
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_BUDGET_RESULTS)/6_1_fill.sdc

top-budget-repair: $(TOP_BUDGET_RESULTS)/6_1_fill.odb

# FINAL STAGE AND GDS
$(TOP_BUDGET_RESULTS)/6_final.gds: $(TOP_BUDGET_RESULTS)/6_1_fill.odb flow/dingo_l1d/pre_final.tcl
	$(TOP_CLOSURE_FLOW) FLOW_VARIANT=budget do-6_report do-gds

$(TOP_BUDGET_FINAL)/dingo_l1d.gds: $(TOP_BUDGET_RESULTS)/6_final.gds
	@mkdir -p $(TOP_BUDGET_FINAL)
	$(TOP_LEVEL_VARS) LEVEL_DB=$(TOP_BUDGET_RESULTS)/6_final.odb LEVEL_REPORTS=$(TOP_BUDGET_REPORTS)/final \
	LEVEL_SPEF=$(TOP_BUDGET_RESULTS)/6_final.spef \
	$(PNR_RUN) flow/dingo_l1d/routed_report.tcl > $(TOP_BUDGET_LOGS)/6_3_routed_report.log 2>&1 \
	  || { tail -5 $(TOP_BUDGET_LOGS)/6_3_routed_report.log; exit 1; }
	cp $(TOP_BUDGET_RESULTS)/6_final.def $(TOP_BUDGET_FINAL)/dingo_l1d.def
	cp $< $@
	head -8 $(TOP_BUDGET_REPORTS)/final/routed_timing.rpt

top-budget: $(TOP_BUDGET_FINAL)/dingo_l1d.gds

# CHECKS AND HAND-OFF
# Sign-off of the top with the ECO has its own configuration and folder, and every
# check that reads the routed top reads this one.
TOP_HANDOFF := $(TOP_BUDGET_RESULTS)
TOP_SIGNOFF_CONFIG := signoff/dingo_l1d_eco.toml
FLAT_TOP_SPEF := build/signoff/dingo_l1d_eco/parasitics/%.spef
HANDOFF_TOP_SPEF := $(FLAT_TOP_SPEF)
IR_TOP_REPORT := build/signoff/dingo_l1d_eco/report.json

# PICTURE
# The routed top with the ECO, for the README.
top-budget-picture: $(TOP_BUDGET_FINAL)/dingo_l1d.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_LEFS="$(TOP_BANK_LEF)" \
	PICTURE_DEF=$(TOP_BUDGET_FINAL)/dingo_l1d.def PICTURE_HIDE="Nets/Power Nets/Ground" PICTURE_RESOLUTION=1.0 \
	PICTURE_PNG=doc/images/dingo_l1d_routed.png openroad -exit -no_init flow/scripts/layout_picture.tcl \
	  > $(TOP_BUDGET_LOGS)/6_5_picture.log 2>&1 || { tail -5 $(TOP_BUDGET_LOGS)/6_5_picture.log; exit 1; }
