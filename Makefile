SHELL := /bin/bash
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

include tools/flow.mk
include flow/bank.mk
include flow/top.mk
-include model/model.mk

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: ci lock bench bench-bank bench-top early early-bank early-top floorplan-check pytest signoff signoff-bank signoff-top

# SPECIFICATION TESTS
lock:
	$(SIGNOFF) lock

bench-bank:
	$(SIGNOFF) run signoff/l1d_bank.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/dingo_l1d.toml --only lock,design,bench

bench: bench-bank bench-top

pytest:
	$(PYTHON) -m pytest -q tests

# EARLY CHECKS OF THE PLACED LEVELS
early-bank: $(BANK_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/l1d_bank.toml --early $<

early-top: $(TOP_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/dingo_l1d.toml --early $<

early: early-bank early-top

floorplan-check: $(BANK_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --level l1d_bank --def $< --config flow/l1d_bank/config.mk --ci

# CONTINUOUS INTEGRATION
ci: lock pytest bench bank-place-check bank-equiv floorplan-check early

# SIGN-OFF OF EVERY LEVEL
signoff-bank:
	$(SIGNOFF) run signoff/l1d_bank.toml

signoff-top:
	$(SIGNOFF) run signoff/dingo_l1d.toml

signoff: signoff-bank signoff-top
