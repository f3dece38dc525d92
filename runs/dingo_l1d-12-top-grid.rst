The top's supply grid over the banks
====================================

The top's first sign-off (record dingo_l1d-10) failed IR drop (VDD 4.27%, VSS 5.36%
against the top's 2.0%) and DRC, with 10,407 markers in the supply grid's via stacks.
This record replaces the grid below M8 and reruns the flow from synthesis to GDS with
nothing else changed.

Cause
-----

The DRC markers came from stacked vias. Where the M9 straps crossed the banks' M6
straps (add_pdn_connect M6 to M9) and where the top's M8 straps crossed its M5 straps
(M5 to M8), the stack drew M6 and M7 pads as large as the crossing, 1.6 um across,
where M6 and M7 allow 0.64 um. Sorted by place, the markers of record 10 were:

==============  =============  ============
Rule            Over a bank    In the strip
==============  =============  ============
V6.S.1-2-3      7,776          0
M6.W.2          246            1,154
M7.W.2          722            0
V7.M7.EN.1      87             422
==============  =============  ============

The drop is set by how the analysis draws a bank's current. It takes each of a bank's
38 M6 straps of a rail at the strap's midpoint, on the bank's centre line, with 2.8 mA
each (106 mA a bank at 74.08 mW and 0.70 V). The bank's M6 straps are 0.288 um wide,
1.32 ohm/um at sign-off's 0.38 ohm a square, so every um from that midpoint to the
nearest M7 or via stack costs 3.7 mV. We measured this at the floorplan with the flow's
own grid analysis, the banks at their sign-off power and the bumps as the only feeds
(VDD, banks only):

==========================================  ==========
Grid at the floorplan                       VDD drop
==========================================  ==========
M7 pairs at 20 um, M8 1.6 um at 10 um       3.76%
same, M9 at 10 um instead of 20 um          3.71%
same as first, M8 1.6 um at 5 um            3.27%
same as first, M7 pairs at 10 um            2.16%
chosen grid (below)                         1.50%
==========================================  ==========

A denser M9 changed almost nothing. What counted was the distance from each bank's
centre line to its nearest M7 strap of the rail.

Fix
---

Below M9 every step is now a strap crossing the strap beneath it, so a via array is
bounded by two straps and no stacked via is left:

* M9, 1.6 um straps at 20 um per rail, as before. The bump model reads these straps,
  so its feed points did not move.
* M8, 1.2 um at 5 um, across the whole die. With width over 1.0 um the kit wants 1.0 um
  between long M8 wires, which 1.3 um leaves.
* M7, 0.544 um (the widest entry of the layer's width table, under the 0.64 um
  maximum), VDD and VSS 0.16 um apart, at 12.117 um. That pitch is a sixteenth of the
  bank pitch (193.872 um), so one pair lies over the middle of every bank, within
  0.09 um of its centre line.
* M6, 0.288 um pairs at 21.6 um in the strip, the end margins and the channel between
  the rows, joined to the M5 straps of the rows. They replace the M5 to M8 stacks.
  Over a bank they stop at its halo.
* V6 arrays with a cut pitch of 0.078 um (4 x 7 cuts at each bank strap crossing,
  46 nm apart against the rule's 45 nm), V7 arrays as the kit's rule gives them
  (15 x 7, 22 nm of M7 on each side), V8 arrays at 0.114 um (10 x 14).

The sizes follow from the current. At sign-off's 0.401 ohm a square an M7 strap is
0.74 ohm/um, an M8 strap 0.33 ohm/um and an M9 strap 0.25 ohm/um, and V6 and V7 cuts
are 8.2 ohm each. With a pair over the centre line a bank strap's 2.8 mA travels about
0.35 um of M6 (1.3 mV) and through 28 V6 cuts (0.8 mV). The M7 strap then collects a
share every 4.32 um and hands it to an M8 strap within 2.5 um (up to about 2.6 mV),
and each M8 strap carries about 3 mA of a bank's current sideways to the M9 straps.
The rest of the 14 mV that the top may drop is left to the mesh between the bumps,
40 um apart per rail.

The north banks' spans need open M7 tracks over the south row. M8 and M9 now touch M7
only through the M7 straps, so the span slot finder in ``prepare_repair.tcl`` closes
only M7 straps to them: 71 columns of 2.25 um (a pair with the buffer margins) every
12.117 um, 19% of the M7 tracks, where the M9 columns of record 10 closed 26%.

Results
-------

The flow ran from floorplan to GDS in ``build/dingo_l1d`` in 15 minutes on 4 threads,
after synthesis (``make top-final``), and the bump feed points were written again from
its DEF (``make bump-sources``, 242 VDD and 210 VSS pads, the same points as before).

The placement step put all north bank signals on spans::

    [INFO FLW-0164] 71 strap columns closed to the spans
    [INFO FLW-0163] 3152 north bank signals cross the south row in straight spans

In the routed DEF, 3,151 of the 3,152 span nets cross the south row on one M7 track
each. The span of bank 5's ``scan_out[3]`` runs 0.4 um east of the bank, in the channel
between columns 1 and 2, because the repair moved its buffer above the strip there.
Record 09, run E, had two spans in the column channels.

Global routing overflowed on 3,928 gcell edges (none on M7), and detailed routing
ended with no violation. Routed timing (``reports/.../final/routed_timing.rpt``)::

    worst slack max -236.2
    worst slack min 9.6

Sign-off's ir check gave no figure for this layout. Both runs (``--only ir``, outs
``build/signoff/grid1-ir`` and ``grid2-ir``) ended on the bank's sign-off report, which
the top's configuration reads for the banks' power::

    OPEN  ir           0 of 1 items passed, 964 s
            error run: macro.report: there is no file build/signoff/l1d_bank/report.json

The first run was started in a build folder that holds no bank report. For the second,
that folder was linked to the bank's sign-off folder, which a new sign-off of the bank
emptied a few minutes before the check read it.

The figures below are the flow's own grid analysis on the routed DEF, with the banks at
their sign-off power of 74.08 mW, the top's cells left out and the bump feed points as
the only sources, at sign-off's sheet resistances. They are estimates, not sign-off:

=====================  =====================  =====================
Rail                   Record 10 (sign-off)   This grid (estimate)
=====================  =====================  =====================
VDD                    4.27%                  1.50% (10.5 mV)
VSS                    5.36%                  1.69% (11.8 mV)
=====================  =====================  =====================

The worst points lie at the middle of the banks. The top's cells draw about 13 mW,
2% of the total, so they should add little.

Sign-off's drc check could not run on this layout in time: the shared sign-off lock was
held by the bank's own run and another top run from 03:25 on, and a top DRC of about
1.5 hours started after them would not have ended before this record was due. As a
preview we ran the flow's KLayout deck (the one sign-off runs on ASAP7) on eight clips
of 10 x 10 um of the final GDS, at the places where record 10 had its markers:

=======================================  ==============================================
Clip                                     Markers of the grid's layers (M5 to M9, V5 to
                                         V8)
=======================================  ==============================================
bank 0, pair over its centre line        V*.M*.AUX.2 and M5.S.5 (stock)
strip, M6 pair under the M7 pair         V*.M*.AUX.2 (stock), V7.W.1 at the clip edge
strip, M5 to M6 crossings                V*.M*.AUX.2 (stock)
bank 3, west edge                        V5.M6.AUX.2 (stock)
channel between the rows                 V*.M*.AUX.2 (stock), V7.W.1 at the clip edge
bank 6, pair over its centre line        V*.M*.AUX.2 and M5.S.5 (stock), wires
                                         cut by the clip's edge
end margin, M7 over an M6 strap's end    V*.M*.AUX.2 (stock), cuts and wires cut by the
(two clips)                              clip's edge
=======================================  ==============================================

None of the clips has a marker of V6.S.1-2-3, M6.W.2, M7.W.2 or V7.M7.EN.1. The clips
are samples and not the sign-off check.

Unchecked and open
------------------

* Sign-off's ir check on this layout, and then ``make ir-split-check`` with
  ``IR_TOP_REPORT`` pointing at its report. Until then the top's drop stands only as the
  estimate above.
* Sign-off's drc check on this layout (about 1.5 hours at ``-j 4``). The clips above are
  the only DRC evidence.
* The analysis draws each bank strap's current at its midpoint, and the grid puts an M7
  pair there. If the bank's abstract changed its supply straps, or the banks moved, the
  pair would no longer lie over the centre line, and the M7 offset must follow.
* The span of bank 5's ``scan_out[3]`` runs in the channel between columns 1 and 2.
