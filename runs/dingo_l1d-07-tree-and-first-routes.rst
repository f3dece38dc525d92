Clock tree and first routes of the top
=======================================

We took the placement of the previous record through the clock tree, global routing and
two detailed routing attempts. The inputs were the same as in run E of that record (top
RTL with the bank-side registers, the routed bank's views, the 860 x 430 um floorplan),
placed again because the placement repair had moved its pricing into the tool layer.
Placement, tree and global routing ran on eight threads, detailed routing on four.

Clock tree
----------

The tree runs from clk at the middle of the south edge to the eight bank clock pins and
the top's 9,069 core registers. The bank views carry the bank's own insertion delay, and
the tree builder used it to clock the bank pins early. We read the arrivals in a fresh
session on the placement estimate, with the clock wires taken as M5::

    corner   sinks           count      min     mean      max   spread
    ss       clk registers    9069    656.4    665.0    684.9     28.6
    ss       bank pins           8    425.7    443.2    456.8     31.1
    ff       clk registers    9069    370.3    382.3    397.7     27.5
    ff       bank pins           8    250.9    283.8    308.5     57.7

The top's registers come 221.8 ps after the bank pins at SS and 98.5 ps at FF. The
bank's own registers come 213 ps (SS) and 112 ps (FF) after its pin, so both levels are
clocked within 9 ps at SS and 14 ps at FF of each other. The tree has 619 buffers on clk
and 8 on apb_pclk. The tree builder reported a largest clock slew of 299 ps at a sink. The constraints are read again with the tree built, so the port delays count
from the mean register arrival, and setup and hold are then repaired.

After that repair, setup missed by 27.9 ps on 88 endpoints (the ld1 response queue's
output registers, fed from the north banks' rsp_data) and hold met by 7.8 ps, with
5,114 hold buffers.

Global routing (run F)
----------------------

Global routing left 4,986 tracks over the adjusted capacity on 4,949 gcell edges, and
no edge over its real track count. The worst setup paths were not functional. scan_en
reaches the scan enables of the apb_pclk registers under the clk-to-apb_pclk crossing
bound of one core period, and that bound also counts the 893 ps of clock arrival at the
reference register that the port delay starts from, which leaves nothing for the scan
enable tree (-557.4 ps). The functional and scan modes of sign-off hold scan_en
constant, so they do not see these paths. The worst functional path was a request bit
into a north bank, where the last buffer in the strip drives 190 um of wire over a south
bank and the pin sees a slew of 485 ps.

Detailed routing
----------------

The first attempt went from 31,763 violations after the first pass to 192 after the
third, and then held at 670 from the fifth pass to the fifteenth, when we stopped it.
All 670 were shorts on M7 between two pairs of nets, each pair on one track for the
whole height of a south bank:

* bank 4 req_data[205] and rsp_data[205], over bank 0 at x = 167.6 um
* bank 5 req_data[178] and rsp_data[178], over bank 1 at x = 350.8 um

Both pairs leave their bank 0.2 um apart, next to the columns of stacked vias that join
the M9 straps to the banks' M6 supply (straps at 165.3 to 166.9 and 168.9 to 170.5 um,
and at 348.9 to 350.5 um). Global routing had given each pair the same narrow M7 guide
beside such a column.

For run G we closed the strap columns over the banks, widened by 0.3 um on each side,
to global routes on M7. Global routing then ended with 4,321 tracks over the adjusted
capacity, and the worst functional path was the same north-bank request at -132.8 ps.
Detailed routing got worse: 12,334 violations after the second pass and 12,324 after
the third, nearly all M7 shorts between pairs of north-bank nets over all four south
banks. We stopped it and dropped the column closure.

=======================  ============  ============  ============  ============
Figure                   F tree        F global      F detailed    G global
=======================  ============  ============  ============  ============
Stage reached            clock tree    global route  pass 15       global route
WNS (ps, SS)             -27.9         -557.4        not timed     -564.3
Worst functional (ps)    -27.9         -139.5        not timed     -132.8
TNS (ns, SS)             -0.46         -143.8        not timed     -176.2
Hold (ps)                +7.8          +6.0          not timed     +11.0
Overflow (tracks)        not routed    4,986         routed        4,321
DRC count                not routed    not routed    670           not routed
Design area (um2)        244,569       245,518       245,518       245,766
=======================  ============  ============  ============  ============

The worst functional figure of F at global route is scan_en into a far scan enable of
the core domain (g_bank[6].swar_near[4]), which sign-off's modes do not time either.
The detailed routing of G reached 12,324 violations before it was stopped.

Unchecked and open:

* The scan_en bound against the apb_pclk registers needs its own exception in the flow
  constraints. We did not change the constraints in this shift, because that would have
  started synthesis and placement again.
* Neither detailed routing converged, so no extracted timing exists for these runs.
* The hold buffers (5,114 after the tree) were not broken down by path.
