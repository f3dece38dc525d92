CASES_BUILD ?= build/cases
CASES_RELEASE_SRC := $(CASES_BUILD)/release_src
CASES_PATCHES = $(filter-out %-rtl.patch,$(ECO_PATCHES))
CASES_TIMEOUT ?= 300
CASES_SIM = python3 scripts/bench_cases.py --sim "$(NETLIST_SIM)" --timeout $(CASES_TIMEOUT)

.PHONY: cases-release cases-rtl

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
