Mutants and coverage of the bench
=================================

The first mutants run of the top, on the bench as first written, caught 20 of 30 mutants
over all modules against a bar of 26, and the bank's caught 21. The survivors were
single bits in one set, way or bank (a dirty flop of bank 1, row 29, way 5), ECC check
bits that no injected error reached, one address bit of one bank's signature report and
the conflict term of a readout in the context's own c-way. Random traffic touches only a
few sets of a few banks in the time the bench has, so the survivors called for sweeps.

The bench now fills every set and way of every bank dirty and reads each back through
share probes and every gang operation, injects every tag bit as first and second bit of
a double error, builds pairs in both c-ways of every context and checks each probe's
exact alert mask, fills and clears read signatures in every bank, and checks a store
followed by a load in every way. The ten runs take 20.6 s of simulation together.

=====================  ===============  ===============  ===============  ===============
Figure                 Top, first       Top, sweeps      Bank, first      Bank, sweeps
=====================  ===============  ===============  ===============  ===============
All modules caught     20 of 30         28 of 30         22 of 30         26 of 30
Control caught         15 of 20         15 of 20         14 of 20         15 of 20
Verdict                FAIL             PASS             FAIL             PASS
=====================  ===============  ===============  ===============  ===============

Coverage on the bench with the sweeps, at the bank level: PASS. An earlier run at the top
gave 99.72% of lines and 98.83% of branches.

Survivors that still want a better test:

* Top: the gang control's wait on a bank's busy (only a load's ECC sequence is not covered
  by its other terms, and no legal outcome that differs was found), the source idle flag
  of the configuration handshake, a C line's presence term at version creation, the
  probe's signature report step, the eviction queue's probe address compare, and two
  version-store dirty write paths, one of which looks equivalent since every sequencer
  write sets the dirty enable.
* Bank: the MESI term of the tag hit, two version-store write paths (a C line left C by a
  restore in one row and way, a read bit of one row), the data macros' clock enable, the
  configuration load of SWAR and CWAR at the bank's input, the eviction arm of the
  probe answer state, the replacement state's reset and the sequencer's PLRU touch.

Each survivor stays listed here until a test catches it. The runs: mutants of both levels
and coverage of the bank on the final bench at 19:20 to 19:40, the top's coverage on the
bench of 17:59.
