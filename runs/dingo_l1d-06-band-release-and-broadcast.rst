Band release, repair pricing and two bank-side registers
=========================================================

After the repair moved to legal positions (previous record), three changes took the
placed top from -69 ps to +9.9 ps at the slow corner. Two are flow settings and one is
a pair of RTL registers on paths whose latency the specification leaves free.

Arbiter bands
-------------

The worst path of the previous run ran from the store port to bank 4 through a buffer
that the repair had put into column 0's arbiter band, 95 um back down the west margin
from the buffer before it. Buffers and rebuilt cells take the band of the cell they
replace, so the repair kept pulling them into the bands. We now drop the bands at the
start of the placement repair, since they only need to steer the global placement. The
north banks' arbiters are no longer put in a band at all, because their buses leave the
strip at the end margins or at the foot of a channel and not above the band. The wire
length limit also went from 150 to 175 um, since the router warned that repeaters
closer than 174 um add delay. This run (B) kept the worst slack (-69.3 ps) and lowered
the overflow, so the changes stay.

Repair pricing
--------------

The repair noted that it had stopped early on the far misses it started from, and that
a higher price of area against period would go further. The strip is about 90% free, so
we raised that price from its default of 1.2% of area per 1% of period to 20%, and call
the setup repair a second time for the near misses. With the bank views of the previous record this run (C) reached
+3.8 ps. The bank's routed views were renewed during that run, and the same settings on
the new views (C') gave -85.9 ps::

    worst slack max -85.9
    tns max -1151.3
    g_bank[7].u_bank/cfg_swar[15]         -85.9
    u_l2_if.answer_again$_SDFF_PP0_/D     -76.3
    g_bank[7].u_bank/req_tag[27]          -50.0

The configuration broadcast ran from one CSR register through a BUFx12f into 95 fF of
wire over the banks, with a slew of 1.5 ns at bank 7's pin, where the new view's setup
time is 157 ps. The L2 answer was gathered from all eight banks' rsp_valid and rsp_src
in their arrival cycle.

RTL registers
-------------

Both paths have no fixed latency, so we registered them at the bank side:

* Each bank takes SWAR, CWAR and the injection setting from a copy of its own, one
  cycle behind the CSR registers (368 flops). SWAR and CWAR are only loaded by the
  configuration gang command, at least three edges after they change.
* A bank's answer to an L2 request is registered as it arrives (16 flops) and gathered
  a cycle later. The L2 request waits for its answer, so fill_ready and
  probe_req_ready return one cycle later.

The sign-off bench passes 14 of 14 on the new RTL (86.41 GB/s, 2,220 cycles against
2,168 before), the same as the previous RTL on the same bench. The synthesized netlist
is equivalent to the RTL (exit 0, bank as a black box, both clocks).

Slow corner, placed, ideal clocks (run E)::

    worst slack max 9.9
    tns max 0.0
    worst slack min 2.0
    congestion: worst gcell (527.8, 11.4)-(530.1, 13.7) um at 107%, 0.1% of the die over 100%

=====================  ============  ============  ============  ============
Figure                 A (before)    B             C'            E
=====================  ============  ============  ============  ============
Change                 legal repair  bands off     pricing       registers
Bank views             earlier       earlier       renewed       renewed
Stage reached          placement     placement     placement     placement
WNS (ps, SS)           -69.4         -69.3         -85.9         +9.9
TNS (ps, SS)           -2,759.5      -2,557.8      -1,151.3      0.0
Failing endpoints      143           164           77            0
Hold WNS (ps, FF)      +4.0          +1.6          +5.5          +2.0
Overflow (GRT tracks)  4,377         3,358         5,616         2,211
Die over capacity      0.1%          0.1%          0.2%          0.1%
DRC count              not routed    not routed    not routed    not routed
Design area (um2)      244,139       244,084       243,999       244,442
Cells placed           66,997        67,013        66,527        69,489
=====================  ============  ============  ============  ============

Run B re-timed on the renewed views gives -69.0 ps, so the views alone moved it little.
Inputs of run E: the top RTL with the two registers (32,396 cells after synthesis, 9,267
flops), the routed bank's renewed views, the 860 x 430 um floorplan with bands for the
south banks only, the placement repair of this record, the flow constraints, four
threads. The floorplan check passes, with 8 chains holding all 9,267 scan flops.

Unchecked and open:

* The placed estimate still has 1,635 pins over their slew limit. Most are bank outputs
  (rsp_data up to 456 ps) and the first buffers after them (up to 539 ps), which drive
  180 to 250 um of wire across the closed channels and over the south banks where no
  buffer can stand. The gang command pins of banks 4 and 5 reach 987 ps. The electrical
  check of sign-off will fail on these until the bank's output drive or the channels
  change.
* Hold is with ideal clocks, and nothing was routed in detail. The overflow is that of
  a trial global route on the placed cells.
