CASES_BUILD ?= build/cases
CASES_RELEASE_SRC := $(CASES_BUILD)/release_src
CASES_PATCHES = $(filter-out %-rtl.patch,$(ECO_PATCHES))
CASES_TIMEOUT ?= 300
CASES_SIM = python3 scripts/bench_cases.py --sim "$(NETLIST_SIM)" --timeout $(CASES_TIMEOUT)

.PHONY: cases-release cases-rtl cases-release-1-2

# BENCH CASES OF THE ECO PATCHES
# Every case of scripts/bench_cases.py runs on release 1.0's RTL with the bench and model
# patches alone, where each must fail for its own reason, and on the patched copy of
# make eco-src, where each must pass. A run takes a few seconds.
$(CASES_BUILD)/release.hash: FORCE
	$(call eco_stamp,$@,$(CASES_PATCHES) $(ECO_SOURCES) scripts/bench_cases.mk,)

$(CASES_RELEASE_SRC)/design.json: $(CASES_BUILD)/release.hash
	rm -rf $(CASES_RELEASE_SRC) && mkdir -p $(CASES_RELEASE_SRC)
	cp -r rtl tb model tests designs design.json $(CASES_RELEASE_SRC)/
	for patch in $(CASES_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(CASES_RELEASE_SRC) < $$patch || exit 1; \
	done
	touch $@

cases-release: $(CASES_RELEASE_SRC)/design.json
	$(CASES_SIM) --design $< --expect-fail --out $(CASES_BUILD)/release

cases-rtl: eco-src
	$(CASES_SIM) --design $(ECO_SRC)/design.json --out $(CASES_BUILD)/rtl

# CASES OF THE SEQUENCER'S TAG COMPARES ON RELEASE 1.2
# Release 1.2 is every patch but the mend of the tag compares, in a copy of its own. The
# cases of that mend must each fail there for their own reason.
CASES_12_SRC := $(CASES_BUILD)/release_1_2_src
CASES_12_PATCHES = $(filter-out eco/way_compare-rtl.patch,$(ECO_PATCHES))
CASES_12_NAMES := partner_tag false_partner probe_corrected

$(CASES_BUILD)/release_1_2.hash: FORCE
	$(call eco_stamp,$@,$(CASES_12_PATCHES) $(ECO_SOURCES) scripts/bench_cases.mk,)

$(CASES_12_SRC)/design.json: $(CASES_BUILD)/release_1_2.hash
	rm -rf $(CASES_12_SRC) && mkdir -p $(CASES_12_SRC)
	cp -r rtl tb model tests designs design.json $(CASES_12_SRC)/
	for patch in $(CASES_12_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(CASES_12_SRC) < $$patch || exit 1; \
	done
	touch $@

cases-release-1-2: $(CASES_12_SRC)/design.json
	$(CASES_SIM) --design $< --expect-fail --cases $(CASES_12_NAMES) --out $(CASES_BUILD)/release_1_2
