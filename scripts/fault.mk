STUCK_BUILD := build/stuck
STUCK_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
STUCK_TOP_NETLIST ?= $(TOP_HANDOFF)/6_final.v

.PHONY: stuck-rtl stuck-netlist stuck-mutant

# STUCK TAG WORDS
# One bit of one tag macro's read data is held by force from outside the bench, on the
# RTL and on the routed netlists. The RTL run also repeats every case without the force.

# Seconds that one run may take. A case takes about 1 s on the RTL and 4 s on the netlists.
STUCK_RTL_TIMEOUT ?= 120
STUCK_NETLIST_TIMEOUT ?= 600

stuck-rtl:
	python3 scripts/stuck_tag.py --design design.json --plain --sim "$(NETLIST_SIM)" --timeout $(STUCK_RTL_TIMEOUT) \
	  --out $(STUCK_BUILD)/rtl

stuck-netlist:
	python3 scripts/stuck_tag.py --netlist $(STUCK_TOP_NETLIST) $(STUCK_BANK_NETLIST) --sim "$(NETLIST_SIM)" \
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
