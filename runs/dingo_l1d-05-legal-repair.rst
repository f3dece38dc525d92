Setup repair on legal positions
===============================

The placement of the final RTL of the second shift (reset assertion through the
synchronizer, bank outputs registered at arrival) missed setup by 377.7 ps. The worst
endpoints were the signature arrival registers of banks 4 and 7
(u_conflict.arrive_hash), the request pins of banks 4 and 7, the L2 answer registers
(u_l2_if.answer_again) and scan_out[4] and [6]. In the paths the hash gates sat next
to bank 4's pins and drove 64 fF of wire with no repeater, and the last buffer before
bank 4's request pins stood 95 um back down the west margin from the one before it.

The cause was in the flow, not in the RTL. The repair ran on the global placement,
which leaves cells that are pulled toward the north banks inside the closed channels
and over the south banks. Detailed placement then moved 616 cells by more than 20 um
and some by 300 um, so the buffer chains were sized for wires that were never there.
Before repair the flow gave WNS -104 ps, after legalization -377 ps::

    max displacement          303.3 u
    final |  7512 | 81701 | 1211 | 0 | 58 | -0.3% | -104.367 | -412.8 | 23 | scan_out[6]

We changed three things:

* The placement repair now legalizes the cells first, then repairs slew and
  capacitance with a wire length limit, then repairs setup. Its buffers are placed
  legally, and the flow's detailed placement moves nothing (max displacement 0.0 um).
* The wire length limit is 150 um, so the bank buses in the end margins get repeaters.
* Each core scan chain now runs through the first half of its strip, then the bank
  (banks 6 and 7 for chain 6), then the second half of the strip to the scan output.
  The scan outputs are driven by top flops near the south edge and no longer by the
  bank's last scan pin. The flow bound on scan_out (half the core period) equals the
  functional mode's bound, so it was kept. The shift mode, at 10 ns, needs only 5 ns.

Slow corner, placed, ideal clocks, after the change::

    worst slack max -69.4
    tns max -2759.5
    worst slack min 4.0
    congestion: worst gcell (320.3, 13.7)-(322.6, 16.0) um at 109%, 0.1% of the die over 100%

The hash, the L2 answer and the scan ports left the list. What remains (143 endpoints)
is the request path from the port registers and u_l2_if to banks 4 and 7 and the load
response queues from the same banks, all across 600 to 800 um in one cycle.

=====================  ==============  ==============
Figure                 Before          After
=====================  ==============  ==============
Stage reached          placement       placement
WNS (ps, SS)           -377.7          -69.4
TNS (ps, SS)           -21,378.8       -2,759.5
Failing endpoints      342             143
Hold WNS (ps, FF)      +5.4            +4.0
Overflow (GRT tracks)  7,714           4,377
Die over capacity      0.4%            0.1%
DRC count              not routed      not routed
Design area (um2)      244,179         244,139
Cells placed           67,777          66,997
=====================  ==============  ==============

Inputs: the top RTL at the end of the second shift (31,098 cells after synthesis, 8,883
flops), the routed bank's views, the 860 x 430 um floorplan with arbiter bands, the flow
constraints, four threads. The floorplan check passes, with 8 chains holding all 8,883
scan flops. Hold is with ideal clocks, and nothing was routed in detail. The target of
-56 ps is not met.
