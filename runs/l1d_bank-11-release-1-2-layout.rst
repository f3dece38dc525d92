Bank of release 1.2, laid out again
===================================

Release 1.2's mends did not fit release 1.0's routed bank as an ECO (record
l1d_bank-10), so the bank's own flow lays it out again from the patched copy of the RTL
(``make eco-bank-layout``, build folder ``build/l1d_bank_12``). The floorplan, pin,
macro and grid scripts, the constraints and the flow settings are release 1.0's, so the
outline, ports, pins and pin order are release 1.0's too; the top's eight placements and
the bank budget rest on them.

Trial
-----

From this commit's patched copy, at 8 threads, in about 5 minutes from synthesis to the
views.

=====================================  ==================  ===================
Figure                                 Release 1.0 bank    Release 1.2 bank
=====================================  ==================  ===================
synthesized cells                      21,708              22,631
registers                              4,138               4,398
starting utilization                   56.2%               56.8%
global route                           no edge short       742 edges over the
                                                           adjusted capacity,
                                                           all with free tracks
detailed route violations              0                   0
setup, flow's extraction, SS           not recorded        +1.6 ps
hold, flow's extraction                not recorded        +8.4 ps
setup, sign-off, SS                    +39.8 ps            +20.9 ps
hold, sign-off, FF                     +9.0 ps             +8.3 ps
register clock insertion, SS mean      223.2 ps            221.8 ps
=====================================  ==================  ===================

The sign-off figures of release 1.2 are from ``signoff run signoff/l1d_bank_eco.toml
--only slack,electrical,frozen``: slack 36 of 36 and electrical 13 of 13 items passed.
The frozen check against release 1.0's final DEF, keeping ports, pins, pin order and
outline, passed 4 of 4 and counted 4,460 cells added, 3,275 removed, 15,120 resized and
23,487 moved, 32,901 nets rerouted; the bank's configuration takes the first two counts,
with a small margin, as its goals. The synthesized and placed netlists are proved equal
to the patched RTL (``bank-equiv``, ``bank-equiv-placed`` in the folder).

The starting utilization stays a miss against the specification's 53% +- 3, as for
release 1.0 (``signoff/pending``).
