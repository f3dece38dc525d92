Setup repair at placement and arbiter bands
===========================================

The placement stage of the flow only repaired slew and capacitance, and its buffers on
the long buses to the north banks were often BUFx2 and BUFx3 cells driving 20 to 60 fF.
We added one setup repair on the global placement, before detailed placement, so that
these nets get buffer chains sized for their timing. The top RTL now has one arbiter per
bank, and the plan places each at the foot of its bank's column. We gave each column a
12 um band just under the south bank's keep-out and put the arbiters' cells in it.

The first run with both changes found no arbiter cells, because synthesis optimizes across
the unit borders and the arbiter cells keep no module name. It also went back to the
team's synthesis script without the full adder barred, so the hash paths returned, and
the worst slack was -2,928 ps with a total of -277 ns. The second run finds the arbiter
logic by query, as the cells within three levels of a bank's request pins that no other
bank shares (3,196 cells), and bars the full adder through the script's new option.

Slow corner, placed, ideal clocks (second run)::

    worst slack max -555.5
    tns max -236813.2
    worst slack min 6.0
    congestion: worst gcell (388.7, 2.3)-(391.0, 4.6) um at 113%, 1.0% of the die over 100%

The worst endpoints are now the signature hash (u_conflict.report_hash, -555 ps, from
registered bank lines through the XOR tree), the L2 channel turn registers
(u_l2_if.evict_turn and probe_turn, -543 ps), the store port's credits (-505 ps) and the
age matrix of the crossbar (u_xbar.older, -477 ps). The request buses to the banks are no
longer among the first hundred.

=====================  ==============  ==============  ==============
Figure                 Before repair   Repair, no      Repair and
                                       bands found     bands
=====================  ==============  ==============  ==============
Stage reached          placement       placement       placement
WNS (ps, SS)           -1,113.2        -2,928.3        -555.5
TNS (ps, SS)           -1,057,296.1    -277,147.5      -236,813.2
Hold WNS (ps, FF)      +2.3            +2.2            +6.0
Overflow (GRT tracks)  10,827          5,598           18,764
Die over capacity      0.2%            0.1%            1.0%
DRC count              not routed      not routed      not routed
Design area (um2)      244,782         not kept        244,004
Cells placed           74,185          not kept        66,406
=====================  ==============  ==============  ==============

Inputs: top RTL with per-bank arbiters and registered bank outputs (30,261 cells after
synthesis, 8,458 flops, no FAx1), the real bank's placed abstract (from its 3_place, ideal
clock), the 860 x 430 um floorplan with 6 um keep-outs, the flow constraints, and four
threads. The target of -56 ps at placement is not met. Hold is with ideal clocks, and
nothing was routed in detail. The placed DEF of the second run is the one handed to the
early sign-off check.
