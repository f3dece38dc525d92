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

Flat timing of the first routed top
-----------------------------------

The figures below come from ``make flat-report`` (``scripts/flat_report.py``) on the run
named ``routed``: the top after its ECO (record dingo_l1d-10) with its own extracted
SPEF, and the bank's routed netlist of record l1d_bank-04 with the sign-off command's
SS and FF parasitics of that layout. They are the first flat timing of both levels.

Worst slack in functional mode (ps):

================  ========  =======  ========  =======
Paths             SS setup  SS hold  FF setup  FF hold
================  ========  =======  ========  =======
design            -294.1    3.3      146.0     -12.3
top               -188.8    3.3      146.0     -12.3
g_bank[0].u_bank  -144.2    26.0     357.8     8.5
g_bank[1].u_bank  -22.5     26.0     357.8     8.5
g_bank[2].u_bank  -74.8     26.0     357.8     8.5
g_bank[3].u_bank  -163.2    26.0     357.8     8.5
g_bank[4].u_bank  -257.6    26.0     307.3     8.5
g_bank[5].u_bank  -294.1    26.0     300.0     8.5
g_bank[6].u_bank  -240.8    26.0     355.4     8.5
g_bank[7].u_bank  -276.0    26.0     314.9     8.5
================  ========  =======  ========  =======

In shift mode every instance has at least 3,834 ps of setup slack and 8.5 ps of hold
slack at FF.

Budget and rebudget per bank port group (ps). *At pins* is the latest arrival seen at
the bank's pins, *Needed* the delay that the worst placement needs by the slack method
above, *Bank room* the latest delay the bank alone could take, and *Rebudget* the
needed delay with 20 ps of margin:

=========  ======  =====  =====  =======  ======  =========  ========  ============  ========
Group      Dir     Mode   First  At pins  Needed  Bank room  Rebudget  Rebudget min  Holds
=========  ======  =====  =====  =======  ======  =========  ========  ============  ========
rst_n      input   func   850    821.5    828.3   888.6      850       179           yes
req        input   func   850    1112.4   1164.8  870.7      1190      80            no
gang       input   func   850    930.6    970.3   875.0      1000      180           no
cfg        input   func   850    763.1    790.9   866.2      820       47            yes
l2_grant   input   func   850    849.6    896.6   882.2      920       188           no
req_ready  output  func   550    998.9    1022.3  859.5      1050      57            no
rsp        output  func   550    872.6    816.7   656.8      840       -17           no
alert      output  func   550    614.9    622.3   845.6      650       -35           yes
sig        output  func   550    714.2    707.3   824.6      730       -31           yes
ecc        output  func   550    647.7    659.9   847.8      680       -57           no
busy       output  func   550    601.2    626.1   843.2      650       -3            yes
l2         output  func   550    736.9    617.8   678.4      640       -17           yes
scan_en    input   none   850    none     none    none       none      none          constant
scan_in    input   shift  850    839.1    5901.5  9767.5     5930      186           yes
scan_out   output  shift  550    697.8    690.3   9616.8     720       -14           yes
=========  ======  =====  =====  =======  ======  =========  ========  ============  ========

Setup slack per group and instance, functional mode, SS (ps):

=========  ==========  ======  =====  =====  ======  ======  ======  ======  ======
Group      Bank alone  0       1      2      3       4       5       6       7
=========  ==========  ======  =====  =====  ======  ======  ======  ======  ======
rst_n      38.6        242.1   476.0  425.9  268.5   81.5    193.8   194.2   60.3
req        20.7        -144.2  -22.5  -74.8  -163.2  -257.6  -294.1  -240.8  -276.0
gang       25.0        80.4    362.0  318.0  161.5   -95.3   71.7    47.6    -39.0
cfg        16.2        353.6   649.4  141.3  420.4   127.7   144.4   75.3    131.6
l2_grant   32.2        180.0   226.5  439.4  324.4   -14.4   114.8   221.9   112.7
req_ready  309.5       84.5    287.9  352.1  115.7   60.7    100.1   97.0    -162.8
rsp        106.8       8.7     79.8   67.0   -74.6   -33.8   101.6   50.8    -159.9
alert      295.6       249.8   622.4  653.4  379.0   223.3   494.7   620.7   427.1
sig        274.6       177.0   608.2  692.4  400.9   117.3   271.7   283.4   247.9
ecc        297.8       377.5   798.0  670.5  246.9   187.9   473.4   486.4   210.1
busy       293.2       354.4   699.1  600.4  352.9   306.5   559.9   575.1   217.1
l2         128.4       60.6    477.0  574.8  158.0   66.2    410.6   483.9   93.6
scan_en    none        none    none   none   none    none    none    none    none
scan_in    28.5        394.9   372.8  398.2  370.6   119.1   129.0   132.8   130.4
scan_out   177.8       37.5    353.0  398.2  330.6   119.1   129.0   130.4   191.2
=========  ==========  ======  =====  =====  ======  ======  ======  ======  ======

What the figures say
~~~~~~~~~~~~~~~~~~~~

* The request group needs 1.19 ns outside the bank against a room of 0.87 ns, and
  gang, l2_grant, req_ready, rsp and ecc need more than their first budget too. No
  split of the period between the levels closes these, so the first budget stands and
  the top's paths must get shorter. The spare cycle of load latency that the plan held
  now goes to a request register stage at the foot of each bank's column (*Design
  plan*, section Request stage). From there the request group, the gang command and
  ``l2_grant`` cross only the span, and ``req_ready`` ends at the stage. A load hit is
  then valid at edge 6, the limit, so no cycle is left for the response path, which
  must close by placement and the rebudget.
* The north banks' registers are clocked 79 to 94 ps ahead of the top's at SS and 46 to
  57 ps at FF, and bank 0's 25 ps at FF, over the targets of 33 and 8 ps. The tree
  builder brings the north banks' clock pins in about 70 ps earlier than the south
  banks'.
* Hold in functional mode misses by 12.3 ps at FF on the top's own path from
  ``evict_ready`` into the evict queue, which the top's sign-off alone passes.

At this first run the rebudget was not made: it waited for the timing closure of the top.

Flat timing with the request stage
----------------------------------

The second flat run reads the top of record dingo_l1d-16, run B, after its ECO, and the
bank of record l1d_bank-07, both with the sign-off command's SS and FF parasitics of
their whole sign-off runs. Both levels' constraints now take the top's own port
reference register (record dingo_l1d-14). The tables below are excerpts of the output
of ``make flat-report``.

Worst slack in functional mode (ps):

================  ========  =======  ========  =======
Paths             SS setup  SS hold  FF setup  FF hold
================  ========  =======  ========  =======
design            -7.4      14.4     244.8     -0.2
top               -1.6      14.4     244.8     -0.2
g_bank[0].u_bank  55.5      23.3     285.4     8.2
g_bank[1].u_bank  74.9      23.3     285.4     8.2
g_bank[2].u_bank  52.8      23.3     285.4     8.2
g_bank[3].u_bank  39.1      23.3     285.4     8.2
g_bank[4].u_bank  1.5       23.3     285.4     8.2
g_bank[5].u_bank  57.4      23.3     285.4     8.2
g_bank[6].u_bank  15.6      23.3     285.4     8.2
g_bank[7].u_bank  -7.4      23.3     285.4     8.2
================  ========  =======  ========  =======

In shift mode every instance has at least 4,108 ps of setup slack and 5.6 ps of hold
slack at FF. The mean clock arrival at each bank's registers lies 22.6 ps ahead of the
top's to 0.9 ps ahead at SS (target 33 ps), and 7.4 ps ahead to 7.7 ps behind at FF
(target 8 ps).

The budget per port group, by the method above, from both corners and all eight
placements (ps):

=========  ======  =====  =====  =======  ======  =========  ========  ============  ========
Group      Dir     Mode   First  At pins  Needed  Bank room  Rebudget  Rebudget min  Holds
=========  ======  =====  =====  =======  ======  =========  ========  ============  ========
rst_n      input   func   850    753.0    761.5   899.3      790       187           yes
req        input   func   850    799.1    819.8   879.2      840       39            yes
gang       input   func   850    523.8    530.4   886.2      560       39            yes
cfg        input   func   850    755.8    762.6   884.3      790       37            yes
l2_grant   input   func   850    657.1    685.3   896.6      710       99            yes
req_ready  output  func   550    796.6    782.6   885.9      810       -19           yes
rsp        output  func   550    881.3    851.5   844.1      880       7             no
alert      output  func   550    571.5    557.5   885.4      580       -14           yes
sig        output  func   550    820.4    790.8   869.9      820       -6            yes
ecc        output  func   550    678.7    662.4   866.4      690       -28           yes
busy       output  func   550    701.1    689.7   877.8      710       -3            yes
l2         output  func   550    839.3    735.2   782.0      760       -2            yes
scan_in    input   shift  850    840.5    5201.9  9774.4     5230      199           yes
scan_out   output  shift  550    727.7    710.6   9654.8     740       -24           yes
=========  ======  =====  =====  =======  ======  =========  ========  ============  ========

What the second run says
~~~~~~~~~~~~~~~~~~~~~~~~

* The request stage took the request group from 1.19 ns outside the bank to 0.82 ns,
  inside the first budget, and the gang command and ``l2_grant`` well inside it.
* Every group but ``rsp`` holds a rebudget by the method above. ``rsp`` needs 851.5 ps
  outside the bank at bank 7, where the bank alone leaves 844.1 ps, so its flat slack is
  -7.4 ps at SS (bank 7's ``rsp_data[37]`` into the ld0 response queue). The response
  path keeps no spare cycle (a load hit is valid at edge 6, the limit).
* Hold at FF misses by 0.2 ps on the top's own path from ``st_req_addr[26]`` into the
  store port's head register.
* Both clock targets hold in every placement.

The rebudget is not made yet: a budget that ``rsp`` cannot hold in the bank would only
move the miss, so the response path and the FF hold come first, as a routed ECO of the
top.

Flat timing of the top of record dingo_l1d-18
---------------------------------------------

The third flat run reads the top of record dingo_l1d-18 (run C, after its ECO) and the
bank of record l1d_bank-07, both with the sign-off command's SS and FF parasitics of
their whole sign-off runs (``make flat-timing flat-report``, folder ``build/flat/routed``).

Worst slack in functional mode (ps):

================  ========  =======  ========  =======
Paths             SS setup  SS hold  FF setup  FF hold
================  ========  =======  ========  =======
design            14.9      14.8     245.7     6.8
top               14.9      14.8     245.7     6.8
g_bank[0].u_bank  65.8      23.3     285.4     8.2
g_bank[1].u_bank  74.9      23.3     285.4     8.2
g_bank[2].u_bank  73.6      23.3     285.4     8.2
g_bank[3].u_bank  74.9      23.3     285.4     8.2
g_bank[4].u_bank  19.7      23.3     285.4     8.2
g_bank[5].u_bank  74.9      23.3     285.4     8.2
g_bank[6].u_bank  15.6      23.3     285.4     8.2
g_bank[7].u_bank  14.9      23.3     285.4     8.2
================  ========  =======  ========  =======

In shift mode every instance has at least 4,123.8 ps of setup slack and 7.5 ps of hold
slack at FF. The mean clock arrival at the banks' registers lies 16.1 ps ahead of the
top's to 5.9 ps behind at SS (target 33 ps), and 2.1 to 7.1 ps behind at FF (target
8 ps).

The budget per port group, by the method above (ps):

=========  ======  =====  =====  =======  ======  =========  ========  ============  ========
Group      Dir     Mode   First  At pins  Needed  Bank room  Rebudget  Rebudget min  Holds
=========  ======  =====  =====  =======  ======  =========  ========  ============  ========
rst_n      input   func   850    792.3    801.8   899.3      830       183           yes
req        input   func   850    805.9    835.0   879.2      860       33            yes
gang       input   func   850    559.9    565.5   886.2      590       48            yes
cfg        input   func   850    780.4    817.5   884.3      840       41            yes
l2_grant   input   func   850    652.6    670.5   896.6      700       99            yes
req_ready  output  func   550    802.5    786.8   885.9      810       -4            yes
rsp        output  func   550    866.0    829.2   844.1      850       11            no
alert      output  func   550    547.4    533.6   885.4      560       -6            yes
sig        output  func   550    866.8    850.2   869.9      880       -7            no
ecc        output  func   550    590.9    576.5   866.4      600       -18           yes
busy       output  func   550    669.4    657.7   877.8      680       21            yes
l2         output  func   550    779.5    672.5   782.0      700       -11           yes
scan_en    input   none   850    none     none    none       none      none          constant
scan_in    input   shift  850    807.6    5250.9  9774.4     5280      214           yes
scan_out   output  shift  550    716.1    700.5   9654.8     730       -6            yes
=========  ======  =====  =====  =======  ======  =========  ========  ============  ========

What the third run says
~~~~~~~~~~~~~~~~~~~~~~~

* Every flat slack is positive, in both modes and at both corners, and both clock
  targets hold in every placement.
* The response group now needs 829.2 ps outside the bank (851.5 in the second run), and
  every group has a rebudget with its 20 ps of margin. Two of them need more than the
  bank of record l1d_bank-07 leaves: ``rsp`` 850 ps against 844.1 ps, and ``sig``
  880 ps against 869.9 ps. The bank must be closed against the rebudget and give these
  two groups 6 and 10 ps more.

The rebudget
------------

The rebudget comes from the third flat run above, by the method of this document, and
stands in the bank's constraints and sign-off configuration. The scan groups keep the
first budget, since shift mode leaves over 4 ns of slack in every placement and the
layout times them at the functional period. The bank was closed against it (record
l1d_bank-08: setup +39.8 ps at SS, hold +9.0 ps at FF on the sign-off command's
parasitics), and the top was built again against that bank (record dingo_l1d-19).
``make signoff`` from a clean checkout then rebuilt both levels against it and gave
SIGNOFF PASS at both from whole recorded runs (record release-01, release 1.0), with
the flat timing tables below unchanged.

Once a budget is in force, ``make flat-report`` holds the bank alone to it, every
placement to a positive flat slack, and the top's side to it at the bank pins (section
Top's side at the bank pins). The needed delay and the rebudget that the run would give
are shown beside the budget, but not held against it: a group's needed delay is that of
its worst flat path, which need not be the path that binds inside the bank alone.

Release 1.0 checked only the first two. Its flat slack was positive because the bank
alone has slack in the groups where the top took more than the budget, so a bank closed
again within the same budget could have failed in placement 7. The section below
measures the top's side directly, and release 1.1 repairs the top to it.

Flat timing of the rebudgeted levels (records l1d_bank-08 and dingo_l1d-19, and again
release-01, ps). *First*
is the first budget and *Budget* the rebudget in force:

=========  ======  =====  =====  ======  =======  ======  =========  ========  ============  ========
Group      Dir     Mode   First  Budget  At pins  Needed  Bank room  Rebudget  Rebudget min  Holds
=========  ======  =====  =====  ======  =======  ======  =========  ========  ============  ========
rst_n      input   func   850    830     792.8    811.0   975.3      840       144           yes
req        input   func   850    860     874.3    863.2   900.0      890       43            yes
gang       input   func   850    590     825.2    802.7   903.7      830       36            yes
cfg        input   func   850    840     859.0    871.2   907.5      900       29            yes
l2_grant   input   func   850    700     660.6    678.7   900.4      700       116           yes
req_ready  output  func   550    810     829.6    822.6   927.1      850       17            yes
rsp        output  func   550    850     899.9    876.0   896.1      900       15            yes
alert      output  func   550    560     535.5    520.9   873.1      550       -22           yes
sig        output  func   550    880     860.8    853.6   924.7      880       -2            yes
ecc        output  func   550    600     660.9    627.2   844.6      650       -38           yes
busy       output  func   550    680     599.3    587.5   877.3      610       -10           yes
l2         output  func   550    700     795.8    731.3   825.4      760       -1            yes
scan_en    input   none   850    850     none     none    none       none      none          constant
scan_in    input   shift  850    850     807.9    5262.8  9778.2     5290      205           yes
scan_out   output  shift  550    550     718.3    681.5   9655.5     710       -31           yes
=========  ======  =====  =====  ======  =======  ======  =========  ========  ============  ========

Setup slack per group and instance, functional mode, SS (ps):

=========  ==========  =====  =====  =====  =====  =====  =====  =====  =====
Group      Bank alone  0      1      2      3      4      5      6      7
=========  ==========  =====  =====  =====  =====  =====  =====  =====  =====
rst_n      145.3       338.6  600.7  432.1  314.2  183.6  397.9  283.5  164.3
req        40.0        318.8  319.9  447.9  330.4  82.7   210.7  104.5  36.8
gang       313.7       577.6  638.2  680.2  490.0  168.5  524.5  494.9  101.0
cfg        67.5        583.2  664.0  628.2  493.9  103.3  461.3  468.9  36.3
l2_grant   200.4       473.7  456.7  538.2  481.4  291.0  228.9  455.2  221.7
req_ready  117.1       435.9  455.5  490.1  367.0  183.8  210.7  104.5  181.2
rsp        46.1        53.0   182.9  130.2  69.1   25.7   146.9  40.2   20.1
alert      313.1       558.4  655.8  713.3  489.4  504.6  469.9  590.6  352.2
sig        44.7        364.7  680.4  678.2  539.8  91.3   350.5  513.6  71.1
ecc        244.6       509.8  739.4  664.4  286.3  358.8  598.5  549.3  217.4
busy       197.3       529.0  745.1  667.6  481.1  320.1  642.7  577.6  289.8
l2         125.4       162.5  532.3  619.7  293.9  94.1   413.1  432.5  179.1
scan_en    none        none   none   none   none   none   none   none   none
scan_in    39.2        449.2  407.8  380.1  472.6  172.2  211.2  136.3  85.0
scan_out   216.5       254.0  407.8  380.1  225.1  172.2  211.2  85.0   239.3
=========  ==========  =====  =====  =====  =====  =====  =====  =====  =====

Hold slack per group and instance, functional mode, FF (ps):

=========  ==========  =====  =====  =====  =====  =====  =====  =====  =====
Group      Bank alone  0      1      2      3      4      5      6      7
=========  ==========  =====  =====  =====  =====  =====  =====  =====  =====
rst_n      156.5       238.6  118.4  190.7  267.4  320.5  231.8  266.6  344.0
req        13.3        30.2   24.2   27.7   25.2   84.3   106.4  104.8  107.7
gang       38.4        32.8   41.6   29.9   26.7   319.2  132.5  113.9  252.2
cfg        39.2        27.5   38.2   33.9   36.0   231.3  142.3  135.1  263.3
l2_grant   117.8       161.2  167.6  135.2  165.0  283.3  305.2  183.9  304.1
req_ready  27.9        50.3   49.4   57.9   51.9   143.0  123.8  186.7  155.6
rsp        37.2        127.0  44.5   79.6   143.2  149.8  108.1  134.1  226.0
alert      38.9        91.9   55.9   40.1   119.8  109.9  166.3  98.1   203.2
sig        22.0        65.7   46.3   39.2   80.6   142.8  112.2  75.6   146.4
ecc        28.2        47.1   32.8   46.2   180.7  128.6  93.6   93.3   174.3
busy       65.3        162.3  45.7   81.0   166.1  278.4  122.5  147.2  299.5
l2         31.1        225.9  90.1   44.8   167.6  275.0  141.7  118.1  230.3
scan_en    none        none   none   none   none   none   none   none   none
scan_in    13.1        240.7  250.9  253.5  218.1  377.6  363.8  413.8  368.0
scan_out   73.8        240.7  67.0   146.8  218.1  306.2  234.2  413.8  294.6
=========  ==========  =====  =====  =====  =====  =====  =====  =====  =====

Every flat slack is positive: the worst is +20.1 ps of setup at SS (bank 7, ``rsp``) and
+8.1 ps of hold at FF, and shift mode has at least 3,965.1 ps of setup and 9.0 ps of hold.
The mean clock arrival at the banks' registers lies within 24.3 ps of the top's at SS
and 7.3 ps at FF (the release run, record release-01, whose tables equal these; the
first text of this section gave 23.8 ps, bank 6's lead, where bank 7 leads by 24.3 ps).

Top's side at the bank pins
---------------------------

The needed delay of the slack method takes a flat path and a path of the bank alone,
which need not be the same path, and a flat slack can stay positive only because the
bank has slack of its own. One set of bank delays must hold in all eight placements, so
we measure the top's side directly at the bank pins and hold it to the budget in every
placement.

The top is timed alone on its routed netlist, with the sign-off command's parasitics of
each corner and every bank as its timing view of that corner, as in the top's sign-off
(``flow/scripts/flat_pins.tcl``). The bank pins are then leaf pins, and none of the
bank's wiring or cells enters the figures. The mean clock arrival M at an instance's
registers is the arrival at its clk pin plus the bank's insertion delay, which is the
mean arrival at the bank alone's registers less the arrival at its clk port. The port's
arrival carries the driving cell of the bank's constraints, which no clk pin of the top
has.

With T the period and the top's uncertainty of 33 ps for setup and 8 ps for hold:

=========  =====================================  ===========================
Direction  Late at SS, at most the late budget    Early at FF, at least the
                                                  early budget
=========  =====================================  ===========================
input      latest arrival at the pins - M         earliest arrival - M
output     T + M - 33 - least required time       M + 8 - greatest required
                                                  time
=========  =====================================  ===========================

The required time at an output pin holds the top's uncertainty once, and the bank's own
check holds its own, so the late figure takes it off again. Each figure is that of one
path. Inputs count paths launched in the top, and outputs paths captured in the top.

A path from one bank's output through the top into a bank's input (the request stage's
loop from ``req_ready`` to ``req_valid``, and the scan chain's links) belongs to the top
only between the two pins. We take its pin-to-pin delay d and count the other bank's
share at its budget. Late, both groups then meet exactly when d is at most the input's
late budget plus the output's late budget plus 33 ps, less T and the difference of the
two means. Early, d plus the difference of the means plus 8 ps must cover both early
budgets.

The scan groups are held to their early budget only, in shift mode. Shift runs at
10 ns with over 3.9 ns of flat setup slack, while a chain link between two banks carries
the late budgets of the functional period, which cannot add up to 10 ns. ``scan_en`` is
held by case analysis.

Note that the bank alone counts its budget from its reference register, whose late
clock lies 18 ps above the mean at SS and whose early clock with reconvergence credit
lies 3.9 ps below it. The figures here are stricter than the bank's own check by that
much. M lies within 7.2 ps of the mean measured in the flat run at SS and within 2.6 ps
at FF.

``make flat-report`` prints both tables and fails on any group over its budget in any
instance, with a line that names group, instance and figure.

Release 1.0
~~~~~~~~~~~

``make flat-timing flat-report`` on the databases of release 1.0 (record dingo_l1d-20)
fails with 32 misses (20 late at SS, 12 early at FF), while every flat slack stays
positive. Late at SS (ps):

=========  ======  =====  =====  =====  =====  =====  =====  ======  =====  ======
Group      Budget  0      1      2      3      4      5      6       7      Margin
=========  ======  =====  =====  =====  =====  =====  =====  ======  =====  ======
rst_n      830     618.8  352.6  514.1  635.6  786.3  570.4  687.0   805.5  24.5
req        860     651.0  625.0  581.0  708.2  928.8  907.7  1008.4  930.6  -148.4
gang       590     386.5  254.8  250.3  475.5  757.6  415.7  419.0   854.2  -264.2
cfg        840     363.1  279.7  313.7  450.6  835.3  482.0  470.2   903.8  -63.8
l2_grant   700     444.9  456.1  372.3  432.4  628.3  689.6  464.8   697.4  2.6
req_ready  810     601.0  575.0  531.0  658.2  878.8  857.7  958.4   880.6  -148.4
rsp        850     852.7  732.1  767.4  857.4  921.7  795.8  899.4   920.7  -71.7
alert      560     318.6  211.1  167.4  372.4  397.6  431.7  311.5   551.2  8.8
sig        880     544.9  261.0  263.0  399.6  859.9  600.8  435.8   876.5  3.5
ecc        600     339.5  132.1  220.8  551.8  533.6  273.3  328.0   676.6  -76.6
busy       680     335.2  142.3  207.4  394.5  583.2  260.5  327.8   614.6  65.4
l2         700     726.8  363.8  253.4  571.7  811.6  493.1  461.9   727.6  -111.6
=========  ======  =====  =====  =====  =====  =====  =====  ======  =====  ======

Early at FF (ps; the scan groups in shift mode):

=========  ======  =====  =====  =====  =====  =====  =====  =====  =====  ======
Group      Budget  0      1      2      3      4      5      6      7      Margin
=========  ======  =====  =====  =====  =====  =====  =====  =====  =====  ======
rst_n      183     249.1  130.8  199.9  270.9  333.3  244.0  279.9  356.4  -52.2
req        33      43.8   30.7   35.3   37.2   86.8   114.7  107.5  109.8  -2.3
gang       48      40.0   47.1   35.3   33.8   319.2  134.5  119.1  254.7  -14.2
cfg        41      29.0   37.6   33.6   36.2   216.6  128.7  119.9  245.1  -12.0
l2_grant   99      146.6  149.7  115.1  145.6  260.9  281.5  167.6  281.8  16.1
req_ready  -4      27.3   26.4   31.4   25.9   129.0  109.1  172.9  140.2  29.9
rsp        11      109.4  14.4   54.6   118.7  134.9  93.5   121.8  209.7  3.4
alert      -6      57.5   18.3   7.3    83.8   82.6   137.5  70.6   175.8  13.3
sig        -7      45.2   27.5   18.3   59.5   126.7  94.7   58.0   130.5  25.3
ecc        -18     7.3    -10.1  -1.2   131.8  90.7   56.9   63.6   134.8  7.9
busy       21      123.2  14.4   45.8   130.9  252.3  96.2   121.5  273.4  -6.6
l2         -11     186.6  45.5   10.0   134.2  246.5  113.1  82.4   205.2  21.0
scan_in    0       96.6   105.4  109.7  67.0   262.8  241.0  277.7  231.0  67.0
scan_out   0       96.6   -0.7   81.6   67.0   249.7  177.6  277.7  231.0  -0.7
=========  ======  =====  =====  =====  =====  =====  =====  =====  =====  ======

* The request stage at the foot of each column reaches the north banks through a span of
  165 to 175 um driven by a BUFx5 into a BUFx4, which alone takes 149 to 229 ps. The
  gang command of bank 7 arrives 854.2 ps after the mean against 590 ps. Its repeater
  chain climbs the east margin past the span, drops back to the span's foot and climbs
  again, 430 um more than the straight line. The request, cfg, rsp, l2 and ecc groups
  miss by 63.8 to 111.6 ps in the north banks.
* ``req_valid`` depends on ``req_ready`` through the stage. The loop crosses the span
  twice, and its 740 ps between the pins exceed the 592 ps that the two budgets allow by
  148.4 ps.
* The early budgets of gang, cfg and req miss by up to 14.2 ps in the south banks, where
  the stage drives the pin through a single inverter. rst_n misses by 52.2 ps in bank 1,
  busy by 6.6 ps and scan_out by 0.7 ps.
* The *At pins* column of the tables above reads 12.7 to 44.8 ps lower for inputs and
  15.3 to 15.8 ps lower for outputs. It subtracts the bank alone's stretch from port to
  first cell, which holds the reference register's 18 ps and the driving cell's 4.3 ps.
  In the flat run the crossing nets carry the bank's parasitics only and lose the top's
  last segment into the pin. It also counts from the flat mean, up to 7.2 ps below M at
  the north banks.

The budget in force is not changed: it is rebudgeted once. The top is repaired to it
instead, by the ECO of release 1.1 below.

Release 1.1
~~~~~~~~~~~

The budget ECO of release 1.1 (record dingo_l1d-20) repairs the top to the budget. On
the databases of the release run, with the sign-off command's parasitics of its whole
recorded runs, ``make flat-report`` passes (record release-02). Late at SS (ps):

=========  ======  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  ========
Group      Dir     Mode   Budget  0      1      2      3      4      5      6      7      Margin
=========  ======  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  ========
rst_n      input   func   830     649.0  605.5  584.9  619.6  814.8  593.5  690.9  782.3  15.2
req        input   func   860     652.5  614.3  583.7  707.9  824.0  762.1  768.8  828.0  32.0
gang       input   func   590     392.6  299.5  318.5  479.8  521.4  417.3  419.0  490.6  68.6
cfg        input   func   840     364.5  289.8  322.8  453.8  801.2  486.7  465.4  796.9  38.8
l2_grant   input   func   700     450.5  464.5  403.2  436.0  630.3  544.0  462.7  493.1  69.7
req_ready  output  func   810     602.5  564.3  533.7  657.9  724.0  712.1  718.8  728.4  81.6
rsp        output  func   850     774.8  661.6  721.5  782.3  817.1  723.3  759.2  808.6  32.9
alert      output  func   560     308.3  206.9  220.9  378.3  394.2  417.7  311.5  368.0  142.3
sig        output  func   880     526.7  256.3  263.8  394.9  801.8  587.7  435.6  812.1  67.9
ecc        output  func   600     333.2  166.4  201.8  494.7  516.6  269.1  322.3  525.7  74.3
busy       output  func   680     327.0  238.2  200.0  387.8  578.7  256.0  325.3  583.2  96.8
l2         output  func   700     594.4  324.3  248.7  499.4  631.0  485.7  461.5  663.8  36.2
scan_en    input   none   none    none   none   none   none   none   none   none   none   constant
scan_in    input   shift  850     none   none   none   none   none   none   none   none   left out
scan_out   output  shift  550     none   none   none   none   none   none   none   none   left out
=========  ======  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  ========

Early at FF (ps; the scan groups in shift mode):

=========  ======  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  ========
Group      Dir     Mode   Budget  0      1      2      3      4      5      6      7      Margin
=========  ======  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  ========
rst_n      input   func   183     267.4  233.0  227.6  273.1  350.1  258.2  280.1  354.0  44.6
req        input   func   33      60.9   54.1   54.7   56.9   89.6   117.4  110.6  111.0  21.1
gang       input   func   48      77.3   74.2   74.9   74.9   157.9  137.6  118.8  139.6  26.2
cfg        input   func   41      65.1   61.8   64.6   65.4   218.7  132.0  118.7  226.5  20.8
l2_grant   input   func   99      151.1  153.8  129.1  148.7  262.5  233.7  166.6  220.8  30.1
req_ready  output  func   -4      23.0   23.3   27.6   23.1   85.0   84.1   105.5  128.1  27.0
rsp        output  func   11      118.6  28.4   52.0   117.5  98.5   90.2   115.6  169.1  17.4
alert      output  func   -6      57.0   17.3   23.9   80.4   78.3   133.7  70.9   120.9  23.3
sig        output  func   -7      41.1   23.7   14.0   55.9   123.2  91.7   57.6   124.4  21.0
ecc        output  func   -18     1.9    8.4    -0.8   112.8  77.4   53.9   65.2   135.9  17.2
busy       output  func   21      117.6  57.8   40.2   126.3  248.9  93.1   120.4  266.6  19.2
l2         output  func   -11     149.3  45.1   17.4   119.3  175.7  109.1  81.3   170.2  28.4
scan_en    input   none   none    none   none   none   none   none   none   none   none   constant
scan_in    input   shift  0       98.6   104.0  106.4  69.6   264.8  234.9  278.6  236.6  69.6
scan_out   output  shift  0       98.6   34.7   76.3   69.6   254.4  174.1  278.6  236.6  34.7
=========  ======  =====  ======  =====  =====  =====  =====  =====  =====  =====  =====  ========

Every group holds the budget in every placement, with at least 15.2 ps in hand late
(``rst_n`` at bank 4) and 17.2 ps early (``ecc`` at bank 2). The flat slack of the same
run is +5.7 ps of setup at SS, on the top's own path into bank 4's stage clock gate, and
+8.6 ps of hold at FF in functional mode, and at least 3,965.0 ps of setup and 8.8 ps of
hold in shift mode. The mean clock arrival at the banks' registers lies 24.1 ps ahead of
the top's to 4.7 ps behind at SS, and 4.5 ps ahead to 4.3 ps behind at FF. The bank's own
figures are release 1.0's, since the bank did not change.
