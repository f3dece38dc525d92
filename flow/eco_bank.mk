# Included by the root Makefile after flow/eco.mk. Release 1.2 changes the bank's function
# for review finding R4-1 as an ECO on release 1.0's routed bank. rtl/, the flow and the
# constraints stay those of release 1.0, and the patches in eco/ are applied to a copy.
# The top of release 1.1 takes the new bank in all eight placements.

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

.PHONY: eco-src eco-bank-synth eco-bank-equiv eco-bank-splice-equiv eco-bank-layout eco-bank eco-bank-abstract eco-top eco-top-synth \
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

# THE ECO LOGIC
# eco/r4_1_delta.sv holds what the ECO puts in front of the registers whose next state
# the patch changes, written from release 1.0's register outputs and old D inputs.
ECO_DELTA := $(ECO_BANK_BUILD)/delta/l1d_bank_eco_r4_1.v
ECO_DELTA_SOURCES := rtl/l1d_pkg.sv eco/r4_1_delta.sv

$(ECO_STAMPS)/delta.hash: FORCE
	$(call eco_stamp,$@,$(ECO_DELTA_SOURCES) eco/r4_1_delta.sdc $(TOOLS_DIR)/synth.tcl,$(FLOW_THREADS))

$(ECO_DELTA): $(ECO_STAMPS)/delta.hash
	@mkdir -p $(dir $@) $(ECO_BANK_BUILD)/logs
	DESIGN_NAME=l1d_bank_eco_r4_1 SYNTH_RTL_FILES="$(ECO_DELTA_SOURCES)" SYNTH_SDC=eco/r4_1_delta.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS_DIR=$(ECO_BANK_BUILD)/delta/reports \
	$(SYNTH_RUN) > $(ECO_BANK_BUILD)/logs/delta.log 2>&1 || { tail -20 $(ECO_BANK_BUILD)/logs/delta.log; exit 1; }

# $(call eco_splice,NETLIST,OPTIONS): the ECO logic in front of the patched registers
ECO_SPLICE_INPUTS := $(ECO_DELTA) eco/r4_1_points.txt flow/scripts/eco_splice.py flow/scripts/eco_netlist.py
define eco_splice
	$(PYTHON) flow/scripts/eco_splice.py --netlist $(1) --top l1d_bank --delta $(ECO_DELTA) \
	  --delta-top l1d_bank_eco_r4_1 --points eco/r4_1_points.txt --prefix eco_r4_1 $(2)
endef

# EQUIVALENCE
# Two proofs. The patched netlist against the patched RTL, as for every synthesis.
# Release 1.0's own netlist with the ECO logic spliced in against the patched RTL, which
# shows that the logic left unchanged is release 1.0's and that the ECO logic makes up
# the difference, since the splice changes only the D inputs of the listed registers.
$(ECO_BANK_BUILD)/equiv/passed: $(ECO_BANK_NETLIST)
	@rm -f $@
	$(EQUIV_RUN) l1d_bank $< $(ECO_BANK_BUILD)/synth_stages $(ECO_BANK_BUILD)/equiv $(ECO_BANK_RTL_FILES) \
	  > $(ECO_BANK_BUILD)/logs/equiv.log 2>&1 || { tail -5 $(ECO_BANK_BUILD)/logs/equiv.log; exit 1; }
	grep -h "Verdict" $(ECO_BANK_BUILD)/logs/equiv.log | tee $@

# Release 1.0's synthesized netlist, copied without the record of its sources, which
# names release 1.0's files and would stop the proofs against the patched ones.
ECO_RELEASE_NETLIST := $(ECO_BANK_BUILD)/release/l1d_bank.v

$(ECO_RELEASE_NETLIST): $(BANK_RESULTS)/1_2_yosys.v
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_BANK_BUILD)/spliced/l1d_bank.v: $(ECO_RELEASE_NETLIST) $(ECO_SPLICE_INPUTS)
	@mkdir -p $(dir $@)
	$(call eco_splice,$<,--out-netlist $@ --report $(ECO_BANK_BUILD)/spliced/splice.txt)

$(ECO_BANK_BUILD)/equiv_spliced/passed: $(ECO_BANK_BUILD)/spliced/l1d_bank.v $(ECO_SRC)/design.json
	@rm -f $@
	$(EQUIV_RUN) l1d_bank $< $(BANK_BUILD)/synth_stages $(ECO_BANK_BUILD)/equiv_spliced $(ECO_BANK_RTL_FILES) \
	  > $(ECO_BANK_BUILD)/logs/equiv_spliced.log 2>&1 || { tail -5 $(ECO_BANK_BUILD)/logs/equiv_spliced.log; exit 1; }
	grep -h "Verdict" $(ECO_BANK_BUILD)/logs/equiv_spliced.log | tee $@

eco-bank-equiv: $(ECO_BANK_BUILD)/equiv/passed

# The layout stage below takes the spliced netlist, so its proof comes first there.
eco-bank-splice-equiv: $(ECO_BANK_BUILD)/equiv_spliced/passed

# LAYOUT
# A stage of its own on release 1.0's final bank, in the flow's variant "eco": the ECO
# logic is spliced into the routed netlist, placed beside what it joins with every start
# cell locked, sized and buffered on its own nets, and its nets routed again; then fill,
# the final report and the GDS.
ECO_BANK_RESULTS := $(BANK_BUILD)/results/asap7/l1d_bank/eco
ECO_BANK_REPORTS := $(BANK_BUILD)/reports/asap7/l1d_bank/eco
ECO_BANK_LOGS := $(BANK_BUILD)/logs/asap7/l1d_bank/eco
ECO_BANK_SETUP_MARGIN := 60

$(ECO_BANK_BUILD)/layout/splice.tcl: $(BANK_RESULTS)/6_final.gds $(ECO_SPLICE_INPUTS) $(ECO_BANK_BUILD)/equiv_spliced/passed
	@mkdir -p $(dir $@)
	$(call eco_splice,$(BANK_RESULTS)/6_final.v,--out-tcl $@ --report $(ECO_BANK_BUILD)/layout/splice.txt)

$(ECO_BANK_RESULTS)/6_1_fill.odb: $(ECO_BANK_BUILD)/layout/splice.tcl flow/l1d_bank/eco_splice.tcl
	@mkdir -p $(ECO_BANK_RESULTS) $(ECO_BANK_REPORTS) $(ECO_BANK_LOGS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
	ECO_SOURCE_DB=$(BANK_RESULTS)/6_final.odb ECO_SPLICE_TCL=$< ECO_SDC=constraints/l1d_bank.flow.sdc \
	ECO_DONT_USE="$(BANK_DONT_USE)" ECO_SETUP_MARGIN=$(ECO_BANK_SETUP_MARGIN) ECO_DRC=$(ECO_BANK_REPORTS)/eco_drc.rpt \
	ECO_OUT_DB=$@.tmp $(PNR_RUN) flow/l1d_bank/eco_splice.tcl > $(ECO_BANK_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -5 $(ECO_BANK_LOGS)/6_0_eco.log; exit 1; }
	grep -h "FLW-020[5789]\|Number of violations" $(ECO_BANK_LOGS)/6_0_eco.log | tail -5
	cp $(BANK_RESULTS)/6_1_fill.sdc $(ECO_BANK_RESULTS)/6_1_fill.sdc
	mv $@.tmp $@

$(ECO_BANK_RESULTS)/6_final.gds: $(ECO_BANK_RESULTS)/6_1_fill.odb
	$(BANK_FLOW) FLOW_VARIANT=eco do-6_report do-gds

ECO_BANK_FINAL := $(BANK_BUILD)/final_eco

$(ECO_BANK_FINAL)/l1d_bank.gds: $(ECO_BANK_RESULTS)/6_final.gds flow/scripts/routed_report.tcl flow/scripts/clock_report.tcl
	@mkdir -p $(ECO_BANK_FINAL)
	cp $(ECO_BANK_RESULTS)/6_final.def $(ECO_BANK_FINAL)/l1d_bank.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_DB=$(ECO_BANK_RESULTS)/6_final.odb \
	LEVEL_SDC=constraints/l1d_bank.flow.sdc LEVEL_REPORTS=$(ECO_BANK_REPORTS)/final \
	LEVEL_SPEF=$(ECO_BANK_RESULTS)/6_final.spef \
	$(PNR_RUN) flow/scripts/routed_report.tcl > $(ECO_BANK_LOGS)/6_3_routed_report.log 2>&1 \
	  || { tail -5 $(ECO_BANK_LOGS)/6_3_routed_report.log; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL_DB=$(ECO_BANK_RESULTS)/6_final.odb \
	LEVEL_SDC=constraints/l1d_bank.flow.sdc LEVEL_REPORTS=$(ECO_BANK_REPORTS)/final \
	LEVEL_SPEF=$(ECO_BANK_RESULTS)/6_final.spef \
	$(PNR_RUN) flow/scripts/clock_report.tcl > $(ECO_BANK_LOGS)/6_4_clock_report.log 2>&1 \
	  || { tail -5 $(ECO_BANK_LOGS)/6_4_clock_report.log; exit 1; }
	cp $< $@
	head -8 $(ECO_BANK_REPORTS)/final/routed_timing.rpt

eco-bank-layout: $(ECO_BANK_FINAL)/l1d_bank.gds

# VIEWS
# The abstract and each corner's Liberty of the bank with the ECO, each corner in a
# session of its own, as for release 1.0.
ECO_BANK_VIEWS := $(BANK_BUILD)/abstract_eco

$(ECO_BANK_VIEWS)/l1d_bank.lef: $(ECO_BANK_FINAL)/l1d_bank.gds $(BANK_SDC_FILES) flow/scripts/write_views.tcl
	@mkdir -p $(ECO_BANK_VIEWS)
	for corner in $(BANK_VIEW_CORNERS); do \
	  DESIGN_NAME=l1d_bank PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner \
	  VIEW_DB=$(ECO_BANK_RESULTS)/6_final.odb VIEW_TREE_BUILT=1 VIEW_SDC=constraints/l1d_bank.flow.sdc \
	  VIEW_SPEF=$(ECO_BANK_RESULTS)/6_final.spef \
	  VIEW_DIR=$(ECO_BANK_VIEWS) $(PNR_RUN) flow/scripts/write_views.tcl > $(ECO_BANK_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_BANK_LOGS)/views_$$corner.log; exit 1; }; \
	done
	echo "6_final.odb" > $(ECO_BANK_VIEWS)/source.txt

eco-bank-abstract: $(ECO_BANK_VIEWS)/l1d_bank.lef

eco-bank: eco-bank-equiv eco-bank-layout eco-bank-abstract

# TOP WITH THE NEW BANK
# Release 1.1's routed top takes the ECO of the store port (flow/dingo_l1d/eco_store_open.tcl)
# and is streamed with the new bank's GDS in every placement, in a flow folder of its own.
# It stays outside the top's build folder, whose rules pin the top's thread count for
# everything that they depend on, and with it the bank's stamps.
ECO_TOP_WORK := $(ECO_BUILD)/dingo_l1d
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/dingo_l1d/bank_eco
ECO_TOP_REPORTS := $(ECO_TOP_WORK)/reports/asap7/dingo_l1d/bank_eco
ECO_TOP_LOGS := $(ECO_TOP_WORK)/logs/asap7/dingo_l1d/bank_eco
ECO_TOP_FINAL := $(ECO_TOP_WORK)/final

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(TOP_BUDGET_FINAL)/dingo_l1d.gds $(ECO_BANK_VIEWS)/l1d_bank.lef flow/dingo_l1d/eco_store_open.tcl
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS) $(ECO_TOP_LOGS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_LEF=$(ECO_BANK_VIEWS)/l1d_bank.lef \
	BANK_SLOW=$(ECO_BANK_VIEWS)/l1d_bank_slow.lib DONT_USE_CELLS="$(TOP_DONT_USE)" \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 FILL_CELLS="$(TOP_FILL_CELLS)" \
	ECO_SOURCE_DB=$(TOP_BUDGET_RESULTS)/6_1_fill.odb ECO_SDC=constraints/dingo_l1d.func.sdc \
	ECO_RESULTS=$(ECO_TOP_RESULTS) ECO_REPORTS=$(ECO_TOP_REPORTS) \
	$(PNR_RUN) flow/dingo_l1d/eco_store_open.tcl > $(ECO_TOP_LOGS)/6_0_eco.log 2>&1 \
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

# RELEASE 1.2
# Sign-off, the project's own checks and the hand-off read the levels of release 1.2:
# the bank with the ECO, and release 1.1's top with that bank. Release 1.0's and 1.1's
# configurations stay as they were and can still be run by name.
BANK_SIGNOFF_CONFIG := signoff/l1d_bank_eco.toml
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
