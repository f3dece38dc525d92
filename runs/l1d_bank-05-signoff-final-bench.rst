Whole sign-off of the bank on the final bench
=============================================

Record 04 left the bank's whole sign-off failing on mutants alone, which had run on the
bench before its sweeps. The bank's RTL, constraints and layout are those of record 03;
only the bench and the sign-off configuration of the top have changed since.

A first run at 20:30 read the bench while its fixed-latency measurement was being
written. Its bench and gatesim checks failed on that measurement's first form, which
compared each load's acceptance against its posted cycle::

    fail run/test=workload: BENCH FAIL, after: ERROR cycle 2675: gang latency: load 0 of
    bank 0 answered 0 after 1 answers, accepted at 2660

Every other check passed in that run, mutants included. Its figures were not
kept in ``runs/signoff.csv``. The second run, on the final bench, was made with
``--record``.

The second run passed every check::

    SIGNOFF PASS l1d_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record

=========================  ============  =================
Figure                     Record 04     This run
=========================  ============  =================
Verdict                    FAIL          PASS
Setup slack, SS            +17.2 ps      +17.2 ps
Hold slack, FF             +8.5 ps       +8.5 ps
IR drop, VSS               0.36%         0.36% (VDD 0.32%)
Power, workload            74.1 mW       74.0 mW
Mutants, all modules       failed        90% (27 of 30)
Mutants, control           failed        80% (16 of 20)
Coverage, lines/branches   not read      99.51% / 98.84%
Clock latency, skew        not read      209 ps, 37 ps
DRC markers                0             0
=========================  ============  =================

The figures are in ``runs/signoff.csv``, with the three latency figures of the bench
(load hit 5, gang 2, way select 1 cycles) that it now prints. The SRAMs' power and the
IR drop rest on the estimated macro power, and timing rests on the SRAMs' typical-only
views with the doubled derate, so both are estimates.

Unchecked and open:

* The second draw of mutants (``--seed 2``) fails the bars at both levels (record
  bench-02); the whole run uses the default draw.
* The bank's timing views were written again from the same layout before this run;
  the top's sign-off of record dingo_l1d-10 read the bank's earlier report, which said
  FAIL, so its levels check failed.
