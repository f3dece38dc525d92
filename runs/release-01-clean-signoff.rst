Release 1.0: make signoff from a clean checkout, and the release runs
====================================================================

The sign-off of record. Commit 0c57db2 was cloned into a new folder, with ``build/`` a
link to an empty folder, and ``make signoff`` rebuilt both levels from the RTL to GDS,
the top's ECO included, at the pinned thread counts (the bank's layout at eight threads,
the top's at four, the sign-off command at twelve), then ran the whole sign-off of each
level with ``--record`` and the own checks. ``signoff run --release`` then ran at each
level on the same databases. Commit 053a632 adds only the figures that the recorded runs
wrote into ``runs/signoff.csv`` and the picture of this top; the design files of the two
commits are the same.

Attempts that stopped
---------------------

Three attempts stopped before this run, each within five minutes:

* ``make -j2 signoff`` at commit a2519a6: the layout flow's sub-make took its goals side
  by side, and the bank's floorplan started before its synthesis database existed. The
  sub-makes now run their goals in order (commit 230891d).
* The same at commit 230891d: the top's synthesis and floorplan ran before the bank's
  timing views existed. ``make signoff`` now builds the bank's final stage and its views
  first, each in a make of its own (commit 0c57db2).
* ``make signoff SIGNOFF_RECORD='--record --release'`` at commit 0c57db2: the bank was
  rebuilt to GDS, and the sign-off command refused the two options together
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
  your own``). The release runs are therefore runs of their own, after the recorded ones.

The run
-------

``make signoff`` at commit 0c57db2, 13:34 to 15:43 UTC (2 hours 9 minutes):

============================================  =============  ==========
Step                                          UTC            Minutes
============================================  =============  ==========
Bank, synthesis to GDS and timing views       13:34 - 13:37  3
Bank, whole sign-off with ``--record``        13:37 - 13:56  20
Top, synthesis to the routed stage            13:37 - 13:47  10
Top, sign-off parasitics, ECO and its GDS     13:47 - 14:08  21
Top, waiting for the bank's release run       14:12 - 14:19  7
Top, whole sign-off with ``--record``         14:19 - 15:41  82
Own checks                                    15:41 - 15:43  3
============================================  =============  ==========

The bank's sign-off ran beside the top's layout. The top's sign-off waited for the lock
that keeps whole runs apart, held by the bank's release run.

Bank (``signoff run signoff/l1d_bank.toml -j 12 --record``)::

    PASS  slack        36 of 36 items passed, 150 s
    PASS  drc          3 of 3 items passed, 977 s
    PASS  ir           2 of 2 items passed, 1174 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l1d_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 17 figures it wrote equal those of record l1d_bank-08 to the last digit:
``runs/signoff.csv`` did not change for the bank. Setup +39.8 ps at SS, hold +9.0 ps at
FF, IR drop VDD 0.32% and VSS 0.36%, 74.2 mW, mutants 28 of 30 and 16 of 20, coverage
99.52% of lines and 98.85% of branches, clock latency 222 ps with 31 ps of skew, 26,798
placed cells.

Top (``signoff run signoff/dingo_l1d.toml -j 12 --record``)::

    PASS  mutants      2 of 2 items passed, 1593 s
    PASS  lvs          7 of 7 items passed, 2269 s
    PASS  clocks       10 of 10 items passed, 2412 s
    PASS  ir           2 of 2 items passed, 2635 s
    PASS  routing      6 of 6 items passed, 3511 s
    PASS  drc          3 of 3 items passed, 4904 s
    figures: ... power_mw=607.32 period_ns=1.111 setup_slack_ns=0.015295 hold_slack_ns=0.008715 ...
    SIGNOFF PASS dingo_l1d: 30 passed; not applicable: frozen, antenna, faults, record

Setup +15.3 ps at SS and hold +8.7 ps at FF, as in the ``--only`` checks of record
dingo_l1d-19 (run D); IR drop VDD 1.50% and VSS 1.69%; 607.3 mW; drc 0 violations on the
740 windows it draws of 3,698 (620,369 stock markers not judged); mutants 27 of 30 and
17 of 20; coverage 99.73% of lines and 99.44% of branches; clock latency 488 ps with
36 ps of skew; 71,383 placed cells. The ECO made the changes of run D: 48 span drivers
sized for slew, 7 cells sized for setup, 2 cells back to their routed size where the
first routing of the ECO left violations.

Own checks (``make own-checks`` part of ``make signoff``), all pass: both floorplan
checks; scan shift through every chain of both levels; the four-state reset on the RTL
and both routed netlists; SLVT 8.53% in the bank, 6.01% at the top, 7.90% in the cache
(limit 28%); IR split VDD 0.32% + 1.50% = 1.83% and VSS 0.36% + 1.69% = 2.05% (limits
1.0%, 2.0%, 3.0%); fixed latencies 6, 3 and 1 cycles; flat timing and its report::

    Paths             SS setup  SS hold  FF setup  FF hold
    design            20.1      24.3     239.0     8.1
    g_bank[4].u_bank  25.7      26.8     320.7     9.0
    g_bank[7].u_bank  20.1      26.8     320.7     9.0
    ...
    SS      flat bank 7  4154   451.7  464.1  491.8  40.1    -24.3
    FF      flat bank 0  4154   288.9  300.4  320.7  31.8    7.3
    PASS flat timing

Every placement has at least +20.1 ps of setup at SS and +8.1 ps of hold at FF in
functional mode, and at least +3,965.1 ps and +9.0 ps in shift mode. The banks'
registers lie 24.3 ps ahead of the top's to 9.5 ps behind at SS (target 33 ps), and
4.8 ps ahead to 7.3 ps behind at FF (target 8 ps). Every slack table equals that of
record dingo_l1d-19 in doc/budget.rst. That record's text gave the SS lead as 23.8 ps,
which is bank 6's figure in this run's table; bank 7's is 24.3 ps, and the text of
doc/budget.rst, doc/integration.rst and the README now gives 24.3 ps from this run.

Cells by class, from ``flow/scripts/cell_split.py`` on the two routed databases of this
run (the top after its ECO)::

    class                             top         bank
    logic                           26976        17689
    scan flops                      12632         4138
    clock gates                        44           32
    clock tree                        630          260
    repeaters and repair            21452         3471
    hold buffers                     3332         1204
    span buffers                     6304            0
    ties                               13            4
    placed cells                    71383        26798

Logic, flops and clock gates: 21,859 a bank and 39,652 at the top, 214,524 for the cache
(*Design plan*, section Cells after layout). Global routing of the top overflowed by 10,764
tracks and of the bank by 1,672, as in records dingo_l1d-19 and l1d_bank-08, and detailed
routing ended with no violation at both levels.

The bank's rtl check passes with a note in every bank run here: ``not a full proof: 84
of 15357 compare points rest on 20000 random cycles``, on the tag macros' write-data
pins (``u_tags.g_way[7].u_ram.u_macro/wd_in[38]`` and 83 more).

The layout flow's own reports on its own extraction differ from sign-off's and are not
the judgement: the routed report after the ECO reads -48.5 ps of setup at SS, and the
routed clock report marks banks 1 and 3 at 8.6 and 8.5 ps from the top's registers at
FF (target 8 ps), where flat timing on sign-off's parasitics reads 6.6 and 4.5 ps.

The release runs
----------------

``signoff run signoff/l1d_bank.toml -j 11 --release --out build/signoff/l1d_bank.release``
at commit 0c57db2, 13:59 to 14:19 UTC, beside the top's layout::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS l1d_bank: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/dingo_l1d.toml -j 12 --release --out build/signoff/dingo_l1d.release``
at commit 053a632, 15:45 to 17:05 UTC::

    PASS  drc          3 of 3 items passed, 4719 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dingo_l1d: 31 passed; not applicable: frozen, antenna, faults

``signoff run signoff/l1d_bank.toml -j 12 --release --out build/signoff/l1d_bank.release2``
again at commit 053a632, 17:06 to 17:24 UTC, so that both release runs stand at the
release commit::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS l1d_bank: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` was not part of this run; it ran afterwards on its own clean checkout
(record ci-02).
