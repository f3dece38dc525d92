SHELL := /bin/bash
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

include tools/flow.mk
include flow/bank.mk
include flow/top.mk
include flow/eco.mk
include flow/eco_bank.mk
-include model/model.mk
include $(wildcard scripts/*.mk)
include flow/handoff.mk

SIGNOFF ?= signoff
PYTHON ?= python3
BANK_SIGNOFF_CONFIG ?= signoff/l1d_bank.toml

.PHONY: ci lock bench bench-sim bench-bank bench-top mutants mutants-bank mutants-top early early-bank early-top early-top-synth \
  floorplan-check pytest signoff signoff-bank signoff-top own-checks handoff

# SPECIFICATION TESTS
# Coverage is judged with the bench from RTL freeze on. The bench and mutants run on the
# design of the release, release 1.3's patched copy (flow/eco_bank.mk).
lock:
	$(SIGNOFF) lock

bench-bank: $(RELEASE_DESIGN)
	$(SIGNOFF) run $(BANK_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/l1d_bank.bench

bench-top: $(RELEASE_DESIGN)
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/dingo_l1d.bench

bench: bench-bank bench-top

mutants-bank: $(RELEASE_DESIGN)
	$(SIGNOFF) run $(BANK_SIGNOFF_CONFIG) --only mutants -j $(FLOW_THREADS) --out build/signoff/l1d_bank.mutants

mutants-top: $(RELEASE_DESIGN)
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) --only mutants -j $(FLOW_THREADS) --out build/signoff/dingo_l1d.mutants

mutants: mutants-bank mutants-top

pytest:
	$(PYTHON) -m pytest -q tests

# The bench's runs on the four-state simulator, on the design of the release, whose
# description names its files from the project's root.
RELEASE_BENCH_DESIGN ?= design.json

bench-sim: $(RELEASE_BENCH_DESIGN)
	$(BENCH_SIM) $(RELEASE_BENCH_DESIGN) build/bench_sim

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
	$(PYTHON) scripts/check_floorplan.py --level l1d_bank --def $< --config flow/l1d_bank/config.mk --ci --pending signoff/pending

# CONTINUOUS INTEGRATION
ci: lock pytest bench mutants bank-place-check bank-equiv bank-equiv-placed floorplan-check early-bank bank-abstract early-top-synth \
  latency-check stuck-rtl stuck-mutant eco-bank-equiv eco-bank-place eco-top-synth uncorr-release uncorr-rtl uncorr-mutant \
  cases-release cases-rtl cases-release-1-2

# SIGN-OFF OF EVERY LEVEL
# Release 1.3 is the bank laid out from the patched copy and release 1.1's top with its
# ECO and that bank (flow/eco_bank.mk). Both earlier releases are rebuilt on the way, since each
# ECO starts from the routed database of the one before. A whole run writes its record
# into runs/signoff.csv.
SIGNOFF_RECORD ?= --record

# The top's drc check runs in windows, one a thread, and takes most of its whole run.
# The layout's own thread count stays pinned apart, and the bank's run leaves room for
# the top's layout beside it. A lock keeps two whole runs from running at once, since
# each may need up to 36 GB.
SIGNOFF_THREADS ?= 12
BANK_SIGNOFF_THREADS ?= 10

# Each run compares the committed hand-off files with those built from its level. The
# top's levels check reads the bank's report, so the bank is signed off first.
signoff-bank: eco-bank $(HANDOFF_BANK_BUDGETS)
	@mkdir -p build
	flock build/.signoff.lock $(SIGNOFF) run $(BANK_SIGNOFF_CONFIG) -j $(BANK_SIGNOFF_THREADS) $(SIGNOFF_RECORD)

signoff-top: eco-top eco-top-equiv $(HANDOFF_TOP)/dingo_l1d.south_pins.txt
	@mkdir -p build
	flock build/.signoff.lock $(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# The project's own checks of what the sign-off command does not measure. They read the
# routed levels and both sign-off reports, so they follow the two runs.
BANK_FLOORPLAN_CHECK ?= floorplan-check
OWN_CHECKS := $(BANK_FLOORPLAN_CHECK) top-floorplan-check scan-shift-bank scan-shift-top \
  reset-x reset-x-bank reset-x-top-netlist slvt-check ir-split-check latency-check flat-timing flat-report \
  stuck-rtl stuck-netlist uncorr-rtl uncorr-netlist

own-checks: signoff-bank signoff-top
	$(MAKE) -j1 --no-print-directory $(OWN_CHECKS)

# The bank's routed views come first, in runs of their own, since release 1.1's top is
# built against them. The patched bank is then built and signed off beside that top's
# layout, and the top of release 1.3 last.
signoff:
	$(MAKE) --no-print-directory bank-final
	$(MAKE) --no-print-directory bank-abstract
	$(MAKE) --no-print-directory -j2 top-budget signoff-bank
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) -j1 --no-print-directory $(OWN_CHECKS)
