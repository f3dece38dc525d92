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

Whole sign-off
--------------

The whole sign-off with ``--record`` then ran on this layout (``make signoff-bank``,
12:41 to 13:05 UTC)::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

==============================  ==================  ==================
Figure                          l1d_bank-07         l1d_bank-08
==============================  ==================  ==================
IR drop, VDD / VSS              0.32% / 0.41%       0.32% / 0.36%
Power, workload                 74.2 mW             74.2 mW
Mutants, all / control          28 of 30 / 16 of    28 of 30 / 16 of
                                20                  20
Coverage, lines / branches      99.52% / 98.85%     99.52% / 98.85%
Wire                            0.52 m              0.53 m
==============================  ==================  ==================

``runs/signoff.csv`` now holds this run's figures for the bank. The top's whole run on
the rebudget (record dingo_l1d-19) has not been made.
