Release 1.2 from a clean checkout
=================================

``make signoff`` ran on a fresh clone of commit 52ee227, with ``build/`` a link to an
empty folder, from 06:24 UTC. It rebuilt release 1.0's bank and top and release 1.1's
budget ECO, laid out release 1.2's bank from the patched copy, applied the top's ECO of
release 1.2, ran the whole recorded sign-off of both levels and then the project's own
checks. CI ran on another clone of the same commit beside it (record ci-04).

The run
-------

============================================  =============  ==========
Step                                          UTC            Minutes
============================================  =============  ==========
Release 1.0's bank, synthesis to GDS, views   06:24 - 06:27  3
Release 1.2's bank, synthesis to GDS, proofs  06:27 - 06:31  4
of its synthesized and placed netlists,
views
Release 1.2's bank, whole sign-off,           06:31 - 07:01  30
``--record``
Top: release 1.0's flow and ECO, release      06:27 - 07:21  54
1.1's budget ECO, beside the bank
Top: release 1.2's ECO, GDS with the new      07:21 - 07:24  3
bank, proof of the routed netlist
Top, whole sign-off, ``--record`` (waited     07:43 - 08:57  74
for the lock of the bank's release run)
Own checks                                    08:57 - 09:01  4
============================================  =============  ==========

Bank (``signoff run signoff/l1d_bank_eco.toml -j 10 --record``)::

    PASS  frozen       4 of 4 items passed, 137 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  drc          3 of 3 items passed, 1469 s
    PASS  ir           2 of 2 items passed, 1648 s
    PASS  mutants      2 of 2 items passed, 1745 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS l1d_bank_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup +20.9 ps at SS and hold +8.3 ps at FF, IR drop VDD 0.32% and VSS 0.36%, power
74.2 mW on the workload, mutants 28 of 30 and control 16 of 20, coverage 99.54% of lines
and 99.27% of branches, clock latency 220.7 ps with 34.7 ps of skew, 0 DRC violations
beyond the stock markers. The frozen check against release 1.0's bank kept ports, pins,
pin order and outline, and counted 4,460 cells added and 3,275 removed, within the
goals. The figures equal those of the trial of record l1d_bank-11.

The bank's release run (``signoff run signoff/l1d_bank_eco.toml --release -j 10 --out
build/signoff/l1d_bank_eco.release``) ran by hand on the same databases, 07:10 to
07:47, and held the sign-off lock, so the top's recorded run waited for it::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l1d_bank_eco: 31 passed; not applicable: antenna, levels, faults

Top (``signoff run signoff/dingo_l1d_bank_eco.toml -j 12 --record``)::

    PASS  frozen       6 of 6 items passed, 505 s
    PASS  slack        33 of 33 items passed, 775 s
    PASS  bench        16 of 16 items passed, 888 s
    PASS  lvs          7 of 7 items passed, 1686 s
    PASS  mutants      2 of 2 items passed, 1693 s
    PASS  ir           2 of 2 items passed, 2731 s
    PASS  routing      6 of 6 items passed, 3197 s
    PASS  drc          3 of 3 items passed, 4422 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dingo_l1d_bank_eco: 31 passed; not applicable: antenna, faults, record

Setup +6.0 ps at SS and hold +8.8 ps at FF, IR drop VDD 1.50% and VSS 1.69%, power
607.9 mW, mutants 29 of 30 and control 17 of 20 (survivors 15, 93, 95, 98), coverage
99.74% of lines and 99.64% of branches, 0 DRC violations with 636,505 markers of
stock-block rules not judged. The frozen check against release 1.1's top counted 14
cells added and none moved, resized or removed, with 46 nets rerouted, within the goals.
The routed top's netlist was proved equal to the patched RTL before the run
(``make eco-top-equiv``, EQUIVALENT). The top's ``--release`` run was not run.

Own checks
----------

``make -j1`` of the own checks, 08:57 to 09:01, all passed:

========================  ==========================================================
Check                     Result
========================  ==========================================================
eco-floorplan-check       OPEN: utilization 56.8% against 53% +- 3 (pending row);
                          keep-outs, pins, macros, layers, 4 chains of 4,398 flops pass
top-floorplan-check       pass: 860 x 430 um, channels 11.92 um, 8 chains
scan-shift-bank, -top     pass: bank 4 chains of 1,098 to 1,100, top 8 of 198 to 10,573
reset-x, -bank, -top-     pass
netlist
slvt-check                top 10.46%, bank 9.20%, cache 9.51% of 297,609 cells
ir-split-check            VDD 0.32% + 1.50% = 1.83%, VSS 0.36% + 1.69% = 2.05%
latency-check             load hit 6, gang 3, way select 1 edge
flat-timing, flat-report  func +5.7 ps SS setup, +8.3 ps FF hold; shift +3,965.0 and
                          +8.3 ps; every port group within the budget in all eight
                          placements, at least 3.5 ps in hand late at SS (rst_n);
                          bank against top mean clock arrival -23.1..+4.1 ps at SS,
                          -4.3..+4.0 ps at FF
stuck-rtl, stuck-netlist  231 points on the RTL, 120 on the routed netlists
uncorr-rtl, -netlist      every point of the two-bit sweep passes
========================  ==========================================================

The layout flow's own report of the top read -53.0 ps of setup and +5.2 ps of hold on
its own extraction; the sign-off command's parasitics give the figures above.

Hand-off
--------

``make handoff`` on the same databases, 09:02 to 09:05, built every view (bank LEF,
Liberty at three corners, netlist, SPEF and both budgets; the top's GDS, LEF, Liberty,
netlists, SPEF, SDC by mode and pin order; the flat timing reports) and its comparison
passed: the committed south-edge pin order and both bank budgets equal the built ones.

What was not run
----------------

The top's ``signoff run --release`` of release 1.2 was not run: it takes about as long
as the recorded run, which ended at 08:57. The held-word cases of the retired way ran on
the RTL only, not on the routed netlists.
