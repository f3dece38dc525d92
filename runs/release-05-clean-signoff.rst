Release 1.3 from a clean checkout
=================================

``make signoff`` ran on a fresh clone of commit 2c1b1f4, with ``build/`` a link to an
empty folder, from 15:05 to 17:27 UTC, and ended with status 0. It rebuilt release 1.0's
bank and top and release 1.1's budget ECO, laid out release 1.3's bank from the patched
copy, applied the top's ECO with that bank, ran the whole recorded sign-off of both
levels and then the project's own checks. CI ran on another clone of the same commit
beside it (record ci-05).

The run
-------

============================================  =============  ==========
Step                                          UTC (about)    Minutes
============================================  =============  ==========
Release 1.0's bank, synthesis to GDS, views   15:05 - 15:07  2
Release 1.3's bank, synthesis to GDS, proofs  15:07 - 15:09  2
of its synthesized and placed netlists,
views
Release 1.3's bank, whole sign-off,           15:09 - 15:40  31
``--record``
Top: release 1.0's flow and ECO, release      15:07 - 15:58  51
1.1's budget ECO, beside the bank
Top: release 1.3's ECO, GDS with the new      15:58 - 16:00  2
bank, proof of the routed netlist
Top, whole sign-off, ``--record``             16:00 - 17:23  83
Own checks                                    17:23 - 17:27  4
============================================  =============  ==========

The clone had no locked limits beside it, so both runs list ``lock`` as not applicable.
``signoff lock`` in the working tree at the same commit reported LOCK PASS (0 of 33
locked files missing or changed), and the top's release run below passed its lock check.

Bank (``signoff run signoff/l1d_bank_eco.toml -j 10 --record``)::

    PASS  frozen       4 of 4 items passed, 131 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 1234 s
    PASS  bench        15 of 15 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 1541 s
    PASS  ir           2 of 2 items passed, 1708 s
    PASS  mutants      2 of 2 items passed, 1810 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS l1d_bank_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

Setup +33.9 ps at SS and hold +8.7 ps at FF, IR drop VDD 0.32% and VSS 0.36%, power
74.3 mW on the workload, mutants 27 of 30 (2 others proved equivalent) and control 16 of
20, coverage 99.55% of lines and 97.94% of branches, clock latency 225.1 ps with 27.7 ps
of skew, 0 DRC violations beyond the stock markers. The frozen check against release
1.0's bank kept ports, pins, pin order and outline, and counted 5,220 cells added and
4,451 removed, within the goals. These equal the trial of record l1d_bank-12.

Branch coverage fell from 99.27% in release 1.2: the uncovered branches include the
probe's way into the tag-compare step and its return to the probe's lookup, which only
``probe_corrected`` reaches, under the fault harness and outside the sign-off bench. The
bank's survivors are those of release 1.2 and ``answer_dirty_next`` at the probe step
(record bench-10).

Top (``signoff run signoff/dingo_l1d_bank_eco.toml -j 12 --record``)::

    PASS  frozen       6 of 6 items passed, 522 s
    PASS  bench        16 of 16 items passed, 981 s
    PASS  slack        33 of 33 items passed, 1048 s
    PASS  lvs          7 of 7 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 1998 s
    PASS  ir           2 of 2 items passed, 2753 s
    PASS  routing      6 of 6 items passed, 3632 s
    PASS  drc          3 of 3 items passed, 4964 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dingo_l1d_bank_eco: 30 passed; not applicable: lock, antenna, faults, record

Setup +6.0 ps at SS and hold +8.8 ps at FF, IR drop VDD 1.51% and VSS 1.69%, power
608.4 mW, mutants 29 of 30 and control 17 of 20 (survivors 15, 94, 96, 99), coverage
99.74% of lines and 98.94% of branches, clock latency 488.9 ps with 34.9 ps of skew, 0
DRC violations with 633,978 markers of stock-block rules not judged. The frozen check
against release 1.1's top counted 18 cells added and none moved, resized or removed,
with 53 nets rerouted, within the goals. The routed top's netlist was proved equal to
the patched RTL before the run (``make eco-top-equiv``, EQUIVALENT). The two survivors
of the tag-compare step that an earlier draw kept (record bench-10) were caught.

Own checks
----------

``make -j1`` of the own checks, 17:23 to 17:27, all passed:

========================  ==========================================================
Check                     Result
========================  ==========================================================
eco-floorplan-check       OPEN: utilization 56.9% against 53% +- 3 (pending row);
                          keep-outs, pins, macros, layers, 4 chains of 4,456 flops pass
top-floorplan-check       pass: 860 x 430 um, channels 11.92 um, 8 chains
scan-shift-bank, -top     pass: bank 4 chains holding 4,456 flops, top 8 chains holding
                          12,632
reset-x, -bank, -top-     pass
netlist
slvt-check                top 10.46%, bank 5.16%, cache 6.49% of 294,285 cells
ir-split-check            VDD 0.32% + 1.51% = 1.83%, VSS 0.36% + 1.69% = 2.06%
latency-check             load hit 6, gang 3, way select 1 edge
flat-timing, flat-report  func +5.7 ps SS setup, +8.6 ps FF hold; shift +3,965.0 and
                          +8.8 ps; every port group within the budget in all eight
                          placements, at least 14.8 ps in hand late at SS (rst_n) and
                          10.7 ps early at FF (cfg); bank against top mean clock
                          arrival -18.9..+8.5 ps at SS, -0.9..+7.6 ps at FF
stuck-rtl, stuck-netlist  231 points on the RTL, 120 on the routed netlists
uncorr-rtl, -netlist      every point of the two-bit sweep passes
========================  ==========================================================

Flat timing read the banks' own paths at +53.7 ps setup at SS (banks 6 and 7) and
+10.4 ps hold at FF in every placement. The layout flow's own report of the top read
-56.4 ps of setup on its own extraction; the sign-off command's parasitics give the
figures above.

Hand-off
--------

``make handoff`` on the same databases, 17:29 to 17:32, built every view (bank LEF,
Liberty at three corners, netlist, SPEF and both budgets; the top's GDS, LEF, Liberty,
netlists, SPEF, SDC by mode and pin order; the flat timing reports), and ``make
handoff-compare`` passed: the committed south-edge pin order and both bank budgets equal
the built ones.

Top release run
---------------

``signoff run signoff/dingo_l1d_bank_eco.toml --release -j 14 --out
build/signoff/dingo_l1d_bank_eco.release`` ran by hand on the same databases, from a
second checkout of 2c1b1f4 beside the locked limits, with this record's
``runs/signoff.csv``, 17:51 to 19:08::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dingo_l1d_bank_eco: 32 passed; not applicable: antenna, faults

A first start at 17:34 stopped 38 s in on a full disk, which older build folders had
filled; they were removed and the run started again.

What was not run
----------------

* The bank's ``signoff run --release`` of release 1.3 was not run; its recorded whole
  run is above.
* The held-word and tag-compare cases ran on the RTL only, not on the routed netlists.
