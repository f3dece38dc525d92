Request register stage in front of each bank
============================================

Flat timing of the routed top put the request group at 1.19 ns outside the bank against
a room of 0.87 ns, and even the nearest banks missed (*Partition budget*, section Flat
timing of the routed top). The strip and the arbitration took about 0.8 ns of it, the span
and the bank's inputs about 0.3 ns. No split of the period between the levels closes
that, so the top's path had to be cut. The spare cycle of load latency held in the plan
pays for one register per bank at the foot of its column, right after the request
AND-OR.

Change
------

``l1d_request_stage`` is placed once per bank, in the top's bank loop beside the bank
(``g_bank[k].u_stage``). It registers the request that the arbiter issues, the gang
command and ``l2_grant``, and a copy of the bank's ``req_ready``. It sends its request
only while the live ready is high, beat 1 of a fill whenever beat 0 went, and otherwise
drops it. Every other unit follows from that:

* The arbiters issue on the stage's copy of the ready instead of the bank's pin, and the
  crossbar marks beat 1 of a fill for the stage.
* The in-flight record of each core port is one entry longer (4 to 5). A request that its
  stage dropped keeps its slot but names no bank and is answered retry through the
  record's retry term, so the response muxes are unchanged.
* The L2 interface answers a dropped fill or probe retry in the slot its bank would have
  used, four edges after the drop. It already sent one L2 request at a time, waiting for
  each answer, which now covers the stage too (review R3-3). The grant comment counts
  three edges.
* The gang control holds the broadcast count one edge longer (4 to 5), so the gang answer
  and ``STATUS.CFG_BUSY`` follow the command through the stage.
* The credit loop of a core port is now 7 cycles, so each port has 7 credits. The
  response queues must hold 7 (``RSP_DEPTH`` in the response mux, still 6 in this tree).
* After a core reset the gang control keeps stores, fills and probes from the banks until
  the reload's configuration command has landed (review R3-5). Loads go at once.

Checks
------

Runs are in ``build/stage_rtl``. The bench runs on the four-state simulator, one thread,
seed 1, with the response queues at 7 from a copy of the response mux
(``trial/l1d_rsp_mux.sv``) and the stage file added to the design's file list
(``design.json`` there).

* Lint with Verilator (``--lint-only -Wall``) and the Yosys front end (``read_slang``,
  assertions left out): no warning beyond those of the committed RTL.
* Synthesis and equivalence (``make top-synth top-equiv TOP_BUILD=build/stage_rtl/dingo_l1d``),
  and the same with the response queues at 7 (``dingo_l1d_q7``): the netlist is
  equivalent to the RTL in both (exit 0, the banks as black boxes compared at their pins,
  ``scan_en`` held low, both clocks).

* The committed bench on the committed RTL (``base/sim``) passes every run.
* The committed bench on the new RTL (``tb_head/sim``) passes l2, ecc, reset_core,
  reset_apb, apb and random with seeds 1 and 2. Workload, basic and version fail only on
  the bench's check that a load hit is taken within 6 cycles of its accept, which the
  specified pipeline now takes in 7 (40, 2 and 40 errors, all of that one check). A
  Verilator build (``tb_head/verilator``) gives the same ten results and errors.
* The bench as its author is changing it for the stage (copy of 03:59 in
  ``tb_head/bench_now.sv``) passes all ten runs and ``test=stage`` on the new RTL
  (``tb_head/sim_now``). A Verilator build of its 03:54 state passes all ten runs
  (``trial/verilator2``).
* Without the deeper response queue (``sim``, tree as it stands with 6 credits) the
  workload gives 74.06 GB/s, 6/7 of the rate.
* Each new assertion was seen to fail on a broken copy (``badcheck``): the in-flight
  record's drop check when ld0 and ld1 drops were swapped, and the L2 interface's single
  answer check when the stage answered retry for requests it had sent.
* The reload after a core reset lands 36 to 45 cycles after ``rst_n`` is released in
  reset_core, reset_apb and apb (``reload``, a probe bound into the RTL there). The
  specification gives 50. A second probe counts stores, fills and probes at the bank
  pins: in reset_core none of 4,068 comes before the reload has landed, and 50 do with
  the hold taken out (``badcheck/nohold``).
* The reset from unknown (``scripts/reset_x.py`` with the design's settings, both
  release orders, ``reset_x``) passes: 85 outputs checked.

=================================  =========  =========  ===================================
Figure                             Before     After      Run
=================================  =========  =========  ===================================
load hit valid from edge           5          6          bench workload figure
way select (cycles)                1          1          RTL, edge 3 to 4 after the change
gang command to state flops        G+2        G+3        RTL, gang control and stage
gang answer after its command      4 edges    5 edges    RTL, broadcast count
bench gang latency figure          2          2 or 3     bench workload figure
dropped request answered retry     none       edge 6     RTL, in-flight record
consecutive L2 requests            7 edges    8 edges    RTL, L2 interface
credit loop of a core port         6 cycles   7 cycles   RTL, port credits
throughput (GB/s)                  86.41      86.41      bench workload, queues at 7
top cells, response queues at 6    33,030     38,766     synthesis ``cells.txt``
top cells, response queues at 7               39,487     synthesis ``cells.txt``, ``_q7``
top flops, response queues at 6    9,267      12,105     synthesis ``cells.txt``
top flops, response queues at 7               12,632     synthesis ``cells.txt``, ``_q7``
=================================  =========  =========  ===================================

The before counts are the synthesis of the committed RTL in ``build/dingo_l1d``. Each
stage takes 773 to 777 cells with the bank's configuration copies (46 before), and the
stages and the longer in-flight records add 2,838 flops, against about 2,800 planned for
the stages. The seventh slot of the three response queues adds 527 flops more. The
committed bench's way select figure reads 2 after the change, because it counts the
select from the response one edge too late, and the bench in progress reads 1. Its gang
latency figure reads 3, as it now counts the stage's edge.

Open
----

* The response mux's queue depth of 7 is not in this tree. Without it the throughput
  limit fails, and with 7 credits a stalled core port could overrun its 6-slot queue.
* The bench changes for the stage and the new cases of the third review are not yet
  committed, and the sign-off's bench check was not run, because the design's file
  list does not yet name the stage.
* Review R3-1 (a scrub started by a load while a gang command lands) is open, and its
  top-only fix stops loads before each gang operation, against the specification's rule
  that they keep flowing.
* No placement or flat timing has been run with the stage. The ``req_ready`` loop into
  ``req_valid`` (review R3-4) and the response path from bank 7 (review R3-2) are for the
  flat run after the rebudget.
