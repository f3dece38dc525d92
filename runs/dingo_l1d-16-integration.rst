The top with the request stage, the clock trunk and the crossing-strap grid
=========================================================================

The top was built again from synthesis with everything that had landed since record 10:
the request stage (record 15), the bank with its output registers at the pins (records
l1d_bank-06 and -07), the clock trunk (record 11), the crossing-strap grid and its span
slots (record 12), the scan chains stitched from each scan input into its bank, and the
ECO that sizes drivers on the sign-off command's parasitics (record 14). Both runs used
the committed flow at four threads.

Run A
-----

Global routing overflowed by 12,006 tracks, with 1.9% of the die over 100% and the
tightest spot at (562, 90), the lane above the strip. Detailed routing fell from 29,171
violations to 8,739 after two passes and stayed there. Almost all of them were M7 shorts
between the north banks' spans. The routed repair's incremental routing then cleared
them, and the routed top had no violation.

The flow's own report of the routed top read -435.5 ps on the path-delay group, -35.1 ps
on ``clk`` and -3,209 ns of total slack. The path-delay group was ``scan_en``: the bound
of one core period without clock latency that we had given it after placement made it
miss into every scan flop's enable. Neither sign-off mode times ``scan_en``, which both
hold by case analysis, so the flow constraints now leave it out of timing altogether
(repair still keeps its net within slew and load).

The clock report, with the trunk's estimate of record 11 run D unchanged, gave:

=============  ============  ============
Banks          Offset, SS    Offset, FF
=============  ============  ============
0 to 3         +40.2..+51.6  +7.7..+13.9
4 to 7         +0.8..+4.9    -4.1..-1.1
=============  ============  ============

The south banks' branches run along the lane under the south row and routed later than
the tree's estimate, as in record 11. ``CLOCK_ROW_AIM`` now lets each row's pins aim
earlier than the latest pin. From run A the south row aims 45 ps earlier at SS and 10 ps
at FF.

Run B
-----

Run B is run A with both changes. Global routing overflowed by 13,992 tracks, with 3.1%
of the die over 100% at (246, 90). Detailed routing went 235,378, 653, 684, 2,053, 134, 0
violations in six passes, and the routed repair's rounds routed clean each time::

    Routed: setup slack -18.794, total -69.154, hold slack -1.010, pins at or over limits 3976.
    Round 1 kept: setup slack -10.915, total -32.352, hold slack 5.308, pins at or over limits 43.
    Round 2 kept: setup slack 1.438, total 0.000, hold slack 5.313, pins at or over limits 32.

=================================  ==============  ==============  ==============
Figure                             Run E (rec. 9)  Run A           Run B
=================================  ==============  ==============  ==============
WNS, ``clk``, SS (flow)            -287.9 ps       -35.1 ps        +2.1 ps
TNS, SS (flow)                     -192.0 ns       -3,209 ns       0
Hold, FF (flow)                    +6.3 ps         +6.7 ps         +4.6 ps
Top registers, mean at SS / FF     817 / 506 ps    483 / 296 ps    497 / 298 ps
Bank offsets, SS                   up to 94 ps     up to 51.6 ps   -8.2..+9.4 ps
Bank offsets, FF                   up to 57 ps     up to 13.9 ps   -6.4..+0.8 ps
Hold buffers (placed)              8,334           4,122           3,567
Repair buffers (placed)            20,887          23,618          24,319
Placed cells                       69,357          74,120          74,333
Design area                        245,407 um2     246,793 um2     246,747 um2
=================================  ==============  ==============  ==============

The clock and cell figures come from ``flow/dingo_l1d/clock_report.tcl`` and
``flow/scripts/cell_split.py`` on the routed DEF. The logic count grew by the request
stage (12,632 flops against 9,267). The hold buffers fell by more than half against run E,
because ``scan_en`` no longer has hold paths and the banks no longer come early.

Every bank's clock offset is within its target in run B, at both corners. Run B's routed
top goes on to the ECO and the sign-off below.

The ECO of run A
----------------

The ECO read the sign-off command's parasitics and sized 177 drivers, most of them span
drivers up to ``BUFx24``, whose far ends read up to 483 ps of slew at SS. Its detailed
routing stopped at 971 violations for three passes, all M7 shorts between three of the
sized spans, and fell to 5 by the eighth pass. A second routing of the three nets from
their guides, tried once, made it worse (313 to 335 violations), and was taken out. Run
A's ECO was stopped there, since run B replaced it.

Unchecked and open
------------------

* The overflow at global route is higher than in run E (3.1% of the die over 100% in run
  B against 0.1%), mostly in the lane above the strip where the request stages sit.
  Detailed routing still converged.
* Detailed routing of run A stalled on span shorts that only a later incremental route
  cleared. The cause was not found.
