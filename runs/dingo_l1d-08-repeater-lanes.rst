Repeater lanes at the bank pins
===============================

The placed top of record 06 left 1,635 pins over their slew limit, and the tree and
global routing of record 07 showed the same cause on the worst functional path. Rows
stopped 6 um short of every bank side, so no cell could stand between the bank rows or
under the south row. A north bank's outputs drove the whole way down to the first buffer
in the strip, and the last buffer in the strip drove the whole way up to a north bank's
inputs, 180 to 250 um over a south bank in both cases.

We now let rows come to 1 um of the banks' north and south sides, so the channel between
the bank rows (9.9 um of rows), the lane under the south row and the north margin can
hold repeaters right at the bank pins. The channels between the columns stay closed. The
banks' supply grid keeps its halo inside that 1 um.

Soft and hard blockages
-----------------------

Run A opened the rows and put soft blockages over the three lanes. The placement went
wrong from the first timing-driven step of global placement (-3.0 ns against -0.5 ns
before), and the placement repair put 14,059 buffers in the band of the channel between
the rows and 21,915 in the end margins::

    worst slack max -845.2
    tns max -2918563.6

Run B keeps global placement out of the lanes with hard blockages, drawn with the
banks, and the placement repair removes them before it legalizes and buffers. Global
placement then ran as before (-0.5 ns at its last timing-driven step), and the repair's
wire length limit put repeaters at the bank pins. Counted on the placement estimate,
without the clock nets:

=====================  ==================  ==================
Placed top             Closed lanes        Run B
=====================  ==================  ==================
Pins over slew limit   1,685               51
Of these, bank pins    409                 0
=====================  ==================  ==================

After the tree, setup met by 4.0 ps with no failing endpoint (27.9 ps missed on 88
endpoints with closed lanes), and the tree builder reported a largest clock slew of
38 ps at a sink (299 ps with closed lanes). Run B's global route was stopped during its
repair, because it still carried the column closure of record 07, and its first pass
left 7,407 tracks of overflow against 4,351 for the closed lanes under the same setting.

=====================  ==========  ============  ==========  ==========  ============
Figure                 E (06)      A             B placed    B tree      C global
=====================  ==========  ============  ==========  ==========  ============
Stage reached          placement   placement     placement   clock tree  global route
WNS (ps, SS)           +9.9        -845.2        +6.9        +4.0        -637.9
Worst functional (ps)  +9.9        not read      +6.9        +4.0        -192.5
TNS (ns, SS)           0.0         -2,918.6      0.0         0.0         -455.1
Hold (ps)              +2.0 ideal  +4.0 ideal    +4.8 ideal  +4.9        +1.0
Overflow (tracks)      2,211       over 1.5 M    6,301       not routed  9,547
DRC count              not routed  not routed    not routed  not routed  not routed
Design area (um2)      244,442     not read      244,608     244,732     247,133
=====================  ==========  ============  ==========  ==========  ============

Overflow before the tree comes from a trial global route of the placed cells. The WNS of
run C at global route is scan_en into the scan enables of the apb_pclk registers, as in
record 07.

The lanes then went into the committed floorplan and placement scripts, and run C took
them through the whole flow, without the column closure. Placement and the tree gave the
same figures as run B. Global routing was worse than with closed lanes: 9,547 tracks of
overflow after the first pass, with 341 gcell edges over their real track count. The
tightest spot is where the channel between columns 1 and 2 meets the channel between
the rows (420.7 to 422.9, 250.8 to 253.1 um, 135% of what detailed routing can fill).
The worst functional path was the clock gating check of evict_ready into the clock gate
of the evict queue's output register (u_l2_if.u_evict_queue.u_out_gate), at -192.5 ps.
Detailed routing went from 22,724 violations after the first pass to 5,720 after the
fourth and 2,710 after the fifth. Of the 3,787 shorts after the fourth pass, 3,445 lay
within 50 um of that junction, mostly on M2, M4 and M6. We stopped the run in its sixth
pass, at about 1,650 violations, so no routed DEF or GDS of the top exists yet.

Run A's trial global route was stopped at its eighth pass. The placed checks of run B
passed, the supply grid among them.

Unchecked and open:

* The lanes cure the slew and the setup of the north banks' buses, but they crowd the
  junction of the channels in the middle of the die. Closing the lanes there, or
  spreading the repeaters along the channel, was not tried.
* The trial overflow of run B is nearly three times that of run E, around the lanes.
* Run B's hold repair after the tree took 7,055 buffers against 5,114 with closed lanes.
* The final stage (fill, DEF before extraction, GDS with the banks' GDS merged, routed
  and clock reports) has not run on the top.
