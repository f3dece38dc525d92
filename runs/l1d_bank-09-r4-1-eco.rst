Functional ECO of the bank for R4-1
===================================

Review finding R4-1 changes the bank's sequencer (*Interface specification*, section
Load): an uncorrectable tag set is read twice, and a way still S or C at the second read
alerts its owner and ends the owner's other pairs in the set as a restore. The change is
the RTL patch ``eco/r4_1-rtl.patch``, which make applies to a copy of ``rtl/``. This
record is the ECO on release 1.0's routed bank (``flow/eco_bank.mk``), whose flow,
constraints and database stay as they were.

Method
------

The patched bank is synthesized whole, as release 1.0 was (``make eco-bank-synth``).
Its netlist differs from release 1.0's almost everywhere by name and structure, because
the synthesis optimizes across the units' borders, so its cones cannot be copied into
the layout by matching cells. The ECO instead keeps every cell of release 1.0 and puts
new logic in front of the registers whose next state the patch changes:

* ``eco/r4_1_delta.sv`` computes each changed register's new D input from release 1.0's
  old D input and the outputs of registers that exist in both (the step register,
  ``answer_error``, the syndromes, the set's version states and read bits, SWAR and
  CWAR). The first read of an uncorrectable set sends the step back to the tag read with
  every write held, and the second adds the alert and the ended pairs.
* ``eco/r4_1_points.txt`` names the registers. ``flow/scripts/eco_splice.py`` joins the
  synthesized ECO logic to a flat netlist, as Verilog for the equivalence checks and as
  odb commands for the layout. A D input whose new value is its old one is left alone.
* Three proofs (``make eco-bank-equiv``): the patched synthesis against the patched RTL;
  release 1.0's own synthesized netlist with the ECO logic spliced in against the patched
  RTL, which shows that the logic left unchanged is release 1.0's; and release 1.0's
  netlist alone against the patched RTL, which must fail at as many registers as the ECO
  patches.

::

    Verdict: EQUIVALENT (exit 0) ...      patched synthesis against the patched RTL
    Verdict: EQUIVALENT (exit 0) ...      release 1.0 with the ECO logic against the patched RTL
    checker: NOT-EQUIVALENT, 39 registers differ, 0 undecided; ECO patches 39
    PASS release 1.0 differs from the patched RTL at as many registers as the ECO patches;
      the checker names 16 of them, 16 patched

The 39 registers are the step bits 1 and 2, ``seq_active``, ``busy_q`` and ``ready_q`` of
the sequencer, the version store's write request (valid, way mask, state enable, the
16 state bits, read and dirty enables), and ``alert_valid``, ``alert_ctx`` and
``ecc_error[1]`` at the pins. No register is added, so the clock tree and the scan chains
keep their flops.

Layout stage
------------

``flow/l1d_bank/eco_splice.tcl`` runs on release 1.0's ``6_final.odb`` in the flow's
variant ``eco``:

1. Fill and decap cells are taken out, the ECO logic is spliced in, and each new cell
   starts at the centre of the cells it joins. A cell that drives a patched register
   starts on that register, since the register's old D path runs through it.
2. Every start cell is locked while the new ones are legalized.
3. Timing repair works only on the paths into the patched registers: every other end is
   set false in that session, start cells may be sized up but not moved, swapped to
   another threshold voltage or sized down, and only the ECO's nets may be buffered.
4. The nets of new and resized cells, and those whose wires were cut, are routed again
   by incremental global and detailed routing; then fill comes back with the same
   masters, and the flow's final report and GDS follow (``do-6_report do-gds``).

Spare cells could not have served. The bank has none, and the change needs 336 gates
with the routing to reach them, so a metal-only change was out. A derivative of the bank
would reserve spare gates for a change of this size: about 200 (1% of its cells) of the
kinds the ECO used most (AND, OR, AO and OA cells of two to four inputs, inverters), in
the south band beside the sequencer, the version store's write request and the output
registers, with their inputs tied.

Attempts
--------

Each line is one run of the stage on the same start; the slack is the worst into the
patched registers, first in the stage's own estimate on placement parasitics, then in
the flow's final report on its extraction of the routed bank.

====  =====================================================  ==========  ===========================
Run   Change                                                 Estimate    Routed, flow's report
====  =====================================================  ==========  ===========================
1     ECO logic synthesized with 150 ps at each side         -137.8 ps   not routed on
2     repair of the whole design on placement parasitics     -192.9 ps   not kept: 2,505 hold
      (the estimate is the worst end of the bank)                        buffers across the bank
3     repair held to the ECO's cells and nets                -46.7 ps    busy_q's old path plus
                                                                         the ECO gate
4     cells that drive a patched register placed on it,      +71.0 ps    +17.5 ps, but the repair
      old D inputs late in the ECO logic's synthesis                     moved 2 start cells by a site
5     the same without cell moves                            -5.3 ps     -93.7 ps (read enable)
6     read bits and dirty flops not written at the           -13.8 ps    -69.0 ps (alert_valid)
      invalidation (RTL patch), 350/150 ps synthesis
7     start cells sizable on the patched paths alone         +45.8 ps    4,642 start cells resized
                                                                         (4,201 threshold swaps)
8     no size-down or threshold swap, few cells at a time    +45.8 ps    -53.3 ps (write_state_q)
9     ECO logic synthesized with 400/200 ps, repair margin   +2.1 ps     +7.5 ps, 0 start cells
      60 ps                                                              resized
====  =====================================================  ==========  ===========================

Run 9 is the stage as committed. The final report of release 1.0's bank read +17.6 ps
setup and +9.3 ps hold; with the ECO it reads +7.5 ps (``busy_q``, whose old path now
passes one more gate) and +9.3 ps, with no violation in detailed routing.

Trial of the frozen check and timing
------------------------------------

``signoff run signoff/l1d_bank_eco.toml --only frozen,equiv,slack,electrical,corners,parasitics``
on the database of run 9 (out ``build/signoff/trial_bank_eco``)::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        ...
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    figures: period_ns=1.111 setup_slack_ns=0.024902 hold_slack_ns=0.009025
    cells_added 339, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 823

The frozen check counts fill apart, so no start cell moved, was resized or went: the
configuration keeps ports, pins, pin order, outline, clock tree and placement. Its goals
were set from these counts before the whole runs: at most 360 cells added, 900 nets
rerouted and no cell moved.

==========================  ==================  ==================
Figure                      release 1.0         with the ECO
==========================  ==================  ==================
Setup slack, SS, func       +39.8 ps            +24.9 ps
Hold slack, FF, func        +9.0 ps             +9.0 ps
Cells added                 -                   339
Start cells moved           -                   0
Nets rerouted               -                   823
==========================  ==================  ==================
