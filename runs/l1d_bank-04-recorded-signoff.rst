Recorded sign-off of the bank
=============================

We ran the whole sign-off of the bank once more on the layout of record 03, with the
record written to the run table of the sign-off command (``runs/signoff.csv``). The run
started before the bench gained its sweeps over every set, way and bank, so its
mutants check used the older bench.

The verdict was FAIL with 26 checks passed. Every layout, timing, DRC, LVS, power and
IR check passed, and so did the bench, coverage and gate-level simulation. Lines of the
report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

=====================  ==================
Figure                 Value
=====================  ==================
Setup slack, SS        +17.2 ps
Hold slack, FF         +8.5 ps
Clock latency          208.8 ps
Clock skew             36.8 ps
Port skew              26.1 ps
Clock slew             32.0 ps
IR drop                0.36% of the supply
Power, workload        74.1 mW
Utilization            57.7%
Router violations      0
=====================  ==================

The bench with the sweeps catches 26 of 30 mutants at the bank level and 15 of 20 in
control logic, in a mutants run of its own on the same RTL. A recorded run of the
mutants and coverage checks on that bench follows this one. Left unchecked here: the
top's flat timing with this bank, and the rebudget of the bank's ports.
