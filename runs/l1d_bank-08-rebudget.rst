The bank closed against the rebudget
====================================

The third flat run (doc/budget.rst, on the top of record dingo_l1d-18 and the bank of
record l1d_bank-07) gave every port group a rebudget by the method of the partition
budget: the worst needed delay plus 20 ps, rounded up to 10 ps, and the least early
delay given. The scan groups keep the first budget, since shift mode leaves over 4 ns
of slack in every placement and the layout times them at the functional period. Two
groups needed more than the bank of record 07 left: ``rsp`` 850 ps against 844.1 ps and
``sig`` 880 ps against 869.9 ps.

The rebudget now stands in the bank's constraints (``constraints/l1d_bank.common.tcl``,
one line a group) and in its sign-off configuration (one ``[[timing.port]]`` entry a
group, under a first entry that bounds every port). The bank was built again from
synthesis by the committed flow at eight threads.

Result
------

The flow closed the bank against the rebudget: routed setup +17.6 ps at SS and hold
+9.3 ps at FF in the flow's own extraction, detailed routing with no violation. Global
routing overflowed by 1,672 tracks (2.0% of the die over 100%), as in the earlier runs.

The sign-off command's checks of timing on this layout
(``signoff run signoff/l1d_bank.toml --only parasitics,slack,electrical,clocks,sdc``)::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL l1d_bank (not signed off): 5 passed

==============================  ==================  ==================
Figure                          l1d_bank-07         l1d_bank-08
==============================  ==================  ==================
Budget                          first (850 / 550)   rebudget
Setup slack, SS, func           +28.0 ps            +39.8 ps
Hold slack, FF, func            +6.7 ps             +9.0 ps
Clock latency / skew, SS        225 / 54 ps         222 / 31 ps
Placed cells                    27,028              26,798
Hold buffers                    1,456               1,204
Repeaters and repair buffers    3,509               3,471
==============================  ==================  ==================

Flat timing of this bank in all eight placements of the top built against it passes
(record dingo_l1d-19).

Not run
-------

The whole sign-off of this bank with ``--record`` (drc, lvs, bench, mutants, power,
IR and the rest) was not run, since the top's whole run held the machine; it is the
first step of the next ``make signoff``. ``runs/signoff.csv`` still holds the figures of
record l1d_bank-07.
