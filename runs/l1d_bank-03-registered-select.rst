Bank rerun with the registered sequencer read select
====================================================

The bank RTL changed twice during the first sign-off: the version store keeps a dirty
C line as N on a clear, version creation alerts the other readers, and the sequencer's
read-mux select became a register (eight more flops). The last change took the step
decode off the worst placed path into the SRAM write data. We synthesized again and
took the bank through the same flow to GDS. Synthesis gave 20,600 cells and 3,880
flops, with an estimate that meets the clock by 1 ps.

Placement improved from -4.1 ps to +64.3 ps. After the tree, global routing and the
routed repair, the worst path is now a port path, from the input cfg_swar[8] through
its input buffer and one gate into u_in.swar[8]. The port flops along the south edge
are clocked early against the mean register (the reference of the port budget), which
takes most of what the 0.85 ns input budget leaves. The routed report shows it::

    Startpoint: cfg_swar[8] (input port clocked by clk)
    Endpoint: u_in.swar[8]$_SDFFE_PP1P_
                          246.9  246.9   clock network delay (propagated)
                          850.0 1096.9 ^ input external delay
                          186.8 1297.8   clock network delay (propagated)

The first routed repair of this run brought in 232 HB delay cells, which the flow bars,
because the routing stage sets no dont-use list. The repair
now sets the flow's list again first. That cost 1.4 ps of setup in the flow's report
(+4.5 to +3.1 ps). 1,254 xp cells still come in at the floorplan stage, whose setup
repair also runs without the list. Detailed routing was clean with them.

Global routing ended with 599 tracks over the adjusted capacity on 591 gcell edges, all
with free tracks, setup +26.4 ps, and 818 plus 499 hold buffers from the two repairs.
Detailed routing had no violations (473,034 um of wire, 351,425 vias).

=====================  ==================  ==================
Figure                 Placed              Routed (final)
=====================  ==================  ==================
Stage reached          placement           GDS, sign-off
WNS (ps, SS)           +64.3               +3.1 (sign-off +17.2)
TNS (ps, SS)           0                   0
Hold WNS (ps)          +3.5                +8.8 FF (sign-off +8.5)
Overflow               not routed          0 real, 599 tracks over adjusted
DRC count              not routed          0 (router)
Design area (um2)      16,590 (57%)        16,783 (58%)
=====================  ==================  ==================

The clock report of the final layout, on the extracted parasitics of each corner::

    corner   sinks       count      min     mean      max   spread
    ss       registers    3880    199.6    210.6    237.1     37.5
    ss       srams          16    212.0    229.9    244.1     32.1
    ff       registers    3880    103.3    112.0    132.5     29.2
    ff       srams          16    114.9    124.7    136.2     21.3

The whole sign-off of this layout ended in FAIL with 25 checks passed. Every layout and
timing check passed: slack (setup +17.2 ps, hold +8.5 ps), clocks (latency 208.8 ps,
skew 36.8 ps, port skew 26.1 ps, clock slew 32.0 ps), sdc with the new port entry,
rtl, equiv, gatesim, bench, lvs, drc (0 judged markers), routing (0 violations), ir
(0.36%) and power (74.1 mW). The failures are outside the layout:

- coverage: the top testbench's test apb stops with "rotated ways, ctx 0: gang
  operation: status 4, expected 0".
- mutants: 21 of 30 mutants caught (70%, the bar is 85%). The survivors lie in the
  bank control's probe and victim sequences, the way select's tag hit, the version
  store's sequencer write and the configuration load of the bank input.
- record: no row for the bank in the run table yet.

The flow's setup figure (+3.1 ps) was 14 ps below sign-off's on this layout, and 3 ps
above it on the first one, so the flow's routed report is no safe stand-in for either
side. Moving the port flops' clocks toward the mean was not tried. The layout was built
again after the routed repair moved into the tool layer, and its DEF came out the same.
