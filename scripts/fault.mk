STUCK_BUILD := build/stuck
STUCK_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
STUCK_TOP_NETLIST ?= $(TOP_HANDOFF)/6_final.v

# The bench of the release, the patched copy's once an ECO changes it.
RELEASE_TB ?= tb/dingo_l1d_tb.sv

.PHONY: stuck-rtl stuck-netlist stuck-mutant uncorr-rtl uncorr-release uncorr-netlist uncorr-release-netlist uncorr-mutant

# STUCK TAG WORDS
# One bit of one tag macro's read data is held by force from outside the bench, on the
# RTL and on the routed netlists of the release. The RTL run also repeats every case
# without the force.

# Seconds that one run may take. A case takes about 1 s on the RTL and 4 s on the netlists.
STUCK_RTL_TIMEOUT ?= 120
STUCK_NETLIST_TIMEOUT ?= 600

stuck-rtl: $(RELEASE_DESIGN)
	python3 scripts/stuck_tag.py --design $(RELEASE_DESIGN) --bench $(RELEASE_TB) --plain --sim "$(NETLIST_SIM)" \
	  --timeout $(STUCK_RTL_TIMEOUT) --out $(STUCK_BUILD)/rtl

stuck-netlist:
	python3 scripts/stuck_tag.py --netlist $(STUCK_TOP_NETLIST) $(STUCK_BANK_NETLIST) --bench $(RELEASE_TB) --sim "$(NETLIST_SIM)" \
	  --timeout $(STUCK_NETLIST_TIMEOUT) --out $(STUCK_BUILD)/netlist

# A copy of the RTL whose gang control loads the command register without waiting for the
# banks' busy. The target passes only if the cases fail on it.
STUCK_MUTANT_EDIT ?= 85s/ && !(|busy_in) && !busy_before;/ \&\& 1'b1;/

stuck-mutant:
	rm -rf $(STUCK_BUILD)/mutant_rtl && mkdir -p $(STUCK_BUILD)/mutant_rtl
	cp -r rtl design.json $(STUCK_BUILD)/mutant_rtl/
	sed -i "$(STUCK_MUTANT_EDIT)" $(STUCK_BUILD)/mutant_rtl/rtl/l1d_gang_ctl.sv
	! cmp -s rtl/l1d_gang_ctl.sv $(STUCK_BUILD)/mutant_rtl/rtl/l1d_gang_ctl.sv
	python3 scripts/stuck_tag.py --design $(STUCK_BUILD)/mutant_rtl/design.json --expect-fail --sim "$(NETLIST_SIM)" \
	  --timeout $(STUCK_RTL_TIMEOUT) --out $(STUCK_BUILD)/mutant

# UNCORRECTABLE TAG WORDS
# Two bits of one tag word are held, bits 45 and 44 at 1 by default, two zero bits of the
# code word, so every read of the word is uncorrectable. Every point is judged from the
# banks' pins and the top's ports against the outcome of an uncorrectable word under an S
# or C way. The release targets run release 1.0's bank, in release 1.1's top for the
# netlists, and pass only if some point fails as in review finding R4-1.
UNCORR_BUILD ?= build/stuck2
UNCORR_TOP_NETLIST ?= $(STUCK_TOP_NETLIST)
UNCORR_BANK_NETLIST ?= $(STUCK_BANK_NETLIST)
UNCORR_RELEASE_TOP_NETLIST ?= $(TOP_BUDGET_RESULTS)/6_final.v
UNCORR_RELEASE_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
UNCORR_SIM = python3 scripts/uncorr_tag.py --sim "$(NETLIST_SIM)"
UNCORR_RELEASE_SIM = $(UNCORR_SIM) --bench $(RELEASE_TB)

uncorr-rtl: eco-src
	$(UNCORR_RELEASE_SIM) --design $(ECO_SRC)/design.json --plain --timeout $(STUCK_RTL_TIMEOUT) --out $(UNCORR_BUILD)/rtl

uncorr-release:
	$(UNCORR_SIM) --design design.json --expect-fail --timeout $(STUCK_RTL_TIMEOUT) --out $(UNCORR_BUILD)/release

uncorr-netlist:
	$(UNCORR_RELEASE_SIM) --netlist "$(UNCORR_TOP_NETLIST)" "$(UNCORR_BANK_NETLIST)" --timeout $(STUCK_NETLIST_TIMEOUT) \
	  --out $(UNCORR_BUILD)/netlist

uncorr-release-netlist:
	$(UNCORR_SIM) --netlist "$(UNCORR_RELEASE_TOP_NETLIST)" "$(UNCORR_RELEASE_BANK_NETLIST)" --expect-fail \
	  --timeout $(STUCK_NETLIST_TIMEOUT) --out $(UNCORR_BUILD)/release_netlist

# A copy of the patched RTL whose gang control reads the banks' busy one edge late (the
# registered copy alone), as the top's mutant that drops |busy_in does. A load accepted
# at G-7 then no longer holds off the command register. The target passes only if the
# cases fail on it.
UNCORR_MUTANT_EDIT ?= s/ \&\& !(|busy_in) \&\& !busy_before;/ \&\& !busy_before;/

uncorr-mutant: eco-src
	rm -rf $(UNCORR_BUILD)/mutant_rtl && mkdir -p $(UNCORR_BUILD)/mutant_rtl
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/design.json $(UNCORR_BUILD)/mutant_rtl/
	sed -i "$(UNCORR_MUTANT_EDIT)" $(UNCORR_BUILD)/mutant_rtl/rtl/l1d_gang_ctl.sv
	! cmp -s $(ECO_SRC)/rtl/l1d_gang_ctl.sv $(UNCORR_BUILD)/mutant_rtl/rtl/l1d_gang_ctl.sv
	$(UNCORR_RELEASE_SIM) --design $(UNCORR_BUILD)/mutant_rtl/design.json --expect-fail \
	  --expect-reason "did not hold off the command register" --timeout $(STUCK_RTL_TIMEOUT) --out $(UNCORR_BUILD)/mutant
