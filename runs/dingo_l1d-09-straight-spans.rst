Straight spans over the south row
=================================

Detailed routing of record 08 stopped at about 1,650 violations, most of them within
50 um of the junction of the channels in the middle of the die. A trace of the global
routes there showed 1,918 nets through a box of 33 x 20 um around the junction: 793
short nets between the north banks' pins and their repeaters in the channel between the
rows, 632 nets from that channel down over the south row to the strip, and 493 nets
running along the channel. All of them were the north banks' outputs (``rsp_data``,
``l2_line``), from banks 4 and 7 as well as 5 and 6. The repair had buffered these
buses along the channel, where it has rows, to the middle of the die, and brought them
down there together.

The plan has the north buses cross the south row on M7 under their own pins. Each
north bank signal now gets two buffers before the placement repair: one in the channel
between the rows at its pin, and one in the lane above the strip, with the 174 um wire
between them held as it is. The repair then buffers the rest in the strip.

Two changes came ahead of these runs. The clock gate of the evict queue's output
register missed its gating check by 192.5 ps in record 08, run C, because its enable
took ``evict_ready`` and the gate is clocked a subtree ahead of the registers. The
response queues now open that gate whenever a word waits, and the ready only selects
the load, with the same behaviour at the ports (bench and equivalence pass). In the
flow constraints, ``scan_en`` into the APB domain's scan flops got half an APB period
of its own instead of the one core period of the crossings, which had given the worst
global-route path of record 08.

Runs
----

A put the spans in after the flow's own placement repair, which had already buffered
the bank pins, so each span ran up to the old repeaters and back. The spans now come
before that repair (run B).

B routed one span in ten round through the channels between the columns. The M9 supply
straps and their via stacks down to the banks' M6 close every M7 track under them over
the south row, and a span whose pin lies under a strap has no straight track. Run C
moved such spans beside the straps, and run D gave every span its own slot, in pin
order and at least 0.15 um apart, and held the spans to M7 with the router's per-net
layer range (``tools/hooks/span_layers.tcl``).

The global-route estimate of D put the top's clock registers 251 ps apart at SS, with a
mean arrival of 1,062 ps, where the tree's own estimate on the same database gave
33 ps and 757 ps. The repair at global route then added 15,496 hold buffers and lost
130 ps of setup. Run E is D without that repair, which is left to the routed
parasitics (``SKIP_INCREMENTAL_REPAIR``).

=====================  ==========  ==========  ==========  ==========  ==========
Figure                 08 C        B           C           D           E
=====================  ==========  ==========  ==========  ==========  ==========
Stage reached          global      global      global      global      GDS
                       route       route       route       route
Overflow (tracks)      9,547       15,521      13,486      8,392       8,392
Tightest spot          135%        107%        108%        106%        106%
Die over 100%          not read    0.4%        0.2%        0.1%        0.1%
WNS at global route    -637.9      -446.4      -419.8      -553.7      -461.7
  (ps, SS)                                                             (no repair)
TNS at global route    -455.1      not read    -180.9      -2,001      -523.7
  (ns, SS)
Hold buffers added     not read    not read    2,726       15,496      none
  at global route
=====================  ==========  ==========  ==========  ==========  ==========

Run B's worst path at global route was scan_in[7] into the APB domain's first
synchronizer stage, timed in the flow constraints against the core clock. Chain 7
holds only APB flops, so its scan ports now count from apb_pclk there.

Detailed routing and the routed repair of run E
-----------------------------------------------

Detailed routing went from 20,510 violations after the first pass to 65 after the
sixth and none after the eighth, in 6 minutes 20 seconds on 4 threads. The routed
repair on extracted parasitics then gave::

    Routed: setup slack -262.027, total -142432.442, hold slack -24.027, pins at or over limits 2079.
    Round 1 kept: setup slack -288.370, total -186390.811, hold slack 3.590, pins at or over limits 19.
    Round 2 kept: setup slack -287.796, total -188340.813, hold slack 5.567, pins at or over limits 1.
    Round 3 undone

Routed report of the final database (``reports/.../final``), SS setup and FF hold:

=========================  ==================
Figure                     Run E, routed
=========================  ==================
WNS (ps, SS)               -287.9
TNS (ns, SS)               -192.0
Hold (ps, FF)              +6.3
Router violations          0
Design area (um2)          245,407 (67%)
Vias                       1,343,928
=========================  ==================

The clock after routing, from the routed clock report at SS (FF in brackets):

=====================  ==========  ==========  ==========
Sinks                  Min (ps)    Mean (ps)   Spread (ps)
=====================  ==========  ==========  ==========
clk registers          768.8       817.1       83.6 (61.1)
bank clock pins        527.6       566.0       77.7 (54.2)
apb registers          258.6       259.6       2.2 (4.5)
=====================  ==========  ==========  ==========

The worst paths run from the top's registers to the north banks' request inputs
(``u_l2_if.send_state[0]`` to ``g_bank[5]``, ``u_st_port.head_payload[231]`` to
``g_bank[7]``). On the worst one the launching register is clocked at 892 ps and bank 5's
clock pin at 479 ps, 5% OCV takes about 70 ps of the deep tree with 13 ps given back
by reconvergence, and the data path crosses the strip through a chain of two-drive
buffers with slews of 100 to 145 ps before the span.

Unchecked and open
------------------

* Top setup misses by 288 ps. The tree to the bank pins takes 566 ps at SS, and the
  repair leaves weak buffers on the strip's long nets.
* Runs A to D were stopped after global route, or after placement for A. Their
  databases were not kept.
* The clock spread at global route (251 ps) is an estimate that detailed routing did
  not bear out (84 ps). Why the estimate is so far off was not looked into.
