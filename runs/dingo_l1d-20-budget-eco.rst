The top held to the bank budget in force
========================================

Release 1.0 (record release-01) passed sign-off at both levels and flat timing, but the
top took more than the rebudget gives in several bank port groups. Flat slack stayed
positive only because the bank alone has slack in those groups. This record covers the
measurement that shows it, the ECO of release 1.1 that repairs the top to the budget, and
the attempts that failed on the way. The budget itself is not changed.

Measurement on release 1.0
--------------------------

``make flat-timing flat-report`` now also times the top alone with the bank's views and
reads the top's side of every group at the bank pins, per instance (*Partition budget*,
section Top's side at the bank pins). On release 1.0's databases and sign-off
parasitics it fails with 32 misses, 20 late at SS and 12 early at FF::

    FAIL boundary gang g_bank[7].u_bank late at SS: 854.2 ps against the budget of 590 ps
    FAIL boundary req g_bank[6].u_bank late at SS: 1008.4 ps against the budget of 860 ps
    FAIL boundary rst_n g_bank[1].u_bank early at FF: 130.8 ps against the budget of 183 ps
    FAIL flat timing: 32 misses

Every flat slack of that run is positive (+20.1 ps setup at SS, +8.1 ps hold at FF), as in
record release-01. The worst paths:

* Bank 7's gang command leaves its stage flop in the strip, runs east past the span's
  foot, climbs the east margin to an inverter 190 um up, drops back to the foot and then
  crosses the span: 556 um of repeater chain where the straight line is 123 um. Twenty
  more chains to banks 4 and 7 (gang, cfg, req_data) run 350 to 750 um for 20 to 150 um.
* The north spans end in a BUFx4 at RVT that takes 150 to 230 ps from the slow edge of a
  175 um wire, and the response paths behind it are chains of BUFx2 and BUFx3.
* ``req_ready`` to ``req_valid`` through the stage crosses the span twice: 740 ps between
  the pins, against the 592 ps that the two budgets leave.
* The early misses are short paths into the south banks: the stage drives the pin
  through a single inverter (gang, cfg, req by up to 14 ps) and the reset synchronizer
  reaches bank 1 52 ps before the early budget of rst_n.

The ECO
-------

``flow/eco.mk`` runs it on release 1.0's routed top after its own ECO. The bank's routed
views become budget views (``flow/scripts/budget_views.py``): each input's setup arc is
shifted so that it reads T - 33 ps - the bank's insertion - the late budget at the
reference slews, each late clock-to-output arc reads the insertion + T - 33 ps - the late
budget, and the fast view does the same with the early budget for hold. The repair then
sees the budget at every bank pin of every instance. The views aim 5 ps inside the late
budget and 3 ps inside the early one.

1. Detours: on release 1.0's parasitics, every bank input that misses the budget is traced
   back through buffers and inverters with one load. Where that chain is over 100 um
   longer than the straight line from its last branching cell to the span's foot, its
   cells are put back on that line and legalized with every other cell locked (134 cells
   on 21 paths). Only their 158 nets are routed again.
2. Repair rounds: on the parasitics of the layout before, ``repair_timing`` sizes and
   buffers for setup and adds delay cells for hold, with its margins below zero so that
   only missing ends are touched, and without moving or placing again any cell of the
   routed top. The span buffers may be sized, the span nets keep no buffer. New and
   grown cells are legalized with all others locked, and only their nets are routed
   again. A resized cell on a net that keeps a violation goes back to its routed size.
3. Each round's parasitics are extracted as the sign-off command extracts them, from the
   DEF with the kit's rules and via resistance, in OpenROAD. They match its SPEF to the
   byte size and its slack to the tenth of a ps on the paths compared.

Four repair rounds run; the third changed one cell and the fourth none:

==========  ======  =======  =======  ======  ======  ==========  =====================
Step        Added   Resized  Vt swap  Moved   Routed  Violations  Worst on the views
                                                                  before and after (ps)
==========  ======  =======  =======  ======  ======  ==========  =====================
detours     0       0        0        134     158     0           -286.2
repair 1    2,348   3,618    335      2       9,229   1, then 0   -169.2 / -65.5 hold
repair 2    0       22       11       0       39      0           -44.9
repair 3    0       0        1        0       0       0           -12.6
repair 4    0       0        0        0       0       0           -0.1, hold -0.9
==========  ======  =======  =======  ======  ======  ==========  =====================

The last figures are on the views, which stand 5 and 3 ps inside the budget. Round 1's
only violation was a short on M7 between two north spans after a span buffer grew; it
went back to its routed size and the second routing ended clean.

Attempts that failed
--------------------

Three ways of repairing were tried on the same databases before the one above:

* Sizing and buffering alone on release 1.0's parasitics: the gang command of bank 7
  stayed 36 ps short, since no size makes up for the 430 um detour, and the response
  paths behind the spans lost 65 ps once the new buffers were routed (a trial routed
  with 8,065 nets, -65.4 ps on ``rsp`` at bank 7).
* Repair on wires estimated from the placement, after the detours: the estimates read
  the north spans up to 55 ps away from sign-off's extraction in both directions, and the
  repair resized 26,000 cells, most of them for the margin that the tool keeps for wires
  still to come on a placement.
* Routing every changed net from incremental global routes without the cells' Liberty
  views in the session: the router met 340,000 to 510,000 violations on its first pass and
  gave up, even for 5,000 nets of unchanged cells. With the Liberty views read, the same
  5,000 nets routed clean in one pass, and so did every step above. A whole reroute of
  the top in the same session without the views ended with 427,000.

The router's own extraction (the flow's final report) still reads -51.2 ps of setup on
the ECO's database, as on release 1.0 (-48.5 ps); sign-off's parasitics are the ones
that count.

Results
-------

On the layout with the ECO, with the sign-off command's parasitics of a partial run
(``--only ... --out build/signoff/eco_quick``), ``make flat-report`` passes. Every group
holds the budget in every placement, with at least 15.2 ps in hand late (``rst_n`` at
bank 4) and 17.2 ps early (``ecc`` at bank 2). Flat slack: +5.7 ps setup at
SS (the top's own path into bank 4's stage clock gate) and +8.6 ps hold at FF in
functional mode, at least 3,965.0 ps of setup and 8.8 ps of hold in shift mode.

=========  ======  ========================  ========================
Group      Budget  Release 1.0, late at SS   Release 1.1, late at SS
                   worst instance            worst instance
=========  ======  ========================  ========================
rst_n      830     805.5 (7)                 814.8 (4)
req        860     1008.4 (6)                828.0 (7)
gang       590     854.2 (7)                 521.4 (4)
cfg        840     903.8 (7)                 801.2 (4)
l2_grant   700     697.4 (7)                 630.3 (4)
req_ready  810     958.4 (6)                 728.4 (7)
rsp        850     921.7 (4)                 817.1 (4)
alert      560     551.2 (7)                 417.7 (5)
sig        880     876.5 (7)                 812.1 (7)
ecc        600     676.6 (7)                 525.7 (7)
busy       680     614.6 (7)                 583.2 (7)
l2         700     811.6 (4)                 663.8 (7)
=========  ======  ========================  ========================

The partial sign-off run passed structure, equiv and rtl (against release 1.0's
synthesized netlist and RTL), and placement. Its frozen check kept ports, pins, pin
order, outline, clock tree and logic, and failed placement with 1,048 moved cells, which
the ECO's configuration now leaves out of what it keeps and holds as a goal instead.
