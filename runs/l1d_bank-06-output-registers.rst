Output registers at the bank's pins
===================================

Flat timing of the routed top showed the bank alone spending about 420 ps inside on its
``rsp`` and ``l2`` outputs, against about 300 ps of setup slack on every other output
group. The plan launches each bank output from a register at its pins, so the bank
should need about the same time on every output. We read the routed paths of record 05
(the layout of record 03), found three causes, and fixed each in the bank. The target
was a bank-alone setup slack of 250 ps or more on ``rsp`` and ``l2`` at the 0.55 ns
output budget, with no other slack of the bank lost.

Cause
-----

The paths were read in a session of the router on the routed netlist with its SPEF and
``constraints/l1d_bank.func.sdc`` at SS, and the register places in the routed
database.

* The 256 ``rsp_data`` registers stood 62 to 115 um up from the south edge (median
  72 um), along the data spines. Each also fed the data macros' write mux,
  because the sequencer's copy between ways wrote the staged line from ``rsp_data``.
  Every other output register stood within 11 um of the edge.
* ``l2_chan`` was the sequencer's ``answer_chan`` register, which also selects
  ``l2_line_d``, so the pin hung behind two rebuffers of fan-out 31 and 32.
* ``l2_req`` was decoded from the step register, five gates deep.

The worst ``rsp_data`` path, with its SDFHx1 driving the write mux branch and a long
wire down to the pin (fan-out, capacitance in fF, slew, delay and time in ps)::

    Startpoint: u_out.rsp_data[239]$_DFFE_PP_
         42.6    0.9  250.1 ^ u_out.rsp_data[239]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    5   11.2  139.6  161.0  411.1 v u_out.rsp_data[239]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    1    8.1  147.4  110.0  525.4 ^ rebuffer935/Y (INVx1_ASAP7_75t_R)
    1   10.8   88.6   93.7  623.0 ^ output661/Y (BUFx2_ASAP7_75t_R)
                           625.8   data arrival time
                           103.6   slack (MET)

The register sat at (130.5, 80.7) um beside the write mux ``u_data._2609_`` at
(131.3, 80.5) um, and its pin at x = 133.5 um on the south edge. The two ``l2`` paths::

    Startpoint: u_ctl.answer_chan$_SDFFE_PP0P_
    2    1.5   38.2  105.5  324.6 v u_ctl.answer_chan$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_R)
   31   19.4   70.6   74.1  398.8 v rebuffer3693/Y (BUFx4_ASAP7_75t_R)
   32   23.1   94.8   80.4  514.3 ^ rebuffer3792/Y (BUFx4_ASAP7_75t_R)
                           601.9   data arrival time
                           127.5   slack (MET)

    Startpoint: u_ctl.step[1]$_SDFF_PP0_
    3    2.6   32.1   62.1  281.6 v u_ctl.step[1]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
    (three inverters and an OR2)
    1    1.1   26.4   47.3  476.9 ^ _07004_/Y (AND3x1_ASAP7_75t_R)
                           562.8   data arrival time
                           166.5   slack (MET)

Fix
---

Two RTL changes give each output its own register. They keep the ports' behaviour:
the synthesized netlist is proved equal to the RTL, and the sign-off command's rtl and
equiv checks pass.

* ``l1d_bank_out`` stages the copy line in ``copy_data``, a register of its own loaded
  from the same read data under the same enable as ``rsp_data``, and only
  ``copy_data`` feeds the write mux. This costs 256 flops.
* ``l1d_bank_ctl`` registers ``l2_chan`` apart from ``answer_chan`` (``l2_chan_q``) and
  registers ``step_next == SEQ_L2_REQ`` (``l2_wait_q``). ``l2_req`` is then
  ``l2_wait_q`` gated by the registered grant, one gate after two registers. The gate
  stays because ``l2_grant`` enters 120 um west of ``l2_req``, and the input budget
  leaves 0.23 ns to register it.

Two flow changes keep the registers at the pins.

* A placement hook (``flow/scripts/bank_port_registers.tcl``) holds every register that
  drives an output through buffers or inverters in a region 6 um wide and 10 um deep
  above its pin, with the ``l2_req`` gate and ``l2_wait_q``. A first try with one strip
  along the whole edge let the placer spread the registers evenly along it, up to
  90 um aside from their pins, and ``ecc`` fell to +119 ps.
* Before the tree, each output register's scan input gets a buffer of its own from the
  register's QN (``flow/l1d_bank/pre_cts.tcl``, 391 buffers). The chains are stitched
  row by row, so the next scan input can lie tens of um along the pin strip, and repair
  had hung that wire on the inverter that drives the pin (``rsp_data[20]``: INVx1 into
  12.1 fF, 94 ps; ``rsp`` +217.7 ps without the buffers).

After the fix the ``rsp_data`` registers stand 8 to 10 um from the edge and at most
15 um from their pins, like the other output registers.

Results
-------

The layout was built again from synthesis to GDS and views in ``build/l1d_bank``.
Synthesis gave 21,591 cells and 4,138 flops. Detailed routing ended with 0 violations,
516,243 um of wire and 375,987 vias. Global routing had 744 tracks over the adjusted
capacity on 733 gcell edges, all with free tracks.

Worst slack per port group in functional mode (ps). The sign-off columns are the
sign-off command's timing reports, the one of record 05
(``build/signoff/l1d_bank`` of the main tree) and this run's
(``build/signoff/bank1``). The flow columns time the bank alone on the flow's own SPEF
at SS, as the *Partition budget* does (``flow/scripts/flat_timing.tcl``), before and
after the fix.

=========  ==========  =========  ==========  =========  ==========  =========
Group      Setup SS    Setup SS   Hold FF     Hold FF    Flow SS     Flow SS
           record 05   this run   record 05   this run   record 05   this run
=========  ==========  =========  ==========  =========  ==========  =========
rst_n      +39.5       +48.2      +21.1       +16.0      +39.4       +47.5
req        +21.6       +28.0      +8.7        +8.6       +25.8       +30.7
gang       +25.9       +35.1      +15.9       +15.0      +27.7       +34.8
cfg        +17.2       +33.2      +14.4       +6.7       +21.0       +31.3
l2_grant   +33.1       +45.4      +22.8       +16.8      +39.4       +46.0
req_ready  +340.5      +358.7     +68.2       +60.0      +309.9      +325.1
rsp        +137.7      +325.2     +68.2       +59.2      +103.6      +287.7
alert      +326.5      +358.1     +66.7       +58.8      +294.5      +324.6
sig        +305.5      +342.7     +61.8       +57.9      +273.5      +308.0
ecc        +328.7      +339.2     +62.6       +62.4      +294.1      +305.6
busy       +324.2      +350.6     +74.6       +63.6      +290.1      +317.3
l2         +159.5      +254.7     +64.9       +62.3      +127.5      +213.5
scan_in    +29.4       +34.2      +17.4       +11.8      +29.0       +31.2
scan_out   +208.7      +246.9     +98.0       +92.7      +170.0      +212.3
=========  ==========  =========  ==========  =========  ==========  =========

Every setup slack rose. The worst ``l2`` path is ``l2_req`` from ``grant_q`` in both
timings (+254.7 ps at sign-off). The flow's SPEF reads it 41 ps lower, so it is the
output nearest the target. Hold at FF fell on the inputs, most on ``cfg``
(+14.4 to +6.7 ps), which is still above the flow's hold margin of 6 ps. The bank's
worst hold went from +8.5 to +6.7 ps.

===========================  =============  ==============
Figure                       Record 05      This run
===========================  =============  ==============
Setup slack, SS (sign-off)   +17.2 ps       +28.0 ps
Hold slack, FF (sign-off)    +8.5 ps        +6.7 ps
Cells (synthesis)            20,600         21,591
Flops                        3,880          4,138
Design area                  16,783 um2     16,962 um2
Wire length                  473,034 um     516,243 um
Clock latency (sign-off)     208.8 ps       224.9 ps
Clock skew (sign-off)        36.8 ps        54.2 ps
Port skew (sign-off)         26.1 ps        31.7 ps
IR drop, VSS                 0.36%          0.41%
===========================  =============  ==============

The sign-off run was ``signoff run signoff/l1d_bank.toml --only
timing,clocks,electrical,routing,drc,ir,equiv,rtl -j 4 --out build/signoff/bank1``::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL l1d_bank (not signed off): 13 passed

The scan shift through all four chains of the final netlist passes
(``make scan-shift-bank``), with all 4,138 flops on the chains. The bench check of the
bank (``--only lock,design,bench,coverage --out build/signoff/bench1``) passes every
run in every bank copy, with the figures of record 05 (2,220 cycles, 86.41 Gbit/s,
load hit latency 5, gang latency 2) and coverage of 99.52% of lines and 98.85% of
branches::

    PASS  design       14 of 14 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed

Every run also passes on the four-state simulator (``make bench-sim``,
``build/bench_sim``).

With 258 flops more and the output registers moved to the edge, the tree changed. The
bank's mean clock arrival at SS rose by 16 ps and its skew by 17 ps, and the clocks
check still passes. The top delays its own flops by the bank's insertion delay, so its
clock targets must follow the new views.

Unchecked and open
------------------

* The flow's routed report (``routed_timing.rpt``) is no guide to port paths. It reads
  the constraints before the SPEF, and its port delays count from a clock arrival of
  242.7 ps on the final layout, against the mean of 224.9 ps that sign-off takes. On
  a trial layout of this series it read -21.5 ps of setup on ``cfg_swar[0]``, which
  the bank-alone session read as met. On the final layout it reads +35.1 ps of setup
  and +4.4 ps of hold.
* ``l2_req`` cannot gain much more while ``l2_grant`` and ``l2_req`` stand at
  opposite ends of the pin row. Moving ``l2_grant`` beside the other L2 pins would
  change the bank's abstract and the top's routes.
* The project's floorplan check (``make floorplan-check``) now fails on the starting
  utilization: 56.1% of the core against its band of 53% +- 3, where record 05's
  placement had 55.6%. The 256 copy flops and their enable muxes add 143 um2 of cells.
  The band or the copy register has to give.
* ``copy_data`` loads on every load hit, as ``rsp_data`` does, so its 256 flops add
  switching power. Loading it only for the sequencer's copy would need one more signal
  from the control. Power was not judged in this run.
* Not run: the whole sign-off (mutants, gatesim, power, lvs and the rest), the top with
  the new bank views, and flat timing across both levels. The flat figures of the
  *Partition budget* still describe record 04.
