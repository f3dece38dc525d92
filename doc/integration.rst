Integration notes
=================

dingo-l1d is handed over as one hardened block, ``dingo_l1d``, of 860 x 430 um in
ASAP7. It contains eight placed copies of the hardened bank ``l1d_bank`` (182 x 162 um)
and 128 SRAM macros. The load-store unit and the L2 connect on the south edge and APB on
the west edge. The ports, registers and ordering rules are in the *Interface
specification*, and the structure and budgets in the *Design plan*.

The figures below come from release 1.3, unless a figure names another run: ``make
signoff`` from a clean checkout rebuilt releases 1.0 and 1.1, laid out release 1.3's
bank, applied the top's ECO and signed off both levels (record release-05).

Changes in releases 1.2 and 1.3
-------------------------------

Release 1.3 mends one more case of the stuck-word path (*Interface specification*,
sections Load, Victims and Probe; record bench-10). Where the sequencer looks up a
victim's partner, or a probe's line after an uncorrectable word of the set was
invalidated, a word with a correctable error in its tag field is compared by its
corrected tag. A stuck member of a pair whose partner's word has such an error now ends
the pair as a restore, and no other line is taken for the partner. Such a sequence takes
one more cycle for each way with a correctable word, at most nine; the longest busy time
of a sequence (section Timing) is unchanged.

Release 1.2 mends six defects of the cache (*Interface specification*, sections Load,
Fill, Store, Resets; records bench-06, bench-09):

* An uncorrectable tag word in an S or C member of a pair alerts the owner and ends the
  owner's pairs in the set as a restore, so its next commit fails; readers of a lost way
  are alerted too (review finding R4-1). An uncorrectable set is read twice, so a request
  that meets the bank during that sequence is retried for three cycles longer.
* A scrubbed word that reads back uncorrectable is a stuck word: its line leaves with the
  corrected tag, written back if dirty, and ``STATUS.UNCORR`` and ``ERR_ADDR`` report it.
* A stuck word retires its way until the next core reset. Fills and version creations
  avoid it; a fill into a set with every way retired is dropped, and a store whose copy
  needs a kind with every way retired is answered error (5).
* A later correctable error in a scrubbed way is scrubbed again instead of being taken as
  stuck.
* After a core reset ``st_req_ready`` stays low until the reload of the configuration has
  landed (within 50 core cycles of the release with ``apb_pclk`` running), and loads are
  sent at once.

The bank is laid out again from the patched RTL by release 1.0's flow and scripts (record
l1d_bank-12). Its LEF abstract equals release 1.0's byte for byte: outline, pins,
obstructions and supply pins. Its Liberty views, netlist, GDS and parasitics are new.
The bank budget's delays are unchanged, and its header gives the bank's clock insertion
of 226.8 ps at SS and 121.0 ps at FF. The top is release 1.1's routed top with an ECO of
18 cells: the store port's gates and a buffer beside fifteen gang input pins of the
south banks, which the new bank loads more (record dingo_l1d-23). No cell of release
1.1's top moved or was resized, and the clock tree is release 1.1's.

Pins
----

Every load, store, speculation-alert, fill, eviction and probe pin sits on the south
long edge, in the load-store unit's order from west to east: ld0, ld1, st and spec, then
fill, evict and probe. The reset and scan pins sit between the spec and fill pins, with
``clk`` at the middle of the edge. The APB pins are on the west edge, within the logic
strip and beside the register block.

==================================  =====  =====  ==================  =====
Pins                                Edge   Layer  Position (um)       Count
==================================  =====  =====  ==================  =====
``ld0_``, ``ld1_``, ``st_``,        south  M5     x = 10.0 to 424.7   972
``spec_``
``rst_n``, ``scan_en``,             south  M5     x = 425.1 to 429.0  10
``scan_in``
``clk``                             south  M5     x = 430.0           1
``scan_out``                        south  M5     x = 431.0 to 434.0  8
``fill_``, ``evict_``, ``probe_``   south  M5     x = 434.5 to 850.0  963
``apb_pclk``, ``apb_presetn`` and   west   M4     y = 5.0 to 85.0     83
the APB3 signals
==================================  =====  =====  ==================  =====

The pins stand about 0.43 um apart on the M5 tracks. Positions are those of the routed
top of the release run (record release-01), where ``flow/dingo_l1d/pins.tcl`` placed them
from the pin order; ``handoff/dingo_l1d.south_pins.txt`` lists them, and that run's
sign-off found it equal to the file built from the final DEF.

The core's floorplan abuts the load-store unit against this edge. Its pins face ours in
the same order, so every core port is a straight connection across the abutment, and
the L2 buses reach the fill, evict and probe pins on the east half through the
load-store unit's channel. The order is generated from the port tables of the
*Interface specification* into ``flow/dingo_l1d/pin_order.txt`` (``make
top-pin-order``), which the floorplan reads. A change to the port tables therefore
moves pins, and the load-store unit must take the new order with it.

The budgets in the *Design plan*, section Interfaces, count from the mean clock arrival
at the cache's registers (section Clocking). They assume a ``BUFx4_ASAP7_75t_R`` driver
on every input, and every budget has an early delay of 0.

========================================  ============  ===========================  ===========
Ports                                     Clock         Delay outside the cache      Output load
========================================  ============  ===========================  ===========
``ld0_``, ``ld1_``, ``st_``, ``spec_``    ``clk``       445 ps                       10 fF
``fill_``, ``evict_``, ``probe_``         ``clk``       555 ps                       20 fF
``apb_``                                  ``apb_pclk``  4.0 ns                       10 fF
``rst_n``                                 none          none (section Resets)        none
``scan_in``, ``scan_out``                 none          none (section Scan)          10 fF
========================================  ============  ===========================  ===========

Clocking
--------

The clock tree of the cache starts at its ``clk`` pin and delays the top's flops by the
banks' internal insertion delay, so that the registers of both levels see the same edge.
The core's tree must bring the edge to the ``clk`` pin early by the cache's insertion
delay, which is the mean arrival at the top's registers below.

====================================  ======  ========================  ========================
Sinks                                 Count   SS, mean (range), ps      FF, mean (range), ps
====================================  ======  ========================  ========================
top's ``clk`` registers               12,434  483.5 (466.1 to 499.9)    287.8 (269.4 to 303.1)
banks' registers, mean of each bank   8       491.6 (479.4 to 502.5)    294.0 (290.4 to 296.4)
APB registers (``apb_pclk``)          198     204.1 (202.8 to 210.6)    135.5 (134.1 to 136.8)
====================================  ======  ========================  ========================

The table is the layout flow's routed clock report, on its own extraction, of the ECO
database of record release-01 (``flow/dingo_l1d/clock_report.tcl``, run by
``make top-eco``), made with release 1.0's bank. A bank's figure is the arrival at its
clock pin plus that bank's own insertion of 223.2 ps at SS and 117.7 ps at FF, from its
routed clock report; release 1.3's bank inserts 226.8 ps at SS and 121.0 ps at FF
(record l1d_bank-12, and the header of the hand-off budget). The ECOs of releases 1.1
and 1.3 move, resize and remove no cell of the top (the frozen checks of records
release-02 and release-05), so the top's clock tree is the one that the table measured,
and its rows of the top's and APB registers stand. The figure of record is flat timing,
which reads the sign-off command's parasitics of both levels: with release 1.3's bank,
every bank lies between 18.9 ps ahead of the top's registers and 8.5 ps behind at SS,
and between 0.9 ps ahead and 7.6 ps behind at FF, within the targets of 33 ps and 8 ps
(record release-05). The top's sign-off gives a clock latency of 488.9 ps at SS with
34.9 ps of skew (record release-05).

Note that the core's tree should meet these means at each corner, not at SS alone.
Whatever difference is left between the load-store unit's registers and the cache's
acts on every port path, on setup in one direction and hold in the other, and no check
of the cache can see it.

``apb_pclk`` is a separate 100 MHz clock, asynchronous to ``clk``, with its pin on the
west edge. Every crossing between the two is inside the cache, and the 4.0 ns APB budget
counts from the mean arrival at the APB registers.

Bank budget
-----------

The bank is closed once, against one set of port delays, and placed eight times. The
same budget holds in every placement, nearest and farthest from the south edge, mirrored
or not. The bank's views are therefore valid wherever it stands, and no placement gets
constraints of its own. Both levels count a port delay from the mean clock arrival at
their own registers.

=================================================================  ====  =======  =======
Bank port group                                                    Dir   Late     Early
=================================================================  ====  =======  =======
``rst_n``                                                          in    830 ps   183 ps
``req_valid`` and the other ``req_`` inputs                        in    860 ps   33 ps
``gang_valid``, ``gang_op``, ``gang_ctx``                          in    590 ps   48 ps
``cfg_swar``, ``cfg_cwar``, ``cfg_inject``                         in    840 ps   41 ps
``l2_grant``                                                       in    700 ps   99 ps
``req_ready``                                                      out   810 ps   -4 ps
``rsp_valid``, ``rsp_src``, ``rsp_status``, ``rsp_conflict``,      out   850 ps   11 ps
``rsp_data``
``alert_valid``, ``alert_ctx``                                     out   560 ps   -6 ps
``sig_valid``, ``sig_line``, ``sig_ctx``                           out   880 ps   -7 ps
``ecc_error``, ``ecc_line``                                        out   600 ps   -18 ps
``busy``                                                           out   680 ps   21 ps
``l2_req`` and the other ``l2_`` outputs                           out   700 ps   -11 ps
``scan_en``, ``scan_in``, in shift mode                            in    850 ps   0
``scan_out``, in shift mode                                        out   550 ps   0
=================================================================  ====  =======  =======

For an input, the late and early figures bound the arrival after the mean clock
arrival at the bank's registers. For an output, they are the time the top takes after
the bank, latest and earliest. ``scan_en`` is held by case analysis in both modes and has
no timed path in either.

The top's side holds the same budget at every bank pin of every placement: its arrival
at an input is never later than the late figure nor earlier than the early one after the
mean clock at that bank's registers, and its time after an output lies between the two
(*Partition budget*, section Top's side at the bank pins). Release 1.0 did not hold it
in six groups, and the budget ECO of release 1.1 repairs the top to it (record
dingo_l1d-20). An integrator who rebuilds the bank against this budget can therefore
place it without timing the top again.

This is the rebudget of the *Partition budget*, section The rebudget, made once from flat
timing of all eight placements of the top of record dingo_l1d-18 and the bank of record
l1d_bank-07, on the sign-off command's parasitics. The bank's constraints carry it
(``constraints/l1d_bank.common.tcl``), as does its sign-off configuration, and the
hand-off budget below is written from them. Release 1.3's bank is closed against it
(record l1d_bank-12), and flat timing of release 1.3's top with that bank passes in every
placement: +5.7 ps of setup at SS and +8.6 ps of hold at FF at worst (record
release-05). The mean arrival at each bank's registers against the top's is given once,
in section Clocking. Both levels have SIGNOFF PASS on the rebudget from whole recorded
runs (record release-05).

The hand-off budget is one SDC file for each mode, written by ``make handoff`` from the
constraints of that mode on the bank's routed netlist and committed in ``handoff/``.
Each file holds the clock of its mode with the specification's uncertainty (33 ps for
setup, 8 ps for hold), the scan enable held by case analysis, the drivers and loads of
every port, and the delays of the table above that its mode times.

=====  =======================================  =======================  ===========================
Mode   File                                     Clock                    Port delays
=====  =======================================  =======================  ===========================
func   ``handoff/l1d_bank.func.budget.sdc``     900 MHz, ``scan_en`` 0   every group but the scan
                                                                         group
shift  ``handoff/l1d_bank.shift.budget.sdc``    100 MHz, ``scan_en`` 1   ``scan_en``, ``scan_in``,
                                                                         ``scan_out``
=====  =======================================  =======================  ===========================

Every delay in these files counts from the mean clock arrival at the bank's registers at
the corner of the run, and this reference is a rule for the tool that reads them, not a
latency in the files. With an ideal clock inside the bank the files hold as they are. A
tool with a propagated clock inside the bank must move the port delays by the bank's own
insertion at that corner (section Clocking), for example with a virtual clock of the
same period whose latency is that insertion, one corner a run. The header of each file
gives the insertion of the layout that wrote it.

The latency is left out of the files because an SDC latency cannot carry it: a latency
on ``clk`` is dropped once the clock is propagated, and its min and max values act as
the early and late sides of each check, not as the SS and FF corners, whose insertion
differs by about 105 ps.

Power
-----

VDD and VSS enter at the supply bumps on M9 and are spread by the top's mesh on M8 and
M9. Signals route on M1 to M7. The static IR-drop limit of 3% per rail, counted from the
bumps, is divided between the levels because their drops add (*Design plan*, section
Power):

============================  =====  =====  =====  ===============================
Level                         Share  VDD    VSS    Run
============================  =====  =====  =====  ===============================
top, from the bumps           2.0%   1.50%  1.69%  ir check, record release-02
bank, from its M6 pins        1.0%   0.32%  0.36%  ir check, record release-01
sum                           3.0%   1.83%  2.05%
============================  =====  =====  =====  ===============================

The top's check takes each bank's current from the bank's own workload run, 74.2 mW a
bank. ``make ir-split-check`` compares the two levels from their sign-off reports, and
passes on these (1.83% and 2.05% together). The whole cache draws 608.0 mW on the
workload (record release-02), so each rail carries about 0.87 A at 0.70 V.

Below the mesh every step down is a strap crossing the strap beneath it, so each via
array lies between two straps and no stacked via leaves a pad on M6 or M7:

=====  ==========  ==========  ===================================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ===================================================
M9     1.6         20          VDD and VSS straps, north-south, the block's pins
M8     1.2         5           east-west, across the whole die
M7     0.544       12.117      VDD and VSS pairs, 0.16 um apart, north-south, with
                               one pair over the middle of every bank
M6     0.288       21.6        pairs in the strip, the end margins and the channel
                               between the rows (over a bank, the bank's own M6
                               straps at 4.32 um take their place)
M5     0.12        4.32        on the rows, joined to the M1 and M2 rails
=====  ==========  ==========  ===================================================

The M7 pitch is a sixteenth of the bank pitch of 193.872 um. Each bank draws about
106 mA through its 38 M6 straps of each rail, which are 1.3 ohm/um, and the drop
analysis takes each strap's share at its midpoint. A pair over the middle of the bank
takes that current up at once, and 16 um of M7 between pairs leave the north banks'
M7 spans over the south row enough open tracks. Cut pitches of 0.078 um on V6 and
0.114 um on V8 keep the via arrays within the kit's spacing rules.

Supply bumps
~~~~~~~~~~~~

The bump model follows the *Design plan*, section Power, which counts the top's static
drop from the real supply bumps on M9. The cache is a block of the core and has no
package of its own, and no package drawing is given for it. We assume that the chip is
a flip-chip die whose area array of bumps covers the cache as it covers the rest of the
core, so the supply enters from above every part of the cache and not from its edges.
For that array we take 16 um pads on a 40 um pitch per rail, with the two rails in a
checkerboard. Feeding the check at every M9 strap instead would hide the drop along the
mesh between bumps, and feeding it at the die's edge would stand for a wire-bonded
package, which a block inside a core does not have. The model is part of the limit and
is not changed to meet it.

Each rail has its own square grid of pads on the M9 straps, and the VSS grid is offset
from the VDD grid by half a pitch in both directions. Every pad is centred on an M9
strap of its own net. The VSS straps lie 3.6 um west of the VDD straps, so each VSS pad
moves that far west from its grid place onto its strap. A pad that would stand outside
the die or over no strap of its net is left out. A pad feeds its strap over its whole
width, so the drop check takes three feed points on each strap under a pad.

==========================  ========================================================
Item                        Value
==========================  ========================================================
Pad                         16 x 16 um
Pitch of each rail          40 um in x and in y
First VDD pad               on the westmost VDD strap, 20 um above the die's south edge
VSS grid                    20 um north and 16.4 um east of the VDD grid
Pads on the top             242 VDD and 210 VSS
Feed points                 3 per pad on each strap under it (pad's south edge,
                            middle and north edge)
==========================  ========================================================

``scripts/bump_sources.py`` places the pads on the straps of the routed top's DEF and
writes their feed points into ``signoff/dingo_l1d.bumps.toml`` (``make bump-sources``),
which the top's sign-off configuration includes. It must be run again whenever the
top's grid changes. The file now in place was written from the routed top of record
dingo_l1d-12. The grid has not changed since, and the ir check of the release run
(record release-01) fed the rails at 726 VDD and 630 VSS points, three for each pad.

Resets
------

``rst_n`` resets the core-clock domain and ``apb_presetn`` the APB domain. Both are
active low and pass a two-flop synchronizer on their own clock inside the cache, and
either can be asserted alone at any time. What each does to the other domain is given in
the *Interface specification*, section Resets. For integration:

* Each reset is held low for at least 4 cycles of its own clock, with that clock
  running, because the flops have synchronous resets.
* ``rst_n`` has no input delay, since it may assert at any time and is synchronized
  inside. Its paths are bounded to one core period, so an assertion reaches every
  register and bank within one cycle.
* ``apb_presetn`` is timed with the APB budget.
* While the core domain is in reset every core-clock ready and valid output is low, and
  while the APB domain is in reset ``apb_pready`` is low. A transfer in the first cycle
  after a domain leaves reset is accepted.
* After a core reset alone, the cache holds back fills and probes, and keeps
  ``st_req_ready`` low, until the APB values are reloaded into the banks. With
  ``apb_pclk`` running and the APB domain out of reset this ends within 50 core cycles of
  the release. Loads go at once and miss.
* An APB reset alone resets the APB registers, and the cache goes on working with its
  copies.

Each reset is tested alone in mid-traffic, with an access in the first cycle after it
(``test=reset_core`` and ``test=reset_apb``). Both pass in the sign-off bench check on
the RTL and on the synthesized and routed netlists of both levels (record release-01).
The four-state reset simulation passes with either domain released first on the RTL,
and on the routed netlists of the top after its ECO and of the bank (``make reset-x``,
``make reset-x-top-netlist`` and ``make reset-x-bank``, record release-01).

Scan
----

Every flop of both levels is a scan flop, and the cache has eight chains at its ports
(``scan_in[7:0]``, ``scan_out[7:0]``). ``scan_en`` = 1 selects shift, and clock gates
pass the clock while it is high. In shift mode both clocks run at 10 ns (100 MHz). Each
chain holds flops of one clock domain, so chains 0 to 6 shift on ``clk`` and chain 7 on
``apb_pclk``.

=====  ===========================================  ======  ====================
Chain  Contents, from ``scan_in``                   Flops   At ``scan_out``
=====  ===========================================  ======  ====================
0      bank 0 (4,138 flops), then 1,777 top flops   5,915   inverted
1      bank 1, then 1,777 top flops                 5,915   inverted
2      bank 2, then 1,777 top flops                 5,915   inverted
3      bank 3, then 1,772 top flops                 5,910   as shifted in
4      bank 4, then 1,777 top flops                 5,915   inverted
5      bank 5, then 1,777 top flops                 5,915   inverted
6      banks 6 and 7, then 1,777 top flops          10,053  inverted
7      the APB domain's flops                       198     as shifted in
=====  ===========================================  ======  ====================

Within a bank its four chains follow one another in order, with 1,035, 1,035, 1,035 and
1,033 flops. The kit's scan flop has only an inverted output, so a pattern can leave a
chain inverted, as the last column shows. The figures come from the scan shift
simulation of the routed netlists (``make scan-shift-top`` on the top after its ECO,
with its bank, in the release runs, records release-01 and release-02; report
``build/simchecks/scan_top/report.txt``). It shifted through every chain in 20,170 cycles
at 10 ns and passed. The budget ECO of release 1.1 left the chains as they were.

``scan_en`` is held by case analysis in each mode's constraints, so no path from it is
timed, and the tester must change it with the clocks stopped. In shift mode every data
and scan port is bounded by half the shift period, 5 ns, from the input pin to its first
register and from the last register to the output pin. Hold at the scan ports is left to
the tester's timing. Flat timing in shift mode leaves at least 3,965.0 ps of setup slack
and 8.8 ps of hold slack at FF (record release-02; *Partition budget*, section Release
1.1).

Views
-----

Every view of the top comes from the routed top with the budget ECO of release 1.1, the
database that the checks read. ``make handoff`` builds the whole set (2 minutes 21
seconds in record release-02), and the committed pin order and bank budget equal the
built ones.

===================  ==============================================  ========================
View                 Contents                                        Target
===================  ==============================================  ========================
Bank LEF             abstract of ``l1d_bank`` (outline, pins,        ``make bank-abstract``
                     obstructions, supply pins on M6)
Bank Liberty         one timing view per corner, SS, FF and TT       ``make bank-abstract``
Bank budget SDC      the bank's port budget, modes ``func`` and      ``make handoff``
                     ``shift``
Top GDS              ``dingo_l1d`` with the eight banks merged in    ``make top-eco``
Top LEF              abstract of ``dingo_l1d`` (outline, pins,       ``make handoff``
                     obstructions, supply)
Top Liberty          SS (0.63 V, 100 C) and FF (0.77 V)              ``make handoff``
Top netlist          routed Verilog netlist                          ``make handoff``
Top SPEF             extracted parasitics, one file per corner       ``make handoff``
Top SDC              one file per mode, ``func`` and ``shift``       ``make handoff``
Pin order            both edges, west to east and south to north     ``make top-pin-order``
Flat timing reports  both levels in all eight placements, both       ``make flat-timing``,
                     modes, SS and FF                                ``make flat-report``
===================  ==============================================  ========================

The run records go with them. The kit has no GDS for the SRAM macros
(``fakeram7_64x256``, ``fakeram_32x46``). The GDS holds them as cells without layout,
and their power and timing figures are estimates from typical-only views, so every path
through a macro in the Liberty views of either level is an estimate too.

Known limits and open items
---------------------------

Release 1.3 has SIGNOFF PASS at both levels from whole recorded runs on the databases of
``make signoff`` from a clean checkout (record release-05). The top also has SIGNOFF PASS
from ``signoff run --release``; the bank's release run was not run. One target is missed and listed
in ``signoff/pending``: the bank's starting utilization, 56.9% against 53% +- 3.

* The top's drc check judged the 740 windows that it draws of the die's 3,698, and found
  nothing beyond the rules that stock blocks break.
* The layout flow's own clock report, on its own extraction, of record release-01 with
  release 1.0's bank, puts banks 1 and 3 at 8.6 and 8.5 ps behind the top's registers at
  FF, over the target of 8 ps; flat timing on the sign-off command's parasitics puts
  every bank within its target, at most 7.6 ps behind at FF and 8.5 ps at SS (record
  release-05).
* The layout flow's own timing report, on its own extraction, reads -56.4 ps of setup on
  the top (record release-05); sign-off and flat timing, on the sign-off
  command's parasitics, read +6.0 and +5.7 ps (record release-05).
* The SRAM views are typical only, and the macro power is the specification's estimate
  of 3.0 mW and 0.6 mW a macro, so timing through the macros, power and IR drop are
  estimates.
