# Included by the root Makefile after flow/eco.mk. Releases 1.2 and 1.3 mend defects of
# the cache. rtl/, the flow and the constraints stay those of release 1.0, and the patches
# in eco/ are applied to a copy. The bank is laid out again from the patched copy, and
# release 1.1's routed top takes an ECO of the store port and the new bank in all eight
# placements.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_BANK_BUILD := $(ECO_BUILD)/l1d_bank
ECO_STAMPS := $(ECO_BUILD)/stamps

# A stage runs again when the content of its inputs changes. The stamps are written
# through a file of the shell's own, since several makes (the bench and mutant steps of
# CI) read the patched copy at once.
define eco_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).$$$$; \
	  if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); fi
endef

.PHONY: eco-src eco-bank-synth eco-bank-equiv eco-bank-place eco-floorplan-check eco-bank-layout eco-bank eco-bank-abstract eco-top eco-top-synth \
  eco-top-equiv

# PATCHED SOURCES
# The copy holds the RTL, the bench, the reference model with its tests and the design
# descriptions. Its own design.json reads the copy's files. The descriptions beside it,
# with paths from the project's root, are the sign-off command's. A patch that fails to
# apply stops make.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(shell git ls-files rtl tb model tests design.json designs)

$(ECO_STAMPS)/src.hash: FORCE
	$(call eco_stamp,$@,$(ECO_PATCHES) $(ECO_SOURCES) flow/eco_bank.mk,)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests designs design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#; s#"tb/#"$(ECO_SRC)/tb/#; s#"model/#"$(ECO_SRC)/model/#' $(ECO_SRC)/design.json > $(ECO_BUILD)/dingo_l1d.json
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#; s#"tb/#"$(ECO_SRC)/tb/#; s#"model/#"$(ECO_SRC)/model/#' $(ECO_SRC)/designs/l1d_bank.json > $(ECO_BUILD)/l1d_bank.json
	touch $@

$(ECO_BUILD)/dingo_l1d.json $(ECO_BUILD)/l1d_bank.json: $(ECO_SRC)/design.json

eco-src: $(ECO_SRC)/design.json

# SYNTHESIS OF THE PATCHED BANK
# The whole bank is synthesized again from the patched RTL, as release 1.0 was. Sign-off
# compares the routed bank with this netlist.
ECO_BANK_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(BANK_RTL_FILES))
ECO_BANK_NETLIST := $(ECO_BANK_BUILD)/synth/l1d_bank.v

$(ECO_STAMPS)/bank_synth.hash: $(ECO_SRC)/design.json FORCE
	$(call eco_stamp,$@,$(ECO_BANK_RTL_FILES) $(BANK_SDC_FILES) $(TOOLS_DIR)/synth.tcl,$(FLOW_THREADS))

$(ECO_BANK_NETLIST): $(ECO_STAMPS)/bank_synth.hash
	@mkdir -p $(dir $@) $(ECO_BANK_BUILD)/logs
	DESIGN_NAME=l1d_bank SYNTH_RTL_FILES="$(ECO_BANK_RTL_FILES)" SYNTH_SDC=constraints/l1d_bank.flow.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS_DIR=$(ECO_BANK_BUILD)/synth/reports SYNTH_STAGES_DIR=$(ECO_BANK_BUILD)/synth_stages \
	$(SYNTH_RUN) > $(ECO_BANK_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BANK_BUILD)/logs/synth.log; exit 1; }

eco-bank-synth: $(ECO_BANK_NETLIST)

# EQUIVALENCE
# The patched netlist against the patched RTL, as for every synthesis.
$(ECO_BANK_BUILD)/equiv/passed: $(ECO_BANK_NETLIST)
	@rm -f $@
	$(EQUIV_RUN) l1d_bank $< $(ECO_BANK_BUILD)/synth_stages $(ECO_BANK_BUILD)/equiv $(ECO_BANK_RTL_FILES) \
	  > $(ECO_BANK_BUILD)/logs/equiv.log 2>&1 || { tail -5 $(ECO_BANK_BUILD)/logs/equiv.log; exit 1; }
	grep -h "Verdict" $(ECO_BANK_BUILD)/logs/equiv.log | tee $@

eco-bank-equiv: $(ECO_BANK_BUILD)/equiv/passed

# BANK OF THE RELEASE
# The mends add 318 registers and about 1,100 cells to the synthesized bank (record
# l1d_bank-12), more than release 1.0's routed bank takes as an ECO (record l1d_bank-10),
# so the bank is laid out again by its own flow from the patched RTL, in a build folder of
# its own. The floorplan, pin, macro and
# grid scripts are release 1.0's, so the outline, pins and pin order are kept, which the
# bank's sign-off compares with release 1.0's layout. The flow's own proofs of the
# synthesized and placed netlists run on the way.
RELEASE_BANK_BUILD := build/l1d_bank_release
RELEASE_BANK_MAKE = $(MAKE) --no-print-directory BANK_BUILD=$(RELEASE_BANK_BUILD) BANK_RTL_FILES="$(ECO_BANK_RTL_FILES)"
ECO_BANK_RESULTS := $(RELEASE_BANK_BUILD)/results/asap7/l1d_bank/base
ECO_BANK_FINAL := $(RELEASE_BANK_BUILD)/final
ECO_BANK_VIEWS := $(RELEASE_BANK_BUILD)/abstract

# The folder's own rules decide what is stale, so the recursion always runs and leaves
# the files untouched when nothing changed. Inside the recursion these names are the
# bank flow's own targets.
ifneq ($(BANK_BUILD),$(RELEASE_BANK_BUILD))
$(ECO_BANK_FINAL)/l1d_bank.gds: $(ECO_SRC)/design.json FORCE
	$(RELEASE_BANK_MAKE) bank-final bank-equiv bank-equiv-placed

$(ECO_BANK_VIEWS)/l1d_bank.lef: $(ECO_BANK_FINAL)/l1d_bank.gds FORCE
	$(RELEASE_BANK_MAKE) bank-abstract
endif

eco-bank-layout: $(ECO_BANK_FINAL)/l1d_bank.gds

eco-bank-abstract: $(ECO_BANK_VIEWS)/l1d_bank.lef

eco-bank: eco-bank-equiv eco-bank-layout eco-bank-abstract

# CI places this bank, proves its synthesized and placed netlists and checks its
# floorplan, as it does release 1.0's.
eco-bank-place: $(ECO_SRC)/design.json
	$(RELEASE_BANK_MAKE) bank-place-check bank-equiv bank-equiv-placed floorplan-check

eco-floorplan-check: $(ECO_SRC)/design.json
	$(RELEASE_BANK_MAKE) floorplan-check

# TOP WITH THE NEW BANK
# Release 1.1's routed top takes the ECO of the store port and the bank pins
# (flow/dingo_l1d/eco_release_1_2.tcl)
# and is streamed with the new bank's GDS in every placement, in a flow folder of its own.
# It stays outside the top's build folder, whose rules pin the top's thread count for
# everything that they depend on, and with it the bank's stamps.
ECO_TOP_WORK := $(ECO_BUILD)/dingo_l1d
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/dingo_l1d/bank_eco
ECO_TOP_REPORTS := $(ECO_TOP_WORK)/reports/asap7/dingo_l1d/bank_eco
ECO_TOP_LOGS := $(ECO_TOP_WORK)/logs/asap7/dingo_l1d/bank_eco
ECO_TOP_FINAL := $(ECO_TOP_WORK)/final

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(TOP_BUDGET_FINAL)/dingo_l1d.gds $(ECO_BANK_VIEWS)/l1d_bank.lef flow/dingo_l1d/eco_release_1_2.tcl
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS) $(ECO_TOP_LOGS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_LEF=$(ECO_BANK_VIEWS)/l1d_bank.lef \
	BANK_SLOW=$(ECO_BANK_VIEWS)/l1d_bank_slow.lib DONT_USE_CELLS="$(TOP_DONT_USE)" \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 FILL_CELLS="$(TOP_FILL_CELLS)" \
	ECO_SOURCE_DB=$(TOP_BUDGET_RESULTS)/6_1_fill.odb ECO_SDC=constraints/dingo_l1d.func.sdc \
	ECO_RESULTS=$(ECO_TOP_RESULTS) ECO_REPORTS=$(ECO_TOP_REPORTS) \
	$(PNR_RUN) flow/dingo_l1d/eco_release_1_2.tcl > $(ECO_TOP_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -5 $(ECO_TOP_LOGS)/6_0_eco.log; exit 1; }
	grep -h "FLW-024[0-5]\|Number of violations" $(ECO_TOP_LOGS)/6_0_eco.log | tail -8
	cp $(TOP_BUDGET_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_BANK_FINAL)/l1d_bank.gds flow/dingo_l1d/pre_final.tcl
	$(TOP_FLOW) DESIGN_CONFIG=$(abspath $(TOP_CLOSURE)) WORK_HOME=$(abspath $(ECO_TOP_WORK)) \
	  BANK_VIEWS=$(abspath $(ECO_BANK_VIEWS)) BANK_GDS=$(abspath $(ECO_BANK_FINAL)/l1d_bank.gds) FLOW_VARIANT=bank_eco \
	  do-6_report do-gds

$(ECO_TOP_FINAL)/dingo_l1d.gds: $(ECO_TOP_RESULTS)/6_final.gds
	@mkdir -p $(ECO_TOP_FINAL)
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_FINAL)/dingo_l1d.def
	cp $< $@

eco-top: $(ECO_TOP_FINAL)/dingo_l1d.gds

# EQUIVALENCE OF THE TOP
# The patched top is synthesized as release 1.0's was, in a build folder of its own. The
# routed top with the ECO is then proved equal to the patched RTL, with the banks as black
# boxes, the scan enable held at 0 and the scan outputs taken off both sides.
ECO_TOP_SYNTH := $(ECO_BUILD)/dingo_l1d_synth
ECO_TOP_RTL_FILES := $(ECO_SRC)/rtl/l1d_pkg.sv \
  $(filter-out $(ECO_SRC)/rtl/l1d_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))
ECO_TOP_NETLIST := $(ECO_TOP_WORK)/netlist/dingo_l1d.v

eco-top-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory top-synth top-equiv TOP_BUILD=$(ECO_TOP_SYNTH) TOP_RTL_FILES="$(ECO_TOP_RTL_FILES)"

$(ECO_TOP_NETLIST): $(ECO_TOP_RESULTS)/6_final.gds $(STAGE_NETLIST_TCL)
	@mkdir -p $(dir $@)
	NETLIST_DB=$(ECO_TOP_RESULTS)/6_final.odb NETLIST_OUT=$@.tmp NETLIST_REMOVE_PORTS=scan_out \
	  $(PNR_RUN) $(STAGE_NETLIST_TCL) > $(ECO_TOP_LOGS)/6_5_netlist.log 2>&1 || { tail -5 $(ECO_TOP_LOGS)/6_5_netlist.log; exit 1; }
	mv $@.tmp $@

$(ECO_TOP_WORK)/equiv/passed: $(ECO_TOP_NETLIST) eco-top-synth
	@rm -f $@
	EQUIV_CLOCKS="clk apb_pclk" EQUIV_BLACKBOXES=l1d_bank EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_SOURCES=$(ECO_TOP_SYNTH)/synth/dingo_l1d.sources \
	$(EQUIV_RUN) dingo_l1d $< $(ECO_TOP_SYNTH)/synth_stages $(ECO_TOP_WORK)/equiv $(ECO_TOP_RTL_FILES) \
	  > $(ECO_TOP_LOGS)/6_6_equiv.log 2>&1 || { tail -5 $(ECO_TOP_LOGS)/6_6_equiv.log; exit 1; }
	grep -h "Verdict" $(ECO_TOP_LOGS)/6_6_equiv.log | tee $@

eco-top-equiv: $(ECO_TOP_WORK)/equiv/passed

# RELEASE 1.3
# Sign-off, the project's own checks and the hand-off read the levels of release 1.3:
# the bank laid out from the patched copy, and release 1.1's top with its ECO and that
# bank. Release 1.0's and 1.1's configurations stay as they were and can still be run by
# name.
BANK_SIGNOFF_CONFIG := signoff/l1d_bank_eco.toml
BANK_FLOORPLAN_CHECK := eco-floorplan-check
TOP_SIGNOFF_CONFIG := signoff/dingo_l1d_bank_eco.toml
TOP_HANDOFF := $(ECO_TOP_RESULTS)
ECO_BANK_SIGNOFF := build/signoff/l1d_bank_eco
ECO_TOP_SIGNOFF := build/signoff/dingo_l1d_bank_eco

FLAT_TOP_SPEF := $(ECO_TOP_SIGNOFF)/parasitics/%.spef
FLAT_BANK_SPEF := $(ECO_BANK_SIGNOFF)/parasitics/%.spef
FLAT_BANK_NETLIST := $(ECO_BANK_RESULTS)/6_final.v
FLAT_BANK_LEF := $(ECO_BANK_VIEWS)/l1d_bank.lef
FLAT_BANK_SLOW := $(ECO_BANK_VIEWS)/l1d_bank_slow.lib
FLAT_BANK_FAST := $(ECO_BANK_VIEWS)/l1d_bank_fast.lib
HANDOFF_TOP_SPEF := $(FLAT_TOP_SPEF)
IR_TOP_REPORT := $(ECO_TOP_SIGNOFF)/report.json
IR_BANK_REPORT := $(ECO_BANK_SIGNOFF)/report.json
SCAN_BANK_NETLIST := $(ECO_BANK_RESULTS)/6_final.v
SLVT_BANK := $(ECO_BANK_RESULTS)/6_final.v
STUCK_BANK_NETLIST := $(ECO_BANK_RESULTS)/6_final.v
RELEASE_DESIGN := $(ECO_SRC)/design.json
RELEASE_BENCH_DESIGN := $(ECO_BUILD)/dingo_l1d.json
RELEASE_TB := $(ECO_SRC)/tb/dingo_l1d_tb.sv

HANDOFF_BANK_VIEW_DIR := $(ECO_BANK_VIEWS)
HANDOFF_BANK_FINAL := $(ECO_BANK_FINAL)
HANDOFF_BANK_RESULTS := $(ECO_BANK_RESULTS)
HANDOFF_TOP_BANK_LEF := $(ECO_BANK_VIEWS)/l1d_bank.lef
HANDOFF_TOP_BANK_SLOW := $(ECO_BANK_VIEWS)/l1d_bank_slow.lib
HANDOFF_TOP_BANK_FAST := $(ECO_BANK_VIEWS)/l1d_bank_fast.lib
