.PHONY: flat-timing flat-report flat-trial-top

# FLAT TIMING
# The sessions read what the layout runs left behind and never start them, so a missing
# netlist or SPEF fails the session instead of rebuilding a level. TOP_NETLIST already
# names the synthesized top, so the flat run takes its top as FLAT_TOP_NETLIST and
# FLAT_TOP_SPEF. Until the top is routed, a trial reads a netlist and global-route
# parasitics written from the top's last database.
FLAT_THREADS ?= 3
FLAT_BUILD ?= build/flat
FLAT_ROUTED := $(wildcard $(TOP_HANDOFF)/6_final.v)
FLAT_RUN ?= $(if $(FLAT_ROUTED),routed,trial)
FLAT_DIR := $(FLAT_BUILD)/$(FLAT_RUN)

# PARASITICS
# Both routed levels are read with the sign-off command's extraction of each corner, so
# that flat timing and each level's sign-off time the same wires. A sign-off folder of an
# older layout leaves the ECO's new nets unannotated, which fails the session.
FLAT_SIGNOFF ?= build/signoff
FLAT_TOP_DB ?= $(if $(FLAT_ROUTED),$(TOP_HANDOFF)/6_final.odb,$(TOP_RESULTS)/5_1_grt.odb)
FLAT_TOP_NETLIST ?= $(if $(FLAT_ROUTED),$(TOP_HANDOFF)/6_final.v,$(FLAT_DIR)/dingo_l1d.v)
FLAT_TOP_SPEF ?= $(if $(FLAT_ROUTED),$(FLAT_SIGNOFF)/dingo_l1d/parasitics/%.spef,$(FLAT_DIR)/dingo_l1d.spef)
FLAT_TOP_DB_SPEF ?= $(if $(FLAT_ROUTED),$(FLAT_TOP_SPEF))
FLAT_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
FLAT_BANK_SPEF ?= $(FLAT_SIGNOFF)/l1d_bank/parasitics/%.spef
FLAT_BANK_LEF ?= $(TOP_BANK_LEF)
FLAT_BANK_SLOW ?= $(TOP_BANK_SLOW)
FLAT_BANK_FAST ?= $(TOP_BANK_FAST)
FLAT_MARGIN ?= 20

# A SPEF path may hold % for the corner (SS or FF), as the sign-off command's
# parasitics/CORNER.spef do.
flat_tag = $(if $(filter ss,$(1)),SS,FF)
flat_corner_file = $(subst %,$(call flat_tag,$(2)),$(1))

# The SRAM views are those that the bank's layout reads.
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_SRAM_LIBS := $(addprefix $(FLAT_PLATFORM)/lib/NLDM/,$(shell sed -n 's|.*lib/NLDM/\(fakeram[^ ]*\.lib\).*|\1|p' flow/l1d_bank/config.mk))

flat-timing flat-trial-top: FLOW_THREADS = $(FLAT_THREADS)

FLAT_VARS = PLATFORM_DIR=$(FLAT_PLATFORM) FLAT_SRAM_LIBS="$(FLAT_SRAM_LIBS)" BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST)

# A session per level, mode and corner: $(call flat_session,LEVEL,DESIGN,MODE,CORNER)
define flat_session
	$(FLAT_VARS) FLAT_LEVEL=$(1) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_SDC=constraints/$(2).$(3).sdc \
	BANK_VIEW=$(if $(filter ss,$(4)),$(FLAT_BANK_SLOW),$(FLAT_BANK_FAST)) \
	TOP_SPEF=$(call flat_corner_file,$(FLAT_TOP_SPEF),$(4)) BANK_SPEF=$(call flat_corner_file,$(FLAT_BANK_SPEF),$(4)) \
	FLAT_REPORT=$(FLAT_DIR)/$(1)_$(3)_$(4).rpt \
	$(PNR_RUN) flow/scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(3)_$(4).log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/$(1)_$(3)_$(4).log; exit 1; }

endef

# The top alone with the banks as timing views, where the bank pins are leaf pins:
# $(call flat_pins_session,MODE,CORNER)
define flat_pins_session
	$(FLAT_VARS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/dingo_l1d.$(1).sdc \
	BANK_VIEW=$(if $(filter ss,$(2)),$(FLAT_BANK_SLOW),$(FLAT_BANK_FAST)) TOP_SPEF=$(call flat_corner_file,$(FLAT_TOP_SPEF),$(2)) \
	FLAT_REPORT=$(FLAT_DIR)/pins_$(1)_$(2).rpt \
	$(PNR_RUN) flow/scripts/flat_pins.tcl > $(FLAT_DIR)/pins_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/pins_$(1)_$(2).log; exit 1; }

endef

define flat_top_clock
	PLATFORM_DIR=$(FLAT_PLATFORM) FLAT_CORNER=$(1) LEVEL_DB=$(FLAT_TOP_DB) \
	LEVEL_SPEF=$(call flat_corner_file,$(FLAT_TOP_DB_SPEF),$(1)) \
	LEVEL_SDC=constraints/dingo_l1d.func.sdc BANK_LEF=$(FLAT_BANK_LEF) BANK_SLOW=$(FLAT_BANK_SLOW) BANK_FAST=$(FLAT_BANK_FAST) \
	FLAT_REPORT=$(FLAT_DIR)/top_clock_$(1).rpt $(2) \
	$(PNR_RUN) flow/scripts/flat_clock.tcl > $(FLAT_DIR)/top_clock_$(1).log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/top_clock_$(1).log; exit 1; }

endef

# TRIAL TOP
# The top's netlist and global-route parasitics, written by its clock session at SS.
flat-trial-top:
	@mkdir -p $(FLAT_DIR)
	@test -f $(FLAT_TOP_DB) || { echo "missing $(FLAT_TOP_DB)"; exit 1; }
	$(call flat_top_clock,ss,FLAT_EXPORT=$(FLAT_DIR)/dingo_l1d)

# SESSIONS
# Flat and bank-alone timing in both modes at both corners, the top's side at the bank
# pins, and the top's own clock.
flat-timing: $(if $(FLAT_ROUTED),,flat-trial-top)
	@mkdir -p $(FLAT_DIR)
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(FLAT_TOP_DB) $(FLAT_BANK_SLOW) $(FLAT_BANK_FAST) \
	  $(foreach corner,ss ff,$(call flat_corner_file,$(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF),$(corner))); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call flat_session,bank,l1d_bank,$(mode),$(corner))))
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call flat_session,flat,dingo_l1d,$(mode),$(corner))))
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call flat_pins_session,$(mode),$(corner))))
	$(if $(FLAT_ROUTED),$(call flat_top_clock,ss))
	$(call flat_top_clock,ff)
	grep -h "^path design" $(FLAT_DIR)/flat_*.rpt

# TABLES AND CHECKS
flat-report:
	$(PYTHON) scripts/flat_report.py $(FLAT_DIR) --run $(FLAT_RUN) --margin $(FLAT_MARGIN) --out $(FLAT_DIR)/tables.rst
