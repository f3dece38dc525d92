# Included by the root Makefile after flow/top.mk and scripts/flat.mk.

HANDOFF_BUILD ?= build/handoff
HANDOFF_BANK := $(HANDOFF_BUILD)/l1d_bank
HANDOFF_TOP := $(HANDOFF_BUILD)/dingo_l1d
HANDOFF_FLAT := $(HANDOFF_BUILD)/flat
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_THREADS ?= 1

# The pin order and the bank budget are committed beside their generators, and sign-off
# compares them with the files built here ([[rebuilt]]).
HANDOFF_COMMITTED := handoff

# The levels of the release: the bank's views, final folder and routed database, and
# the bank views that the top's views read.
HANDOFF_BANK_VIEW_DIR ?= $(BANK_VIEWS)
HANDOFF_BANK_FINAL ?= $(BANK_FINAL)
HANDOFF_BANK_RESULTS ?= $(BANK_RESULTS)
HANDOFF_TOP_BANK_LEF ?= $(TOP_BANK_LEF)
HANDOFF_TOP_BANK_SLOW ?= $(TOP_BANK_SLOW)
HANDOFF_TOP_BANK_FAST ?= $(TOP_BANK_FAST)

.PHONY: handoff handoff-bank handoff-top handoff-flat handoff-compare handoff-update

$(HANDOFF_BUILD)/%: private FLOW_THREADS = $(HANDOFF_THREADS)

# BANK VIEWS
# The bank's own ABSTRACT rule writes its LEF and each corner's Liberty in a session of
# its own. The hand-off takes them only from the routed bank.
HANDOFF_BANK_VIEWS := $(addprefix $(HANDOFF_BANK)/,l1d_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),l1d_bank_$(corner).lib))

$(HANDOFF_BANK_VIEWS): $(HANDOFF_BANK)/%: $(HANDOFF_BANK_VIEW_DIR)/l1d_bank.lef $(HANDOFF_BANK_FINAL)/l1d_bank.gds
	@mkdir -p $(dir $@)
	@grep -qx 6_final.odb $(HANDOFF_BANK_VIEW_DIR)/source.txt \
	  || { echo "the bank's views come from $$(cat $(HANDOFF_BANK_VIEW_DIR)/source.txt), not from its routed database"; exit 1; }
	cp $(HANDOFF_BANK_VIEW_DIR)/$* $@

# BANK BUDGET
# The delays live in constraints/l1d_bank.common.tcl. For each mode the timer reads the
# mode's constraints on the bank's routed netlist and writes them out. The budget keeps
# the clock, its uncertainty, the scan enable's value, the drivers and loads, and the port
# delays of the mode: every port but the scan group in func, the scan group alone in
# shift. Its header gives the mean clock arrival at the registers from the routed clock
# report, as the rule in the integration notes needs it.
HANDOFF_BUDGET_SOURCE := constraints/l1d_bank.common.tcl
HANDOFF_BUDGET_MODES := func shift
HANDOFF_BANK_BUDGETS := $(foreach mode,$(HANDOFF_BUDGET_MODES),$(HANDOFF_BANK)/l1d_bank.$(mode).budget.sdc)
HANDOFF_BANK_CLOCK_REPORT ?= $(subst /results/,/reports/,$(HANDOFF_BANK_RESULTS))/final/clock.rpt

$(HANDOFF_BANK_BUDGETS): $(HANDOFF_BANK)/l1d_bank.%.budget.sdc: $(HANDOFF_BANK_VIEW_DIR)/l1d_bank.lef \
  $(HANDOFF_BANK_FINAL)/l1d_bank.gds constraints/l1d_bank.%.sdc $(HANDOFF_BUDGET_SOURCE) flow/scripts/write_bank_budget.tcl \
  scripts/bank_budget.py
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BUDGET_SRAM_LIBS="$(FLAT_SRAM_LIBS)" BUDGET_NETLIST=$(HANDOFF_BANK_RESULTS)/6_final.v \
	BUDGET_SDC=constraints/l1d_bank.$*.sdc BUDGET_OUT=$(HANDOFF_WORK)/l1d_bank.$*.sdc \
	$(PNR_RUN) flow/scripts/write_bank_budget.tcl > $(HANDOFF_WORK)/bank_budget_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/bank_budget_$*.log; exit 1; }
	$(PYTHON) scripts/bank_budget.py --sdc $(HANDOFF_WORK)/l1d_bank.$*.sdc --lef $(HANDOFF_BANK_VIEW_DIR)/l1d_bank.lef \
	  --source $(HANDOFF_BUDGET_SOURCE) --mode $* --clock-report $(HANDOFF_BANK_CLOCK_REPORT) --out $@

# BANK NETLIST AND PARASITICS
# The routed netlist that the top's netlist binds, and the sign-off command's extraction
# of the bank at each corner, which the flat timing reads once per instance.
$(HANDOFF_BANK)/l1d_bank.v: $(HANDOFF_BANK_FINAL)/l1d_bank.gds
	@mkdir -p $(dir $@)
	cp $(HANDOFF_BANK_RESULTS)/6_final.v $@

$(HANDOFF_BANK)/l1d_bank_%.spef: $(FLAT_BANK_SPEF) $(HANDOFF_BANK_FINAL)/l1d_bank.gds
	@mkdir -p $(dir $@)
	@test $< -nt $(HANDOFF_BANK_RESULTS)/6_final.odb || { echo "$< is older than $(HANDOFF_BANK_RESULTS)/6_final.odb"; exit 1; }
	cp $< $@

handoff-bank: $(HANDOFF_BANK_VIEWS) $(HANDOFF_BANK_BUDGETS) $(HANDOFF_BANK)/l1d_bank.v \
  $(HANDOFF_BANK)/l1d_bank_SS.spef $(HANDOFF_BANK)/l1d_bank_FF.spef

# TOP SOURCES
# The routed top after its ECO, and the sign-off command's extraction of it at each
# corner, which is what its sign-off and the flat timing read.
HANDOFF_TOP_DONE := $(TOP_HANDOFF)/6_final.gds
HANDOFF_TOP_SPEF ?= $(FLAT_SIGNOFF)/dingo_l1d/parasitics/%.spef
HANDOFF_SPEF_SS = $(subst %,SS,$(HANDOFF_TOP_SPEF))
HANDOFF_SPEF_FF = $(subst %,FF,$(HANDOFF_TOP_SPEF))
HANDOFF_TOP_INPUTS := $(HANDOFF_TOP_DONE) $(HANDOFF_TOP_BANK_LEF) $(HANDOFF_TOP_BANK_SLOW) $(HANDOFF_TOP_BANK_FAST) \
  $(HANDOFF_WORK)/top_spef.checked flow/scripts/write_top_views.tcl

# A top routed again keeps its net names, so an older extraction would still annotate
# every net. The extraction must therefore be newer than the routed database.
$(HANDOFF_WORK)/top_spef.checked: $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF) $(HANDOFF_TOP_DONE)
	@mkdir -p $(dir $@)
	@for spef in $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF); do \
	  test $$spef -nt $(TOP_HANDOFF)/6_final.odb || { echo "$$spef is older than $(TOP_HANDOFF)/6_final.odb"; exit 1; }; \
	done
	touch $@

HANDOFF_TOP_VARS = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_LEF=$(HANDOFF_TOP_BANK_LEF) BANK_SLOW=$(HANDOFF_TOP_BANK_SLOW) \
  BANK_FAST=$(HANDOFF_TOP_BANK_FAST) VIEW_DB=$(TOP_HANDOFF)/6_final.odb VIEW_SPEF_SS=$(HANDOFF_SPEF_SS) \
  VIEW_SPEF_FF=$(HANDOFF_SPEF_FF)

# CONSTRAINTS BY MODE
# Each mode's constraints are read at both corners and written with the port
# references resolved on this layout, so they no longer source the sign-off command's
# sdc.tcl.
$(HANDOFF_TOP)/dingo_l1d.%.sdc: constraints/dingo_l1d.%.sdc $(TOP_SDC_FILES) $(HANDOFF_TOP_INPUTS)
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(HANDOFF_TOP_VARS) VIEW_CORNERS="ss ff" VIEW_SDC=$< VIEW_SDC_OUT=$@ \
	$(PNR_RUN) flow/scripts/write_top_views.tcl > $(HANDOFF_WORK)/top_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/top_$*_sdc.log; exit 1; }

# TIMING VIEWS, ABSTRACT AND NETLISTS
# One corner a session, from the functional constraints without the clock ports'
# driving cell. The slow session also writes the abstract and both netlists.
HANDOFF_TOP_LAYOUT := $(addprefix $(HANDOFF_TOP)/,dingo_l1d.lef dingo_l1d.v dingo_l1d_physical.v)

$(HANDOFF_TOP)/dingo_l1d_slow.lib $(HANDOFF_TOP_LAYOUT) &: $(HANDOFF_TOP)/dingo_l1d.func.sdc $(HANDOFF_TOP_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_TOP_VARS) VIEW_CORNERS=ss VIEW_SDC=$< VIEW_MODEL_SDC=$(HANDOFF_WORK)/dingo_l1d_slow.sdc \
	VIEW_LIBERTY=$(HANDOFF_TOP)/dingo_l1d_slow.lib \
	VIEW_LEF=$(HANDOFF_TOP)/dingo_l1d.lef VIEW_NETLIST=$(HANDOFF_TOP)/dingo_l1d.v \
	VIEW_PHYSICAL_NETLIST=$(HANDOFF_TOP)/dingo_l1d_physical.v \
	$(PNR_RUN) flow/scripts/write_top_views.tcl > $(HANDOFF_WORK)/top_slow.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/top_slow.log; exit 1; }

$(HANDOFF_TOP)/dingo_l1d_fast.lib: $(HANDOFF_TOP)/dingo_l1d.func.sdc $(HANDOFF_TOP_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_TOP_VARS) VIEW_CORNERS=ff VIEW_SDC=$< VIEW_MODEL_SDC=$(HANDOFF_WORK)/dingo_l1d_fast.sdc VIEW_LIBERTY=$@ \
	$(PNR_RUN) flow/scripts/write_top_views.tcl > $(HANDOFF_WORK)/top_fast.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/top_fast.log; exit 1; }

# GDS AND PARASITICS
$(HANDOFF_TOP)/dingo_l1d.gds: $(HANDOFF_TOP_DONE)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/dingo_l1d_%.spef: $(HANDOFF_TOP_SPEF) $(HANDOFF_WORK)/top_spef.checked
	@mkdir -p $(dir $@)
	cp $< $@

# SOUTH PIN ORDER
# The generator fails when the routed order differs from the interface specification.
$(HANDOFF_TOP)/dingo_l1d.south_pins.txt: $(HANDOFF_TOP_DONE) scripts/south_pins.py scripts/pin_order.py doc/interface.rst
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/south_pins.py --def $(TOP_HANDOFF)/6_final.def --out $@

HANDOFF_TOP_VIEWS := $(HANDOFF_TOP_LAYOUT) $(addprefix $(HANDOFF_TOP)/,dingo_l1d.gds dingo_l1d_slow.lib dingo_l1d_fast.lib \
  dingo_l1d_SS.spef dingo_l1d_FF.spef dingo_l1d.func.sdc dingo_l1d.shift.sdc dingo_l1d.south_pins.txt)

handoff-top: $(HANDOFF_TOP_VIEWS)

# FLAT TIMING
# The reports of both modes at both corners, from the flat timing rules as they stand.
HANDOFF_FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,flat_$(mode)_$(corner)))

handoff-flat: flat-timing
	@mkdir -p $(HANDOFF_FLAT)
	$(foreach report,$(HANDOFF_FLAT_REPORTS),cp $(FLAT_DIR)/$(report).rpt $(FLAT_DIR)/$(report).paths $(HANDOFF_FLAT)/ &&) true

# COMMITTED FILES
# The committed pin order and budgets must equal the built ones. After a change to the
# routed top or to the bank's budget, run handoff-update and commit the result.
HANDOFF_COMMITTED_FILES := $(HANDOFF_TOP)/dingo_l1d.south_pins.txt $(HANDOFF_BANK_BUDGETS)

handoff-compare: $(HANDOFF_COMMITTED_FILES)
	@for built in $^; do \
	  cmp $$built $(HANDOFF_COMMITTED)/$$(basename $$built) || { echo "run make handoff-update"; exit 1; }; \
	done

handoff: handoff-bank handoff-top handoff-flat handoff-compare
	@cd $(HANDOFF_BUILD) && ls -l l1d_bank dingo_l1d flat

handoff-update: $(HANDOFF_COMMITTED_FILES)
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $^ $(HANDOFF_COMMITTED)/
