Integration notes
=================

dingo-l1d is handed over as one hardened block, ``dingo_l1d``, of 860 x 430 um in
ASAP7. It contains eight placed copies of the hardened bank ``l1d_bank`` and 128 SRAM
macros. The load-store unit and the L2 connect on the south edge and APB on the west
edge. The ports, registers and ordering rules are in the *Interface specification*, and
the structure and budgets in the *Design plan*.

Views
-----

=============  ==================================================================
View           Contents
=============  ==================================================================
GDS            ``dingo_l1d`` with the eight banks merged in
LEF            abstract of ``dingo_l1d`` (outline, pins, obstructions, supply)
Liberty        one timing view per corner, slow (SS, 0.63 V, 100 C) and fast
               (FF, 0.77 V)
Netlist        routed Verilog netlist of the top and of the bank
SPEF           extracted parasitics of both levels, one file per level and corner
SDC            constraints of the modes ``func`` and ``shift``
=============  ==================================================================

The bank's abstract and its one budget, the run records and the flat timing reports
are handed over with them. The kit has no GDS for the SRAM macros
(``fakeram7_64x256``, ``fakeram_32x46``). The GDS holds them as cells without layout,
and their power and timing figures are estimates from typical-only views.

Pins
----

Every load, store, speculation-alert, fill, eviction and probe pin sits on the south
long edge, in the load-store unit's order: ld0, ld1, st and spec, then fill, evict and
probe. The clock, reset and scan pins (``rst_n``, ``scan_en``, ``scan_in``, ``clk``,
``scan_out``) sit between the spec and fill pins, with ``clk`` at the middle of the
edge. The order is generated from the port tables of the *Interface specification*
into ``flow/dingo_l1d/pin_order.txt``, and the core's floorplan takes it from there.
The APB pins (``apb_pclk``, ``apb_presetn`` and the APB3 signals) are on the west edge,
within the logic strip and beside the register block.

The budgets in the *Design plan*, section Interfaces, count from the mean clock arrival
at the cache's registers. They assume a ``BUFx4_ASAP7_75t_R`` driver on every input,
and a load of 10 fF on the core-side and APB outputs and 20 fF on the L2 outputs.

Clocking
--------

The clock tree of the cache starts at its ``clk`` pin and balances the top's flops
against the banks' internal insertion delay. The core's tree must reach the ``clk`` pin
early by the cache's insertion delay, which will be given here once it is measured. It
has not been measured yet.

``apb_pclk`` is a separate 100 MHz clock, asynchronous to ``clk``. Every crossing
between the two is inside the cache.

Resets
------

``rst_n`` resets the core-clock domain and ``apb_presetn`` the APB domain. Both are
active low and synchronized inside the cache, and either can be asserted alone at any
time. What each does to the other domain is given in the *Interface specification*,
section Resets, with the shortest reset and the rule that the domain's clock runs
while its reset is asserted.

Scan
----

The cache has eight scan chains at its ports (``scan_in[7:0]``, ``scan_out[7:0]``),
which pass through the banks' chains and the top's flops. ``scan_en`` = 1 selects
shift, in which every clock runs at 100 MHz. Each chain holds flops of one clock domain,
and chain 7 holds the APB-domain flops alone. The *Interface specification*, section
Clock, reset and scan, gives which banks each chain passes through.
The kit's scan flop has only an inverted output, so data may invert along a chain. The
chain lengths will be given here once the chains are stitched.

Power
-----

VDD and VSS enter at the supply bumps on M9 and are spread by the top's mesh on M8 and
M9. Signals route on M1 to M7. The cache's own grids take the whole static IR-drop
limit of 3%, counted from the bumps, as the *Design plan*, section Power, shares it out
(2.0% in the top, 1.0% in the bank). The workload run on the routed top gives
606 mW, of which 74 mW in each bank, so each rail carries about 0.87 A.

Below the mesh every step down is a strap crossing the strap beneath it, so each via
array lies between two straps and no stacked via leaves a pad on M6 or M7:

=====  ==========  ==========  ===================================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ===================================================
M9     1.6         20          VDD and VSS straps, north-south, the block's pins
M8     1.2         5           east-west, across the whole die
M7     0.544       12.117      VDD and VSS pairs, 0.16 um apart, north-south, with
                               one pair over the middle of every bank
M6     0.288       21.6        pairs in the strip, the end margins and the channel
                               between the rows (over a bank, the bank's own M6
                               straps at 4.32 um take their place)
M5     0.12        4.32        on the rows, joined to the M1 and M2 rails
=====  ==========  ==========  ===================================================

The M7 pitch is a sixteenth of the bank pitch of 193.872 um. Each bank draws about
106 mA through its 38 M6 straps of each rail, which are 1.3 ohm/um, and the drop
analysis takes each strap's share at its midpoint. A pair over the middle of the bank
takes that current up at once, and 16 um of M7 between pairs leave the north banks'
M7 spans over the south row enough open tracks. Cut pitches of 0.078 um on V6 and
0.114 um on V8 keep the via arrays within the kit's spacing rules.

Supply bumps
~~~~~~~~~~~~

The bump model follows the *Design plan*, section Power, which counts the top's static
drop from the real supply bumps on M9. The cache is a block of the core and has no
package of its own, and no package drawing is given for it. We assume that the chip is
a flip-chip die whose area array of bumps covers the cache as it covers the rest of the
core, so the supply enters from above every part of the cache and not from its edges.
For that array we take 16 um pads on a 40 um pitch per rail, with the two rails in a
checkerboard. Feeding the check at every M9 strap instead would hide the drop along the
mesh between bumps, and feeding it at the die's edge would stand for a wire-bonded
package, which a block inside a core does not have. The model is part of the limit and
is not changed to meet it.

Each rail has its own square grid of pads on the M9 straps, and the VSS grid is offset
from the VDD grid by half a pitch in both directions. Every pad is centred on an M9
strap of its own net. The VSS straps lie 3.6 um west of the VDD straps, so each VSS pad
moves that far west from its grid place onto its strap. A pad that would stand outside
the die or over no strap of its net is left out. A pad feeds its strap over its whole
width, so the drop check takes three feed points on each strap under a pad.

==========================  ========================================================
Item                        Value
==========================  ========================================================
Pad                         16 x 16 um
Pitch of each rail          40 um in x and in y
First VDD pad               on the westmost VDD strap, 20 um above the die's south edge
VSS grid                    20 um north and 16.4 um east of the VDD grid
Pads on the top             242 VDD and 210 VSS
Feed points                 3 per pad on each strap under it (pad's south edge,
                            middle and north edge)
==========================  ========================================================

``scripts/bump_sources.py`` places the pads on the straps of the routed top's DEF and
writes their feed points into ``signoff/dingo_l1d.bumps.toml`` (``make bump-sources``),
which the top's sign-off configuration includes. It must be run again whenever the
top's grid changes. The file now in place was written from the routed top of record
dingo_l1d-12.

Not yet closed
--------------

* The top's sign-off: the whole run on the ECO database of record dingo_l1d-16, run B,
  is record dingo_l1d-17. Before the ECO the sign-off command timed setup at -7.8 ps at
  SS on bank 7's responses into the ld0 response queue, and hold at +0.3 ps at FF.
* Flat timing: -7.4 ps of setup at SS on the same responses and -0.2 ps of hold at FF on
  ``st_req_addr`` (*Partition budget*, second flat run). The rebudget of the bank's ports
  waits for these.
* The cache's clock insertion delay. After routing, the top's registers see the clock
  497 ps after ``clk`` on average at SS and 298 ps at FF (routed clock report of run B),
  and the banks' registers within 23 ps of that at SS and 8 ps at FF.
* Scan chains: chains 0 to 5 run from their scan input into one bank (4,138 flops) and
  on through 1,777 of the top's flops (1,772 in chain 3), chain 6 through banks 6 and 7
  and 1,777 top flops (10,053 in all), and chain 7 through the 198 APB-domain flops.
