Cell count by class at both levels
==================================

The routed top has 69,357 placed cells against 33,233 in its synthesized netlist, and
the sign-off figure ``placed_cells`` gave no breakdown. We split the cells of each level
into classes with ``flow/scripts/cell_split.py``, which reads a DEF or a flat netlist,
sorts each instance by its master, its name prefix and the net it drives, and follows
buffers to the cells they feed and the cells that feed them. A placed cell is counted as
sign-off counts it, so ties are in and taps, fill, decap and macros are out.

Inputs
------

======  ===============================================  =================================
Level   Stage                                            File
======  ===============================================  =================================
top     synthesis, run E                                 ``build/dingo_l1d/results/asap7/dingo_l1d/base/1_2_yosys.v``
top     routed, run E (record 09)                        ``build/dingo_l1d/results/asap7/dingo_l1d/base/6_final.def``
top     after the ECO (record 10)                        ``build/dingo_l1d/results/asap7/dingo_l1d/eco/6_final.def``
bank    synthesis, l1d_bank-05                           ``build/l1d_bank/results/asap7/l1d_bank/base/1_2_yosys.v``
bank    routed, l1d_bank-05                              ``build/l1d_bank/results/asap7/l1d_bank/base/6_final.def``
======  ===============================================  =================================

The tables are ``build/counts/cells/top.txt`` and ``build/counts/cells/bank.txt``
(``cell_split.py --detail``).

Classes
-------

Synthesis maps every register to a plain flop, and the floorplan swaps them for scan
flops, so the two flop rows trade places between the columns.

=========================  ==========  ==========  ==========  ==========  ==========
Class                      Top synth   Top run E   Top ECO     Bank synth  Bank routed
=========================  ==========  ==========  ==========  ==========  ==========
logic                      23,932      23,990      23,990      16,687      16,554
scan flops                 0           9,267       9,267       0           3,880
other flops                9,267       0           0           3,880       0
clock gates                33          33          33          32          32
clock tree                 0           529         529         0           239
repeaters and repair       0           20,878      20,887      0           3,977
hold buffers               0           8,334       8,334       0           1,369
span buffers               0           6,304       6,304       0           0
ties                       1           13          13          1           4
**placed cells**           **33,233**  **69,348**  **69,357**  **20,600**  **26,055**
macros                     8           8           8           16          16
=========================  ==========  ==========  ==========  ==========  ==========

The repair class of the top after the ECO, by the name the repair gave each buffer:

===============================  ======  =========================================
Origin                           Cells   Step
===============================  ======  =========================================
``rebuffer``                     13,028  setup repair at placement and after the tree
``load_slew``                    6,072   slew and load repair
``input``, ``output``            1,545   port buffers
``max_length``                   202     repeaters on wires over 175 um
``remap`` (buffers)              31      setup repair
``scan_eco``                     9       the ECO's scan repeaters
===============================  ======  =========================================

The repair also rebuilt 491 logic cells (``remap``), which stand in the logic row.

Why the top doubles
-------------------

The 36,124 cells that the layout adds to the top are all buffers but for 58 logic cells
and 12 ties:

* Repair buffers, 20,887 (58%). Most are setup repair on the long buses of the strip:
  6,154 of them sit on nets from the banks' outputs, 8,813 behind the top's own flops
  and 1,426 behind input ports. The top misses setup by 300 ps, and the placement
  repair prices speed above area, so it keeps buffering.
* Hold buffers, 8,334 (23%). 6,026 of them sit right behind input ports (next
  section).
* Span buffers, 6,304 (17%). These are the two buffers of each north bank signal over
  the south row (record 09), 3,152 spans. They are the floorplan's, not the repair's.
* Clock tree, 529, with 33 clock gates from synthesis.

The bank grows by 26%, from 20,600 to 26,055: 3,977 repair buffers (3,150 of them setup
rebuffers and 787 port buffers), 1,369 hold buffers (559 of them ahead of the SRAM
inputs, which need about 50 ps of hold) and a tree of 239.

Hold buffers with a fixable cause
---------------------------------

Of the top's 8,334 hold buffers, the first cell ahead of the chain is:

======================================  =====
Fed by                                  Cells
======================================  =====
``st_req_data``                         2,128
``fill_data``                           2,094
``scan_en``                             655
``fill_addr``, ``st_req_addr``,         976
``st_req_be`` and other inputs
``scan_in``                             50
top logic                               1,763
top flops                               288
bank 0 to 7 ``ecc_line``                257
======================================  =====

Input data. Every core and L2 input has a hold budget of 0 ps from the register nearest
the mean clock arrival, and the registers that capture the wide inputs sit behind their
own clock gates. On ``st_req_data[178]`` at FF (a session on the ECO database with
sign-off's parasitics and the flow constraints, ``build/counts/probe/hold_ports_flow_FF.log``)
the input counts from the reference register's early arrival, 466.0 ps, which is 47 ps
ahead of the mean arrival of 513 ps that sign-off reports. Its capture register
``u_st_port.second_payload[210]``, behind ``u_st_port.u_second_gate``, is clocked late
at 550.8 ps, 38 ps after the mean. With 8 ps of uncertainty and 1.8 ps of hold time the
input needs about 95 ps of delay, and six hold buffers give it. ``fill_data[12]`` into
``u_l2_if.fill_second`` is alike, with its capture at 568.5 ps and eight buffers. The
reference's early arrival gets no common-path credit against the capture's late one, so
the whole spread of both clock paths counts, and the gated subtree adds its own delay on
top. Both paths now hold with 23.9 and 23.5 ps at FF and over 95 ps at SS, about one
buffer more than the 5 ps margin asks, because the repair ran on the tree stage's
estimate. A tree that clocks the input registers behind the ``u_st_port``, ``u_ld0_port``,
``u_ld1_port`` and ``u_l2_if`` gates nearer the mean would take part of the 5,300 data
input buffers out. How many was not measured.

``scan_en``. The flow constraints leave ``scan_en`` free with a hold budget of 0 ps, so
that the shift paths get hold repair. That also times ``scan_en`` itself into the scan
enables of 9,267 flops, which took 655 hold buffers. Neither sign-off mode times
``scan_en``, because both hold it by case analysis, and the tester sets it with the
clocks stopped. A hold false path from ``scan_en`` in the flow constraints removes the
need, while the shift paths (``QN`` to ``SI``) keep their hold repair.

``scan_in``. Between ``scan_in[0]`` to ``scan_in[6]`` and the banks' first scan inputs,
the ECO database still holds 3 to 9 hold buffers a chain, 50 in all (``hold73494`` to
``hold73501`` and ``hold77924`` behind ``scan_in[2]``). They kept hold from the strip's
last flop into the bank, and the ECO turned that path round onto the port. Sign-off has
no hold check on the scan inputs, so they are no longer needed.

We also checked whether the placement repair, run before the tree with ideal clocks,
bought setup on the bank outputs that the tree then gives back. It did not: on the ECO
database the bank output paths read -105.6 ps with ideal clocks and -163.3 ps with the
tree (flow constraints, SS, ``build/counts/probe/ideal_*.log``), so the estimate was not
pessimistic there.

Against the plan
----------------

=================================  =========  =========  ==========
Count                              Synthesis  Placed     Plan
=================================  =========  =========  ==========
bank logic, flops and gates        20,599     20,466     20,600
top logic, flops and gates         33,232     33,290     32,000
cache logic (8 banks and the top)  198,024    197,018    197,000
cache placed cells                 198,033    277,797    177,000
=================================  =========  =========  ==========

The logic as placed, 197,018 cells, matches the plan's corrected 197,000 and is 11%
over the 177,000 that the estimate set. Placed cells including the layout's buffers come
to 277,797, 1.57 times that figure: the layout adds 5,455 cells to each bank and 36,124
to the top.

Unchecked
---------

* The effect of a tree with the input registers nearer the mean was not measured.
* The 1,763 hold buffers fed by top logic were not traced to their launch points.
