Clock trunk of the top
======================

The tree builder's own tree (record 07) clocked the top's registers at 817 ps mean at
SS after routing, and the north banks' clock pins about 70 ps ahead of the south
banks'. Flat timing (the *Budget*, section Flat timing of the routed top) then found the
north banks' registers 79 to 94 ps ahead of the top's at SS and 46 to 57 ps at FF, over
the targets of 33 and 8 ps. We replaced the path to the banks with a trunk of our own
and left the top's registers to the tree builder.

All runs start from the same placement (``make top-place`` in this worktree, folder
``/var/cache/dingo-l1d/wt-clock``), with the routed bank of record l1d_bank-05. The
figures of the tree stage are the clock report on the placement estimate, with the
clock wires taken as M5.

Trunk
-----

``flow/dingo_l1d/clock_trunk.tcl`` runs before the tree builder. It finds the banks as
the block instances on ``clk`` and leaves every other sink (registers and clock gates)
on the port's net. From a root buffer at the port it builds, for each side of the port:

* a hub in the lane under the south row, midway between the side's two columns, so at
  the foot of the channel between them, reached through repeaters at most 110 um apart;
* one row hub per row: the south one beside the side hub, the north one in the channel
  between the rows, fed by a 174 um wire up the channel between the columns;
* one leaf buffer per bank, below its clock pin, 97 um from its row hub.

Every bank therefore sees the same number of stages and, within a row, the same wire.
The trunk nets are held to M6 and M7 (``tools/hooks/clock_layers.tcl``) and marked
dont_touch, which the tree builder respects. The north wire first crossed the south row
on M7 under each north bank's pin (run C), but that field is full of the north banks'
signal spans, so run D takes it up the column channels instead.

The trunk uses LVT buffers (BUFx16f, BUFx12f). RVT, as in the bank's own tree, cost
61 ps of insertion at SS (run B against C) and tracked the corners no better.

Balance
-------

Before the tree is built, each bank's leaf gets small buffers until its pin arrival
matches the latest pin at both corners. The north pins are the latest, by the 174 um
wire, so the south leaves get two buffers each. A buffer scales between corners more
than a wire does, so matching the pins at FF leaves the south pins about 20 ps late at
SS.

The tree builder then builds the register tree from the port, through the clock gates,
and balances it against the banks' models. The model's clock tree path is the bank's
earliest and latest register, not its mean (168 and 227 ps at SS for a sharp edge,
against a mean of 210.6), so after the tree the script compares the mean arrival at the top's ``clk``
registers with each bank's pin plus the bank's own mean insertion delay (210.6 ps at
SS, 112.0 ps at FF, from the bank's routed clock report). Small buffers go in before the
bank root if the banks' registers come early, else before the register tree, each of
the size that brings the difference nearest to zero, counted against the target of its
corner. The targets are the clock's setup and hold uncertainty as the constraints set
them (33 and 8 ps).

A first form listed the register root and the gates' nets for the tree builder
(``-clk_nets``). It built each gated net as a tree of its own and did not balance the
gates against the free registers, which gave 208 ps of spread at SS (trial in a single
corner session, ``logs/trial-clk-nets-ss.log``). Left on the port's net, the registers
spread by 28 ps (``logs/trial-default-ss.log``).

Runs
----

Tree stage, placement estimate (``make top-cts``, reports ``cts/clock.rpt``; copies
in ``logs/clock-cts-N.rpt``):

=======================  ===========  ==========  ==========  ==========  ==========
Figure                   Stock tree   A           B           C           D
=======================  ===========  ==========  ==========  ==========  ==========
Trunk                    none         RVT         RVT         LVT         LVT,
                                                                          channels
Pin trims                none         none        2 a south   2 a south   2 a south
                                                  bank        bank        bank
Trims after the tree     none         1 on the    4 on the    2 on the    2 on the
                                      registers   registers   registers   registers
clk registers, SS        665.0        541.9       565.2       504.3       504.0
  mean (spread)          (28.6)       (30.1)      (19.3)      (20.0)      (20.8)
clk registers, FF        382.3        309.3       327.7       297.0       299.5
  mean (spread)          (27.5)       (31.8)      (31.6)      (33.7)      (28.3)
Bank pins, SS            425.7 to     300.6 to    341.4 to    273.1 to    274.2 to
                         456.8        343.2       364.4       293.9       296.8
Bank offset, SS          -28.7 to     -30.7 to    -13.2 to    -20.6 to    -19.2 to
                         +2.4         +11.9       +9.8        +0.2        +3.4
Bank offset, FF          -19.4 to     -17.5 to    -2.5 to     0.0 to      -2.4 to
                         +38.2        +19.0       +0.7        +3.3        +1.8
Setup at the tree (ps)   -216.1       -60.3       -92.8       -100.5      -104.1
Hold buffers at the      6,112        3,398       2,403       2,267       2,387
  tree
=======================  ===========  ==========  ==========  ==========  ==========

The stock tree is the integrator's tree stage of the same RTL (folder
``/var/cache/dingo-l1d/build/dingo_l1d``), whose bank offsets we computed from its clock
report with the same bank insertion delays. Run A ran before the pin trims worked (the
clocks were not yet propagated when the pins were read), so its north and south banks
stayed 42 ps apart at SS. Offsets of runs A to C are from the report's pin arrivals
and the bank's insertion delays; run D's are the report's own lines.

Setup at the tree stage misses on the request paths into the north banks
(``u_ld0_port.second_valid`` to ``g_bank[7].u_bank/req_be[13]``), which the register
stage planned for the request path is to take.

Routed run D
------------

Run C went to detailed routing first and was stopped at the seventh pass with 964 M7
shorts. All of them were on the north banks' signal spans (``north_span*``), none on a
clock net, and the integrator's route of the stock tree stopped with about 8,700 of the
same kind, so they do not come from the trunk. Run D ended detailed routing at the
tenth pass with about 1,630 such shorts. The routed repair then reported::

    Routed: setup slack -116.525, total -12119.129, hold slack -13.164, pins at or over limits 2400.
    Round 1 kept: setup slack -183.062, total -24422.354, hold slack 5.419, pins at or over limits 35.

The clock report of the final database, on its extracted parasitics, fails::

    bank                     corner      pin registers   offset   target  result
    g_bank[0].u_bank/clk     ss        332.0    542.6     52.7     33.0  FAIL
    g_bank[0].u_bank/clk     ff        214.1    326.1     36.4      8.0  FAIL
    g_bank[4].u_bank/clk     ss        273.3    483.9     -6.0     33.0  ok
    g_bank[4].u_bank/clk     ff        186.7    298.7      9.0      8.0  FAIL
    g_bank[7].u_bank/clk     ss        258.6    469.2    -20.6     33.0  ok
    g_bank[7].u_bank/clk     ff        174.0    286.0     -3.8      8.0  ok

==========================  ================  ================  ================
Figure (ps)                 Record 09, E      Run D, tree       Run D, routed
                            (stock, routed)   estimate
==========================  ================  ================  ================
clk registers, SS mean      817.1             504.0             489.9
  (spread)                  (83.6)            (20.8)            (40.2)
clk registers, FF mean      506.4             299.5             289.7
  (spread)                  (61.1)            (28.3)            (22.4)
Bank pins, SS               527.7 to 605.2    274.2 to 296.8    258.6 to 332.0
Bank offset, SS             -78.7 to -1.2     -19.2 to +3.4     -20.6 to +52.7
Bank offset, FF             -51.2 to +2.9     -2.4 to +1.8      -3.8 to +36.4
Setup WNS, SS               -287.9            -104.1            -187.9
Setup TNS, SS (ns)          -192.0            -7.0              -25.4
Hold                        +6.3              +7.7              +1.6
Hold buffers added          none at global    2,387               11 in the
                            route                                 routed repair
==========================  ================  ================  ================

The top's registers are now clocked 327 ps earlier at SS than with the stock tree, and
setup at the routed stage improved by 100 ps. The north banks are within target at
both corners but for bank 4 at FF (9.0 against 8 ps). The south banks are 39 to 53 ps
late at SS and 22 to 36 ps at FF.

The south banks' pins moved by +21 to +38 ps at SS from the estimate to the routed
database, while every other sink came 3 to 16 ps earlier. The routed clock path to bank
0 shows the cause: the west south row hub drives 54 fF where the north row hub, with the
same two 97 um branches, drives 26 fF. The routed wire of the south row hubs is 232 um
(west) and 216 um (east) against 194 um for the north ones, so the south branches are
a little longer and carry about twice the capacitance per um. They run along the lane
under the south row, between the strip's buses on M6 and the north banks' spans coming
down on M7, which the extraction counts and the estimate does not. The longer west
branch matches the west banks coming 13 ps later than the east ones. The two trim
buffers behind bank 0's leaf (BUFx2 LVT and BUFx4 RVT) add another 56 ps at SS.

The tree stage of run D was run again with the committed scripts and
``CLOCK_BANK_AIM`` at 0 0 (``logs/top-cts-5.log``), and gave the same figures to 0.1 ps.

The fast-corner figures were read again in a session of that corner alone
(``flat_clock.tcl``, ``logs/flat-clock-ff-D.rpt``) and agree with the report to 0.1 ps.

Unchecked and open
------------------

* The south branches need a route that the estimate foretells. Two changes are open:
  hold the south row hub's branches and the trim nets to layers that the lane leaves
  free, and trim with one larger cell rather than two small ones. Neither is routed
  yet. ``CLOCK_BANK_AIM`` (0 0) can shift the
  balance by what a routed run shows, but it cannot part the south row from the north.
* The routed run rests on the same north-span M7 shorts as the integrator's routes.
  No sign-off ran on it.
* The report found per-corner figures in one session to agree with a single-corner
  session at FF only. SS was not read alone.
* Flat timing (``make flat-timing``) was not run on this layout.
