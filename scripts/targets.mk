.PHONY: slvt-check ir-split-check bump-sources

# SLVT SHARE
# The checks read what the flow and sign-off left behind and never start them, so a
# missing netlist or report fails the check instead of rebuilding a level.
SLVT_BANK ?= $(BANK_RESULTS)/6_final.v
SLVT_TOP ?= $(TOP_HANDOFF)/6_final.v

slvt-check:
	$(PYTHON) scripts/check_slvt.py --bank $(SLVT_BANK) --top $(SLVT_TOP)

# IR-DROP SPLIT
IR_BANK_REPORT ?= build/signoff/l1d_bank/report.json
IR_TOP_REPORT ?= build/signoff/dingo_l1d/report.json

ir-split-check:
	$(PYTHON) scripts/check_ir_split.py --bank $(IR_BANK_REPORT) --top $(IR_TOP_REPORT)

# SUPPLY BUMPS
# The feed points follow the straps of the routed top, so they are written again after
# every change to its grid.
BUMP_DEF ?= build/dingo_l1d/final/dingo_l1d.def

bump-sources:
	$(PYTHON) scripts/bump_sources.py --def $(BUMP_DEF) --out signoff/dingo_l1d.bumps.toml
