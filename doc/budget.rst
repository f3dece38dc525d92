Partition budget
================

The bank ``l1d_bank`` is closed alone against one set of port delays, and the top
``dingo_l1d`` places it eight times. The same delays must hold in every placement,
nearest and farthest from the south edge and mirrored or not. Both levels count a port
delay from the mean clock arrival at their own registers, so a budget only means the
same thing at both levels when the two means agree. We check both with flat timing
across the two levels, and rebudget once from it.

First budget
------------

The first budget comes from the *Design plan*, section Partition budget. The top's
request path to a far north bank was estimated at 0.77 ns at SS with OCV, and 0.08 ns
of margin gives the input delay. The response path crosses the same wire without
arbitration, and the top's 0.55 ns was expected to cover it. The bank's sign-off
configuration carries these two figures for every port, with 0 ns as the early delay.

.. list-table::
   :header-rows: 1
   :widths: 20 46 10 12 12

   * - Group
     - Ports
     - Dir
     - Late
     - Early
   * - ``rst_n``
     - ``rst_n``
     - in
     - 0.85 ns
     - 0
   * - ``req``
     - ``req_valid``, ``req_op``, ``req_src``, ``req_set``, ``req_half``, ``req_tag``,
       ``req_ctx``, ``req_spec``, ``req_nsro``, ``req_state``, ``req_data``, ``req_be``
     - in
     - 0.85 ns
     - 0
   * - ``gang``
     - ``gang_valid``, ``gang_op``, ``gang_ctx``
     - in
     - 0.85 ns
     - 0
   * - ``cfg``
     - ``cfg_swar``, ``cfg_cwar``, ``cfg_inject``
     - in
     - 0.85 ns
     - 0
   * - ``l2_grant``
     - ``l2_grant``
     - in
     - 0.85 ns
     - 0
   * - ``req_ready``
     - ``req_ready``
     - out
     - 0.55 ns
     - 0
   * - ``rsp``
     - ``rsp_valid``, ``rsp_src``, ``rsp_status``, ``rsp_conflict``, ``rsp_data``
     - out
     - 0.55 ns
     - 0
   * - ``alert``
     - ``alert_valid``, ``alert_ctx``
     - out
     - 0.55 ns
     - 0
   * - ``sig``
     - ``sig_valid``, ``sig_line``, ``sig_ctx``
     - out
     - 0.55 ns
     - 0
   * - ``ecc``
     - ``ecc_error``, ``ecc_line``
     - out
     - 0.55 ns
     - 0
   * - ``busy``
     - ``busy``
     - out
     - 0.55 ns
     - 0
   * - ``l2``
     - ``l2_req``, ``l2_chan``, ``l2_valid``, ``l2_beat``, ``l2_line``, ``l2_dirty``,
       ``l2_hit``, ``l2_state``, ``l2_error``
     - out
     - 0.55 ns
     - 0
   * - ``scan_in``, ``scan_out``
     - ``scan_in``, ``scan_out``
     - both
     - 0.85 / 0.55 ns
     - 0

The groups follow the bank's port table in the *Interface specification*, section Bank
ports. The scan groups count in shift mode only. ``scan_en`` is held by case analysis in
both modes and has no timed path in either.

Flat timing
-----------

The flat run reads the top's routed netlist with every bank instance bound to the
bank's routed netlist, the top's SPEF, and the bank's SPEF once per instance under its
path (``g_bank[k].u_bank``). It reads the top's constraints of each mode, with
propagated clocks and the 5% OCV of sign-off. The SRAMs keep the doubled derate of the
bank's constraints, because their view is typical only. Each mode is timed at SS and at
FF, each in a session of its own, and the bank alone is timed the same way against its
own constraints.

A path counts for an instance when it starts or ends inside it. The top's own paths
are those with neither end in a bank. For each port group and instance the run gives
the worst setup and hold slack of the paths through the group's pins.

Outside delay and rebudget
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank alone sees its inputs arrive at the budget and its outputs leave at the
budget. The outside delay that a placement needs is the delay at which the bank alone
would see the slack that the flat run sees:

* late delay needed = budget + bank-alone setup slack - flat setup slack
* early delay given = flat hold slack - bank-alone hold slack

Both are taken per group, in the group's mode, at both corners and in all eight
placements. This counts what the top's clock does to the bank's paths as well, such as
OCV on the uncommon part of the two levels' clock paths, which a delay measured at the
pins alone would miss.

* Rebudget (late): the worst needed delay plus 20 ps, rounded up to 10 ps. The 20 ps
  is about 2% of the period, a quarter of the first budget's 0.08 ns margin, because
  the figures now come from extracted parasitics of both levels instead of an estimate
  of the top's wires.
* Rebudget (early): the least early delay given, with no margin beyond the 8 ps hold
  uncertainty that both levels' checks already carry.
* The bank holds the rebudget when the late figure is no more than the budget plus its
  own setup slack, and the early figure no less than minus its own hold slack, at both
  corners. Both conditions together are the same as every flat slack of the group
  being at least the margin.

Clock targets
~~~~~~~~~~~~~

The top delays its own flops by the bank's insertion delay (*Design plan*, section
Clocking), so the mean arrival at a bank's registers should equal the mean at the top's
``clk`` registers. A difference between the two means acts on every path across the
boundary, on one direction's setup and the other direction's hold, and neither level's
sign-off sees it. We hold it within the clock uncertainty that each level already sets
aside for the check that binds at the corner:

* SS: the difference of the means is at most the setup uncertainty, 33 ps, for every
  instance.
* FF: it is at most the hold uncertainty, 8 ps, for every instance.

The spread of arrival inside each instance is reported beside the bank alone's. It is
the bank's own tree and should not change with the placement.

Running it
----------

``make flat-timing`` runs the eight timing sessions and the top's clock at both
corners, and ``make flat-report`` prints the tables and fails on any negative flat
slack, any group whose rebudget the bank can't hold, a clock difference over its
target, or a report line it can't read. The top is taken from ``FLAT_TOP_NETLIST`` and
``FLAT_TOP_SPEF``, which default to the top's routed results. Until the top is routed,
a trial reads a netlist and global-route parasitics written from the top's
global-route database. A SPEF path may hold ``%`` for the corner (``SS``, ``FF``), so
the sign-off command's extracted parasitics of each corner can be read.

Trial at global route
---------------------

The figures below are from the run named ``trial``, not from a routed top. The top is
its latest global-route database, before detailed routing and its routed repair, with
wire parasitics estimated from the global routes. The build does not record which run
made that database, and the latest global route in the table of runs is dingo_l1d-08,
run C. The bank is its routed netlist with its extracted SPEF (run l1d_bank-04). The
figures show what the scripts report and where the budget is tight. They are not a
sign-off result.

Worst slack in functional mode (ps):

================  ========  =======  ========  =======
Paths             SS setup  SS hold  FF setup  FF hold
================  ========  =======  ========  =======
whole design      -194.9    -28.0    139.6     -27.5
top's own paths   -194.9    -28.0    139.6     -27.5
bank 0            -98.5     26.2     320.7     8.8
bank 1            -2.3      26.2     355.3     8.8
bank 2            51.8      26.2     355.3     8.8
bank 3            -90.2     26.2     333.8     8.8
bank 4            -150.6    26.2     283.6     8.8
bank 5            -119.3    26.2     333.9     8.8
bank 6            -84.1     26.2     351.7     8.8
bank 7            -186.9    26.2     233.5     8.8
================  ========  =======  ========  =======

In shift mode the worst setup slack is 3903 ps (SS) and the worst hold slack 5.6 ps
(FF), both on the top's own paths.

Setup slack by group at SS in functional mode (ps):

=========  ==========  =====  =====  =====  =====  ======  ======  =====  ======
Group      Bank alone  0      1      2      3      4       5       6      7
=========  ==========  =====  =====  =====  =====  ======  ======  =====  ======
rst_n      39.4        189.9  412.4  460.1  309.5  161.2   303.6   356.4  242.1
req        25.8        -98.5  -2.3   51.8   -90.2  -150.6  -119.3  -84.1  -186.9
gang       27.7        132.2  431.1  342.4  107.8  115.1   226.7   231.0  59.4
cfg        21.0        184.9  579.6  576.0  214.2  132.6   307.1   217.0  57.7
l2_grant   39.4        91.3   269.9  360.1  159.2  130.3   165.8   195.0  200.2
req_ready  309.9       184.9  273.8  370.6  260.0  99.1    78.8    71.8   55.4
rsp        103.6       74.2   163.2  109.9  90.8   -93.2   -40.3   -55.4  -144.5
alert      294.5       436.7  677.8  524.1  550.6  258.8   363.7   605.9  213.7
sig        273.5       206.7  580.0  462.8  417.2  143.6   298.0   430.5  73.6
ecc        294.1       486.9  695.7  510.5  256.8  97.5    387.8   213.5  64.2
busy       290.1       362.0  682.6  684.9  332.6  389.0   350.5   433.4  178.1
l2         127.5       49.9   395.2  462.4  209.5  -112.7  85.1    173.0  18.5
=========  ==========  =====  =====  =====  =====  ======  ======  =====  ======

Hold slack by group at FF in functional mode (ps):

=========  ==========  =====  =====  =====  =====  =====  =====  =====  =====
Group      Bank alone  0      1      2      3      4      5      6      7
=========  ==========  =====  =====  =====  =====  =====  =====  =====  =====
rst_n      22.0        269.5  246.9  205.6  296.4  307.7  212.7  225.9  296.4
req        8.1         146.1  113.1  124.4  192.8  218.1  105.6  142.8  217.2
gang       17.0        195.7  179.0  179.9  261.2  264.5  184.1  213.0  298.6
cfg        12.4        86.3   91.5   98.7   86.7   152.1  81.3   103.1  120.8
l2_grant   19.8        275.8  269.6  207.7  319.5  333.1  239.6  257.8  302.5
req_ready  53.8        106.1  129.0  58.2   145.7  163.9  153.5  120.1  213.6
rsp        54.0        50.1   54.5   66.6   87.3   132.1  47.6   95.3   177.5
alert      52.4        77.7   55.4   87.3   71.6   167.7  78.7   31.4   165.7
sig        47.2        18.8   39.0   88.4   59.8   54.7   97.9   56.4   103.5
ecc        48.0        20.1   51.6   35.8   99.8   33.8   20.8   35.2   181.3
busy       61.5        138.1  70.2   39.9   199.8  171.7  201.1  163.7  259.7
l2         51.0        128.0  88.9   40.5   121.7  190.3  104.1  75.0   175.6
=========  ==========  =====  =====  =====  =====  =====  =====  =====  =====

Budget against the trial (ps):

=========  ===  =====  =======  ======  =========  ========  ============  ==========
Group      Dir  First  At pins  Needed  Bank room  Rebudget  Rebudget min  Bank holds
=========  ===  =====  =======  ======  =========  ========  ============  ==========
rst_n      in   850    679.6    728.2   889.4      750       183           yes
req        in   850    1046.8   1062.7  875.8      1090      97            no
gang       in   850    777.1    818.3   877.7      840       162           yes
cfg        in   850    759.1    813.3   871.0      840       68            yes
l2_grant   in   850    744.1    798.1   889.4      820       187           yes
req_ready  out  550    773.1    804.5   859.9      830       4             yes
rsp        out  550    860.2    798.1   653.6      820       -51           no
alert      out  550    589.1    630.8   844.5      660       -21           yes
sig        out  550    715.6    749.9   823.5      770       -29           yes
ecc        out  550    749.5    779.9   844.1      800       -57           no
busy       out  550    633.2    662.0   840.1      690       -22           yes
l2         out  550    902.7    790.2   677.5      820       -11           no
scan_in    in   850    727.0    782.3   9768.0     810       159           yes
scan_out   out  550    555.1    544.5   9609.0     570       -50           yes
=========  ===  =====  =======  ======  =========  ========  ============  ==========

"Needed" is the worst late delay over the eight placements and both corners, and "Bank
room" the largest late delay that the bank alone still meets at both corners. "At pins"
is the same delay measured at the bank's first and last cells, from the latest arrival
behind an input and the earliest required time before an output, each against the
instance's mean clock arrival and compared with the bank alone. It leaves out the
capture side's clock and takes the worst pin rather than the worst path, so it is shown
beside the needed delay and not used for the rebudget.

Clock arrival at register clock pins in the trial (ps):

======  ===========  =====  =====  =====  =====  ======  ==========
Corner  Sinks        Count  Min    Mean   Max    Spread  Bank - top
======  ===========  =====  =====  =====  =====  ======  ==========
SS      bank alone   3896   199.6  210.7  244.1  44.5
SS      top alone    9069   815.3  858.1  891.6  76.3    -46.0
SS      flat bank 0  3896   800.9  811.9  845.4  44.5    -46.2
SS      flat bank 1  3896   815.0  826.0  859.5  44.5    -32.1
SS      flat bank 2  3896   768.7  779.7  813.2  44.5    -78.4
SS      flat bank 3  3896   753.9  764.9  798.4  44.5    -93.2
SS      flat bank 4  3896   780.8  791.9  825.4  44.6    -66.2
SS      flat bank 5  3896   801.3  812.3  845.8  44.5    -45.8
SS      flat bank 6  3896   804.3  815.3  848.8  44.5    -42.8
SS      flat bank 7  3896   796.3  807.4  840.9  44.6    -50.7
FF      bank alone   3896   103.3  112.0  136.2  32.9
FF      top alone    9069   495.0  534.4  564.7  69.7    -23.4
FF      flat bank 0  3896   504.4  513.1  537.3  32.9    -21.3
FF      flat bank 1  3896   505.2  514.0  538.2  33.0    -20.4
FF      flat bank 2  3896   482.3  491.1  515.2  32.9    -43.3
FF      flat bank 3  3896   474.3  483.1  507.2  32.9    -51.3
FF      flat bank 4  3896   498.9  507.6  531.8  32.9    -26.8
FF      flat bank 5  3896   521.8  530.6  554.8  33.0    -3.8
FF      flat bank 6  3896   504.3  513.0  537.2  32.9    -21.4
FF      flat bank 7  3896   499.6  508.3  532.5  32.9    -26.1
======  ===========  =====  =====  =====  =====  ======  ==========

The "top alone" row gives the top's ``clk`` registers with the bank as its timing
view, and its last column the mean bank pin arrival plus the bank alone's insertion
delay, less the top's mean. The flat rows of the top's own registers equal the top
alone's and are left out.

What the trial shows:

* The request inputs are the binding group. Seven of eight placements miss at SS, by
  up to 187 ps (bank 7), and no input delay both covers the top and leaves the bank its
  setup. The worst paths start at the top's L2 interface, store port and crossbar state
  and end at the bank's first request registers (``u_in.s1_tag``, ``u_in.s1_data``,
  ``u_in.s1_nsro``).
* Every output group needs more than 0.55 ns, up to 0.80 ns for ``req_ready`` and
  ``rsp``. The bank launches its outputs from registers at its pins and has room for
  most of this, but not for ``rsp`` (0.65 ns) and ``l2`` (0.68 ns), which miss at
  banks 4 to 7 and bank 4.
* Under the global-route estimate the banks' registers are clocked 32 to 93 ps ahead
  of the top's at SS and 4 to 51 ps at FF, over both targets. Every input path loses
  that much setup time to it. The top's tree report at clock tree synthesis, on a
  placement estimate of the clock wires, had put the difference at 11 ps at SS and
  14 ps the other way at FF. The routed top decides which estimate holds.
* The hold misses of 28 ps are on the top's own input port paths, before its routed
  hold repair.
  Inside the banks the worst hold slack is the bank's own 8.8 ps at FF.

A second trial (run ``trial_signoff_bank``) read the bank's netlist and its SS and FF
parasitics as the sign-off command extracts them, in place of the layout's own SPEF.
No worst slack of an instance moved by more than 6 ps, and no group slack by more than
13 ps, so either source serves.

The rebudget is made from the routed top. Until then the first budget stands.
