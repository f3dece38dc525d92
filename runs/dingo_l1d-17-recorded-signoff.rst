Whole sign-off of the top with the request stage
================================================

The whole sign-off of the top ran with ``--record`` on the ECO database of record
dingo_l1d-16, run B (``signoff run signoff/dingo_l1d.toml -j 12 --record``), after the
bank's recorded run of record l1d_bank-07. The open items that the ECO database was
expected to clear were taken out of ``signoff/pending`` before it started, and the top's
setup slack, read at -7.8 ps by the sign-off command's timing before the ECO, was left
in.

Before the ECO
--------------

The parasitics check of the sign-off command on the routed top before its ECO (run by
``make top-eco``, folder ``build/dingo_l1d/signoff_pre_eco``) timed it as follows:

======  ======  =============  ============
Mode    Corner  Setup (ps)     Hold (ps)
======  ======  =============  ============
func    SS      -7.8           +13.7
func    FF      +265.1         +0.3
shift   SS      +4,108.4       +37.8
shift   FF      +4,557.7       +5.7
======  ======  =============  ============

The one setup miss runs from bank 7's ``rsp_data`` into the ld0 response queue. The ECO
then sized 201 drivers for slew on these parasitics, most of them span drivers.

Result
------

The run was stopped before its drc check ended: that check had finished 168 of its 740
windows in 47 minutes, about three hours short of the end. So the run has no verdict,
no ``report.json`` and no row in ``runs/signoff.csv``.
The checks that had ended::

    PASS  lock, size, structure, design, crossings, equiv, placement, rtl, coverage
    PASS  bench        15 of 15 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 16 pins over; worst north_span54470/A 0.4002 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: probe_rsp_ready
    OPEN  slack        31 of 33 items passed
          fail setup/func/SS: -0.012812 ns, g_bank[7].u_bank/rsp_data[37] to
               u_rsp_mux.u_ld0_queue.out_data[37]; 1 of 28444 endpoints miss
          fail hold/func/FF: -0.000203 ns, st_req_addr[26] to u_st_port.head_payload[309];
               2 of 28433 endpoints miss
    PASS  corners, power, exceptions, clocks, sdc, constrained
    PASS  mutants      2 of 2 items passed   (all 27 of 30, control 17 of 20)
    PASS  ir           2 of 2 items passed   (solver logs: VDD 1.50 %, VSS 1.69 %)

The checks drc, lvs, routing, levels, goals and record had not ended.

==========================  =====================  =====================
Figure                      Record 10 (run E)      This run (run B, ECO)
==========================  =====================  =====================
Setup slack, SS, func       -300.0 ps              -12.8 ps, 1 endpoint
Hold slack, FF, func        +8.8 ps                -0.2 ps, 2 endpoints
Static IR drop VDD / VSS    4.27% / 5.36%          1.50% / 1.69% (passes)
Slew over the limit         10 pins                16 pins and one port
DRC                         10,407 markers         not finished
==========================  =====================  =====================

The drc check had not judged anything when the record was written. The marker files of
163 finished windows, read while it ran, hold none of the four rules that the via stacks broke in record
10 (V6.S.1-2-3, M6.W.2, M7.W.2, V7.M7.EN.1). That is a reading of unfinished output,
not a result of the check.

Causes of the misses
--------------------

* Slew. Every pin over the limit is the far end of a north bank's span. Of the 3,152
  spans of the routed top, 211 run 50 um or more longer than a straight line and 405 by
  20 to 50 um, and these use every layer from M2 to M7 although the flow asks for M7
  alone (``tools/hooks/span_layers.tcl``). They lie across all four columns. The ECO
  sizes drivers up to ``BUFx24``, which cannot carry 300 um of detour within 320 ps.
  Why the router leaves M7 on these spans was not found.
* Setup. The worst path crosses bank 7's span into a receiver that the placement repair
  sized down from ``BUFx4`` to ``BUFx2`` (169 ps there), and then five small buffers
  along the strip. The span buffers are not held at their placed sizes.
* Hold. ``st_req_addr[26]`` reaches the store port's head register 0.2 ps early at FF;
  the flow's hold margin of 5 ps did not carry over to sign-off's parasitics.
* Port buffer. The repair's logic remapping replaced the input buffer of
  ``probe_rsp_ready`` at placement, so the port meets an OR and a NOR gate directly.

Next
----

Keep the span buffers at their placed sizes through repair, put back port buffers that
the repair removed, repair hold in the ECO with a margin on the sign-off parasitics, and
find why a fifth of the spans leave M7, before the next whole run.
