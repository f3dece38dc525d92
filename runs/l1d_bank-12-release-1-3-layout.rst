Bank of release 1.3, laid out again
===================================

Release 1.3's mend of the sequencer's tag compares (``eco/way_compare-rtl.patch``, record
bench-10) adds a step and 58 flops to the bank's control. Like release 1.2's bank, the
bank is laid out by its own flow from the patched copy of the RTL (``make
eco-bank-layout``), now in the build folder ``build/l1d_bank_release``. The floorplan,
pin, macro and grid scripts, the constraints and the flow settings are release 1.0's, so
the outline, ports, pins and pin order are release 1.0's too.

Trial
-----

From the patched copy at commit 4da9141, at 8 threads, in about 2 minutes from synthesis
to the views, on this machine.

=====================================  ==================  ===================
Figure                                 Release 1.2 bank    Release 1.3 bank
=====================================  ==================  ===================
synthesized cells                      22,631              22,829
registers                              4,398               4,456
starting utilization                   56.8%               56.9%
detailed route violations              0                   0
setup, flow's extraction, SS           +1.6 ps             +15.6 ps
hold, flow's extraction                +8.4 ps             +10.4 ps
setup, sign-off, SS                    +20.9 ps            +33.9 ps
hold, sign-off, FF                     +8.3 ps             +8.7 ps
register clock insertion, SS mean      221.8 ps            226.8 ps
register clock insertion, FF mean      117.2 ps            121.0 ps
=====================================  ==================  ===================

The sign-off figures are from ``signoff run signoff/l1d_bank_eco.toml --only
slack,electrical,frozen``: slack 36 of 36 and electrical 13 of 13 items passed. The
frozen check against release 1.0's final DEF, keeping ports, pins, pin order and outline,
passed 4 of 4 and counted 5,220 cells added, 4,451 removed, 15,216 resized, 22,327 moved
and 32,897 nets rerouted. The bank's configuration takes 5,400 added and 4,600 removed as
its goals. The synthesized netlist is proved equal to the patched RTL (``make
eco-bank-equiv``, EQUIVALENT), and the flow's own proofs of the synthesized and placed
netlists passed in the folder. The floorplan check (``make eco-floorplan-check``) passed
every item but the starting utilization, which stays open as listed in
``signoff/pending``.

Clock insertion and the budget
------------------------------

The tree builder put the registers about 5 ps later at SS and 4 ps later at FF than in
release 1.2's bank. The bank budget's delays are taken from the registers' mean clock
arrival, so they are unchanged; the two committed budget files carry the new insertion
in their header (``make handoff-compare`` fails until they do). The top's partial
sign-off with this bank read the same worst slacks as with release 1.2's (record
dingo_l1d-23), and flat timing of the release run reads every placement.

Not checked
-----------

* The layout was not compared with release 1.2's bank cell by cell; the frozen check
  compares it with release 1.0's.
