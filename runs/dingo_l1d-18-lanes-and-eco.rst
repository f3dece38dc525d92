The top with its lanes closed through legalization, and an ECO on sign-off's parasitics
=======================================================================================

The whole sign-off of record dingo_l1d-17 failed on the slew of 16 span receivers, a
port without buffer, 12.8 ps of setup at bank 7's responses and 0.2 ps of hold. This run
(run C) finds the cause of the slew misses in the placement, and brings the ECO's timing
onto the sign-off command's. It is built by the committed flow at four threads from the
placement on; synthesis and the floorplan are those of record dingo_l1d-16.

Cause of the detoured spans
---------------------------

In run B, 613 of the 3,152 spans were 20 um or more longer than straight, and 210 of
them 50 um or more. One of them (``north_span52411``) went from the lane down to the
bottom of the die on M7, west on M6 and back up 40 um away from its own column. The
spans were not short of M7 tracks by the straps, and the bank's abstract has no M7.

The M7 tracks over the south row were taken by other nets. Besides the 3,151 spans, 989
nets crossed the south row on M7 between the strip and the channel between the rows.
Each of them ran from a span receiver in the lane to a gate in that channel, and from
there back to the strip. The channel held about 1,750 logic cells (``load_slew``,
``rebuffer``, ``remap`` and synthesized gates), almost all of them readers of the north
banks' outputs. Global placement pulls these cells toward the north banks' pins. The
placement script then lifted the lane blockages before it legalized the cells, and the
legalizer put them into the channel, the nearest rows with room.

The lanes now stay closed while the logic is legalized, and open afterwards for the
spans and the repair's buffers (``flow/dingo_l1d/prepare_repair.tcl``). The same script
holds the port buffers, since the repair's remapping had taken the buffer of
``probe_rsp_ready`` into a gate of the answer queue, and the span receivers, one of
which the repair had taken to BUFx2 on the worst setup path. The hold margin goes from
5 to 10 ps.

=================================================  ==============  ==============
Figure                                             Run B           Run C
=================================================  ==============  ==============
Logic cells in the channel between the rows        about 1,750     61
Non-span nets across the south row on M7           989             8
Spans 20 um or more over straight                  613             5
Spans 50 um or more over straight                  210             0
Global route: die over 100%                        3.1%            0.6%
Global route: overflow (tracks)                    13,992          12,110
Global route: wire                                 3.34 m          3.10 m
Global route: M7 use                               24.7%           19.9%
Flow setup at global route, worst / total          -135.6 / -7.9   -158.7 / -2.6
                                                   ps / ns         ps / ns
Detailed route, violations                         0               0
Placed cells                                       74,333          71,845
Repeaters and repair buffers                       24,319          21,701
Hold buffers                                       3,567           3,886
=================================================  ==============  ==============

The worst global-route path of both runs is ``scan_in[4]`` into bank 4's scan input,
which the flow constraints time at the core clock and which neither sign-off mode times
so (shift mode runs at 10 ns). The span counts come from the routed DEF of the ECO, the
cell counts from ``flow/scripts/cell_split.py``.

ECO on sign-off's parasitics
----------------------------

Sign-off's parasitics of the routed top (``make top-eco``, folder
``build/dingo_l1d/signoff_pre_eco``) read, before the ECO:

======  ======  ==========  =========  ==========
Mode    Corner  Setup (ps)  Hold (ps)  Slew over
======  ======  ==========  =========  ==========
func    SS      -34.9       +12.9      5 pins
func    FF      +263.0      +6.5       2 pins
shift   SS      +4,124.2    +30.2      5 pins
======  ======  ==========  =========  ==========

The setup misses all run from bank 7's ``rsp_data`` into the load response queues,
through the span and a chain of four BUFx2 repeaters that the repair had strung from
the receiver to the queues (about 350 ps). The flow's own extraction had read them met.

Three faults of the ECO came out on this run:

* The ECO read its constraints before the parasitics and with the tree counted as not
  built, so the port delays counted from the ideal clock, and every output read up to
  465 ps short. Its slew step had not needed port timing. Read as sign-off reads them,
  the ECO's worst setup is -35.5 ps, against sign-off's -34.9 ps.
* Of the 45 span drivers that it sized for slew, 25 stood 2 to 20 um away from their
  receivers' column, where legalization in the crowded lane had put them. The worst
  (``north_span54074``, 16 um east) still read 378 ps at BUFx24, with the jog on M6.
  These drivers are now put back under their receivers before they are legalized.
* After sizing, two spans of bank 7 (``north_span56427`` and ``north_span56443``)
  shorted on one M7 track over twenty passes of detailed routing. A cell of the ECO on a
  net that still has a violation after twelve passes goes back to its routed size, and
  those nets are routed again. One cell went back, and routing ended with no violation.

Setup is now repaired in the ECO by sizing alone, with 10 ps in hand
(``tools/hooks/eco_setup.tcl``): 17 cells changed, and the ECO's worst setup on
sign-off's parasitics went from -35.5 to +8.8 ps. The ECO's detailed routing went from
708 violations to none.

The flow's own report of the routed top after the ECO reads hold +5.8 ps at FF and
-33.6 ps of setup on the flow constraints, on ``scan_in[4]`` as above. Its clock report
gives the banks' registers -0.2 to +14.5 ps from the top's at SS (target 33 ps) and +4.8
to +8.8 ps at FF (target 8 ps): banks 6 and 7 are 0.8 and 0.4 ps over at FF in the
router's extraction.

Own checks on run C
-------------------

* Top floorplan check: PASS (pins in order, outline, channels, layers, 8 chains with
  12,632 scan flops). Bank floorplan check: PASS.
* SLVT share: top 8.16%, cache 5.39% (limit 28%).
* Scan shift through the ECO's netlist: PASS, 8 chains.

Sign-off
--------

The whole sign-off ran with ``--record`` on the ECO database of the flow of commit
52ee706 (``signoff run signoff/dingo_l1d.toml -j 12 --record``, 10:05 to 12:35 UTC, after
the bank's recorded run of record l1d_bank-07)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 8748 s
            note: the deck ran on 740 of the die's 3698 windows; --seed draws others
            note: 627224 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS dingo_l1d: 30 passed; not applicable: frozen, antenna, faults, record

=====================================  ====================  ==================
Figure                                 dingo_l1d-17          dingo_l1d-18
=====================================  ====================  ==================
Verdict                                not finished          SIGNOFF PASS
Setup slack, SS, func                  -12.8 ps              +9.5 ps
Hold slack, FF, func                   -0.2 ps               +6.5 ps
Slew over 320 ps                       16 pins               none
Ports without buffer                   1                     none
IR drop, VDD / VSS                     1.50% / 1.69%         1.50% / 1.69%
DRC                                    not judged            0 (740 windows)
Power, workload                        not written           607.5 mW
Clock latency / skew, SS               not written           488 / 43 ps
Mutants, all / control                 27 of 30 / 17 of   2  7 of 30 / 17 of
                                       20                    20
Coverage, lines / branches             not written           99.73% / 99.44%
Wire                                   not written           2.84 m
Placed cells                           74,333                71,845
=====================================  ====================  ==================

``runs/signoff.csv`` holds the run's figures. After it, ``make ir-split-check`` passes:
the bank's and the top's drops add to 1.83% on VDD and 2.10% on VSS (limit 3.0%, top
2.0%, bank 1.0%). ``make handoff`` built every view from this database, and the
committed pin order and bank budget equal the built ones.

Open
----

* The drc check judges the 740 windows that it draws of the die's 3,698; the rest were
  not run.
* Flat timing on this top and the bank of record l1d_bank-07 is positive everywhere
  (doc/budget.rst, third run), but the rebudget was not in force for this run: the bank
  still had the first budget.
* Span drivers that legalization displaces in the lane are put back by the ECO only
  where it sizes them; 5 spans still run 20 to 39 um over straight.
* The flow's own clock report puts banks 6 and 7 0.8 and 0.4 ps over the 8 ps target at
  FF; flat timing on sign-off's parasitics puts every bank within it (2.1 to 7.1 ps).
