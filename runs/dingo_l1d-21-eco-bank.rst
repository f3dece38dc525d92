The top of release 1.1 with the ECO bank
========================================

Release 1.2 puts the bank with the R4-1 ECO (record l1d_bank-09) into all eight
placements of release 1.1's top. The ECO keeps the bank's ports, pins, outline, clock
tree and placement, and adds its logic in front of registers only, so the bank's views
change in their timing arcs alone, and only where the patched registers reach a port
(``alert_valid``, ``alert_ctx``, ``ecc_error`` and ``busy`` leave output registers whose
clock-to-output arcs are unchanged).

The top needed no repair. Its DEF is release 1.1's byte for byte, and only its GDS is
streamed again with the new bank's GDS (``make eco-top``, flow folder ``build/eco/dingo_l1d``).
The top's own build folder pins the top's thread count for everything its rules depend
on, which reached the bank's stamps through the new bank's rules and started a
synthesis of release 1.0's bank at four threads; that first attempt was stopped before
it wrote anything, and the top's new stream moved to a folder of its own.

The frozen check refuses a start that is the final layout itself, as this DEF is. The
configuration ``signoff/dingo_l1d_bank_eco.toml`` therefore starts from release 1.1's
routed netlist and keeps ports, netlist, clock tree and logic, with goals of no cell
added or resized.

Trial
-----

``signoff run signoff/dingo_l1d_bank_eco.toml --only lock,design,frozen,goals,rebuilt,equiv,rtl,structure,crossings,placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,ir,power -j 12``
(out ``build/signoff/trial_top``), with the new bank's views::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        33 of 33 items passed
    PASS  clocks       10 of 10 items passed
    ERROR power        0 of 1 items passed   (no report of the bank's own run yet)
    ERROR ir           0 of 1 items passed   (the same)
    ERROR goals        3 of 4 items passed   (the bench did not run, so no throughput)
    figures: setup_slack_ns=0.00598 hold_slack_ns=0.008727
    cells_added 0, cells_removed 0, cells_resized 0

The three errors are those of a partial run and passed in the whole runs (record
release-03).

Flat timing on the trial's parasitics (``make flat-timing flat-report`` with
``FLAT_TOP_SPEF`` and ``FLAT_BANK_SPEF`` on the two trial folders) passed: func setup
+5.7 ps at SS and hold +8.6 ps at FF, every bank +24.9 ps and +9.0 ps; shift at least
+3,965.0 ps and +8.8 ps. The top's side held the budget in force in every group and
placement, with 15.5 ps in hand late at SS (``rst_n``, bank 4) and 17.4 ps early at FF
(``ecc``, bank 2).

==========================  ==================  ==================
Figure                      release 1.1         release 1.2 trial
==========================  ==================  ==================
Top setup slack, SS         +6.0 ps             +6.0 ps
Top hold slack, FF          +8.7 ps             +8.7 ps
Flat func setup, SS         +5.7 ps             +5.7 ps
Flat func hold, FF          +8.6 ps             +8.6 ps
Bank setup slack, SS        +39.8 ps            +24.9 ps
Top's side, least late      15.2 ps             15.5 ps
==========================  ==================  ==================
