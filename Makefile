SHELL := /bin/bash
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

include tools/flow.mk
include flow/bank.mk
include flow/top.mk
include flow/eco.mk
-include model/model.mk
include $(wildcard scripts/*.mk)
include flow/handoff.mk

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: ci lock bench bench-sim bench-bank bench-top mutants mutants-bank mutants-top early early-bank early-top early-top-synth \
  floorplan-check pytest signoff signoff-bank signoff-top own-checks handoff

# SPECIFICATION TESTS
# Coverage is judged with the bench from RTL freeze on.
lock:
	$(SIGNOFF) lock

bench-bank:
	$(SIGNOFF) run signoff/l1d_bank.toml --only lock,design,bench,coverage

bench-top:
	$(SIGNOFF) run signoff/dingo_l1d.toml --only lock,design,bench,coverage

bench: bench-bank bench-top

mutants-bank:
	$(SIGNOFF) run signoff/l1d_bank.toml --only mutants -j $(FLOW_THREADS) --out build/signoff/l1d_bank.mutants

mutants-top:
	$(SIGNOFF) run signoff/dingo_l1d.toml --only mutants -j $(FLOW_THREADS) --out build/signoff/dingo_l1d.mutants

mutants: mutants-bank mutants-top

pytest:
	$(PYTHON) -m pytest -q tests

# The bench's runs on the four-state simulator.
bench-sim:
	$(BENCH_SIM) design.json build/bench_sim

# EARLY CHECKS OF THE PLACED LEVELS
early-bank: $(BANK_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/l1d_bank.toml --early $<

early-top: $(TOP_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/dingo_l1d.toml --early $<

# CI does not place the top, so its early check reads the synthesized netlist.
early-top-synth: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/dingo_l1d.toml --early $<

early: early-bank early-top

floorplan-check: $(BANK_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --level l1d_bank --def $< --config flow/l1d_bank/config.mk --ci

# CONTINUOUS INTEGRATION
ci: lock pytest bench mutants bank-place-check bank-equiv floorplan-check early-bank bank-abstract early-top-synth \
  stuck-rtl stuck-mutant

# SIGN-OFF OF EVERY LEVEL
# Each level is rebuilt to GDS first, the top with its ECO; the top needs the bank's routed
# views and GDS. A whole run writes its record into runs/signoff.csv.
SIGNOFF_RECORD ?= --record

# The top's drc check runs in windows, one a thread, and takes most of its whole run:
# about 2.5 hours at 12 threads. The layout's own thread count stays pinned apart.
# A lock keeps two whole runs from running at once, since each may need up to 36 GB.
SIGNOFF_THREADS ?= 12

# Each run compares the committed hand-off files with those built from its level.
signoff-bank: bank-final bank-abstract $(HANDOFF_BANK)/l1d_bank.budget.sdc
	@mkdir -p build
	flock build/.signoff.lock $(SIGNOFF) run signoff/l1d_bank.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# The top is signed off with its ECO of release 1.1 (flow/eco.mk).
signoff-top: bank-final bank-abstract top-budget $(HANDOFF_TOP)/dingo_l1d.south_pins.txt
	@mkdir -p build
	flock build/.signoff.lock $(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# The project's own checks of what the sign-off command does not measure. They read the
# routed levels and both sign-off reports, so they follow the two runs.
OWN_CHECKS := floorplan-check top-floorplan-check scan-shift-bank scan-shift-top \
  reset-x reset-x-bank reset-x-top-netlist slvt-check ir-split-check latency-check flat-timing flat-report \
  stuck-rtl stuck-netlist

own-checks: signoff-bank signoff-top
	$(MAKE) -j1 --no-print-directory $(OWN_CHECKS)

# The bank's routed views come first, in runs of their own, since the top's synthesis and
# layout read them (with the views of an earlier bank stage the top would be built against
# the wrong bank). The bank's sign-off then runs beside the top's layout.
signoff:
	$(MAKE) --no-print-directory bank-final
	$(MAKE) --no-print-directory bank-abstract
	$(MAKE) --no-print-directory -j2 signoff-bank signoff-top
	$(MAKE) -j1 --no-print-directory $(OWN_CHECKS)
