Clock tree, routing and first sign-off of the bank
==================================================

This run took the bank from placement to GDS for the first time and ran the first
whole sign-off on it. It used the bank RTL as it stood before the version creation
alert and the registered sequencer read select (20,321 cells after synthesis).

Clock tree
----------

The tree builder would put the 16 SRAMs on a macro tree of their own, so their clock
pins were taken off the clock net before the tree was built. Afterwards each SRAM got a
buffer beside its clock pin, a twin of the nearest ungated leaf buffer fed from the same
net, and so sits at the register level of the tree. The clock wires were estimated as
M5. The port budgets were read again with the tree built, and the SRAM clock pins got
20 ps of extra hold uncertainty for repair only, since their inputs take 50 ps of hold
from a typical-only view.

The tree has 254 buffers and a depth of four to five, and the tree builder estimated a
latency of 216.6 to 235.1 ps at SS with 18.5 ps of skew. Repair after the tree added
897 hold buffers. Most of the hold repair was on scan shift paths (the worst was reset_n at its scan
input, -37.9 ps), which the flow constraints time because they leave the scan enable
free. Setup after the tree was met (-20.5 ps before repair, at an SRAM write data pin).

Global and detailed routing
---------------------------

Global routing ended with 802 tracks on 794 gcell edges over the adjusted capacity,
all of them with free tracks, mostly on M6 over the data macros near the west spine.
Setup was +26.2 ps and TNS 0 after repair, with 506 more hold buffers. One of those
buffers (BUFx2) drove the write data bit 154 of the four west SRAMs across the band and
broke the slew limit (447 ps against 320 ps), since hold repair comes after the last
limit repair at that stage. We added a routed repair after detailed routing, which
repairs limits, setup and hold on extracted parasitics and routes the changes again. It
took the routed design from a setup slack of 38.0 ps, hold slack of 1.7 ps and one pin
over its limit to 35.7 ps, 6.3 ps and none. The router's own lines are kept in Tools of the
flow, section Log excerpts.

Detailed routing finished with no violations (466,857 um of wire, 340,713 vias).

Sign-off
--------

``--only slack,electrical`` passed with setup +35.4 ps and hold +6.1 ps. The whole
sign-off then ended in FAIL, with 21 checks passed, among them lvs, drc, routing,
equiv, slack, electrical, corners, clocks, ir and power (74.2 mW). The failures:

- rtl: 786 of 3,869 registers differ from the RTL. The bank control RTL was edited
  while the sign-off ran, after the netlist had been synthesized, so the netlist and
  the RTL under proof were not the same design. The next run starts from synthesis.
- sdc: the configuration gives no port entry (input and output budget, driver and
  load), so every port fails in both modes. The entry was proposed to the owner of the
  configuration.
- bench, coverage, mutants and gatesim: failures of the top testbench (tests l2, ecc
  and reset_apb, and assertions in the response mux and the L2 interface), outside the
  layout.
- record: no row for the bank in the run table yet.

=====================  ==================  ==================
Figure                 Placed              Routed (final)
=====================  ==================  ==================
Stage reached          placement           GDS, sign-off
WNS (ps, SS)           -4.1                +38.4 (sign-off +35.4)
TNS (ps, SS)           -4.1                0
Hold WNS (ps)          +3.3                +3.3 FF (sign-off +6.1)
Overflow               not routed          0 real, 802 tracks over adjusted
DRC count              not routed          0 (router), drc passed
Design area (um2)      16,561 (57%)        16,716 (57%)
=====================  ==================  ==================

Register insertion delay at the end was 213 ps mean at SS (204 to 237) and 112 ps at
FF (104 to 129), with the SRAM clock pins at 231 ps and 123 ps. Sign-off read a clock
latency of 211.5 ps, a skew of 33.1 ps, a port skew of 23.8 ps and a clock slew of
30.4 ps.

Unchecked: the rtl result on matching sources, and whether the gate-level failures
remain once the bank netlist and the RTL agree.
