Placement on the second RTL shift
=================================

The same flow as in the previous record ran on the top RTL after its second shift, which
fixed the reset path and the stall fan-out (31,751 cells after synthesis, 8,867 flops).
The signature hash and the store credits left the list of worst endpoints. What remains
is the round-robin state of the L2 channels in u_l2_if (evict_turn, probe_turn and
probe_owner), which reads the eight banks' channel requests in the cycle they arrive.

Slow corner, placed, ideal clocks::

    worst slack max -406.1
    tns max -67586.7
    worst slack min 7.0
    congestion: worst gcell (501.6, 3.4)-(503.9, 5.7) um at 109%, 0.2% of the die over 100%

=====================  ==============  ==============
Figure                 Before          After
=====================  ==============  ==============
Stage reached          placement       placement
WNS (ps, SS)           -555.5          -406.1
TNS (ps, SS)           -236,813.2      -67,586.7
Hold WNS (ps, FF)      +6.0            +7.0
Overflow (GRT tracks)  18,764          6,347
Die over capacity      1.0%            0.2%
DRC count              not routed      not routed
Design area (um2)      244,004         244,376
Cells placed           66,406          68,228
=====================  ==============  ==============

Inputs: the top RTL of the second shift, the real bank's placed abstract (from its
3_place, ideal clock), the 860 x 430 um floorplan with arbiter bands, setup repair at
placement, FAx1 barred in synthesis, four threads. The target of -56 ps is not met. Hold
is with ideal clocks, and nothing was routed in detail.

The early sign-off check ran on the placed DEF of the previous record with a scratch
configuration that named the bank's slow view as its typical one as well. Lock,
placement, exceptions and constrained passed. The sdc check failed only on the derate of
the banks, which it took for typical-only views, so that item is unchecked until the
bank's typical view exists.
