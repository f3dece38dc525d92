First top placement
===================

The first placements of the top took the top RTL through synthesis with the bank as a
black box, the 830 x 415 um floorplan with a 75 um logic strip, scan swap and stitch, and
global and detailed placement. The first run used a stand-in for the bank's views with its
real ports and outline, and the second the placed abstract of the real bank. Both missed
setup by far more than any placement setting can recover, and both overflowed the global
route.

The worst paths were of three kinds. The read-signature hash ran from a bank's sig_line
pins through two full adders (FAx1, used by synthesis as a three-input XOR) into a register
in the middle of the strip. The full adder has a single drive strength, so it drove 20 to
30 fF of wire with a slew of up to 1.4 ns. The request path ran from the store port's
register through arbitration and the request AND-OR to the far banks (6 and 7), about
650 um away, with some 18 buffers. The configuration copies of SWAR and CWAR ran from the
CSR block at the west end to the east banks in one cycle. We sent the paths to the top RTL
owner, who registered the bank outputs at arrival, split the arbiters per bank and
registered the response mux selects.

The congestion map showed two hot areas: the middle of the strip, where the buses of the
load ports meet the response queues, and the channel between the bank rows, where the
north banks' buses come down from M7 to their pins.

Slow corner, placed, ideal clocks (real bank views)::

    worst slack max -1677.5
    tns max -2873140.1
    worst slack min 5.6
    congestion: worst gcell (769.5, 287.3)-(771.8, 289.6) um at 330%, 11.0% of the die over 100%

=====================  ====================  ====================
Figure                 Stand-in bank views   Real bank views
=====================  ====================  ====================
Stage reached          placement             placement
WNS (ps, SS)           -2,538.3              -1,677.5
TNS (ps, SS)           -3,338,728.4          -2,873,140.1
Hold WNS (ps, FF)      +0.6                  +5.6
Overflow (GRT tracks)  203,418               424,844
DRC count              not routed            not routed
Design area (um2)      245,732 (72%)         246,348 (72%)
=====================  ====================  ====================

Inputs: the top RTL of the first drop and then of the scan rewiring (chains 0 to 6 through
the banks, chain 7 for the APB flops), 29,463 and 29,735 cells after synthesis with 8,265
and 8,458 flops, the flow constraints, and the first floorplan (75 um strip, 2 um
keep-out above and below the banks). Hold is with ideal clocks. The overflow is that of a
trial global route on the placed cells.
