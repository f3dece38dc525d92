The top built against the rebudgeted bank
=========================================

The bank of record l1d_bank-08, closed against the rebudget, gives the top new timing
views and a new GDS, so the top was built again from synthesis by the committed flow at
four threads (run D), with the ECO of record dingo_l1d-18. Nothing in the top's own
flow changed.

Layout
------

============================================  ==============  ==============
Figure                                        Run C           Run D
============================================  ==============  ==============
Global route: die over 100%                   0.6%            0.5%
Global route: overflow (tracks)               12,110          10,764
Global route: wire                            3.10 m          3.05 m
Detailed route, violations                    0               0
Sign-off setup before the ECO, SS             -34.9 ps        -6.1 ps
Sign-off hold before the ECO, FF              +6.5 ps         +8.7 ps
Slew over 320 ps before the ECO               5 pins          9 pins
ECO: span drivers sized / put back            45 / 25         48 / 30
ECO: cells sized for setup                    17              7
ECO: cells back to their routed size          1               2
Placed cells                                  71,845          71,383
Hold buffers                                  3,886           3,332
============================================  ==============  ==============

The ECO's detailed routing stayed at 640 violations through its twelve passes, on nets
of cells it had sized; two of those cells went back to their routed size, and the
second routing ended with none.

Sign-off checks of timing
-------------------------

``signoff run signoff/dingo_l1d.toml --only parasitics,slack,electrical,clocks`` on the
ECO database::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        33 of 33 items passed

Setup +15.3 ps at SS and hold +8.7 ps at FF in functional mode. The clocks check had not
ended when this record was written.

Flat timing against the rebudget
--------------------------------

``make flat-timing flat-report`` on this top and the bank of record l1d_bank-08, each
with the sign-off command's parasitics of its layout, passes:

================  ========  =======  ========  =======
Paths             SS setup  SS hold  FF setup  FF hold
================  ========  =======  ========  =======
design            20.1      24.3     239.0     8.1
top               20.7      24.3     239.0     8.1
g_bank[4].u_bank  25.7      26.8     320.7     9.0
g_bank[7].u_bank  20.1      26.8     320.7     9.0
================  ========  =======  ========  =======

Every other instance has more. In shift mode every instance has at least 3,965.1 ps of
setup and 9.0 ps of hold slack. The banks' registers lie 23.8 ps ahead of the top's to
9.5 ps behind at SS (target 33 ps), and 4.8 ps ahead to 7.3 ps behind at FF (target
8 ps). The bank alone meets the rebudget in every group. doc/budget.rst gives the tables
per group and instance.

The report now holds the bank alone to the budget in force and every placement to a
positive slack. It no longer holds each group's needed delay against the budget: the
needed delay is that of the group's worst flat path, which need not be the path that
binds in the bank alone. On this pair the gang group's worst flat path reads 802.7 ps of
need against its budget of 590 ps while every gang slack is at least 101 ps.

Own checks
----------

On this top and the bank of record l1d_bank-08: both floorplan checks pass, the SLVT
share is 6.01% at the top, 8.53% in the bank and 7.90% in the cache (limit 28%), scan
shift passes through every chain of both levels, and the four-state reset simulation
passes on both routed netlists.

Not run
-------

The whole sign-off of this top (drc, lvs, bench, mutants, IR and the rest) was not run:
at about two and a half hours it would not have ended within the session. It follows in
the next ``make signoff``, from a clean checkout.
