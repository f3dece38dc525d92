Fixed latencies and tests for the surviving mutants
===================================================

The bench now measures the three fixed latencies of the requirements and prints them
beside the throughput figure, and it has directed cases for most survivors of the first
mutants record. Every case is derived from the *Interface specification*. The bench
may not reach inside the design, so all of it works at the ports.

Fixed latencies
---------------

``scripts/check_latency.py`` reads the logs of ``make bench-sim`` (or the logs it is
given), takes the largest value of each figure over the runs and fails on a missing
figure, an unreadable ``FIGURE`` line or a figure over its limit. ``make latency-check``
runs both. Its tests feed it logs with a missing, an unreadable and an excessive figure.

========================  =====  =====  ==========================================================
Figure                    Value  Limit  Measured as
========================  =====  =====  ==========================================================
load_hit_latency_cycles   5      6      edge from which a hit is valid, counted from its accept,
                                        over the workload and the full-rate streams (one bank per
                                        port and cycle, so no bank conflict)
gang_latency_cycles       2      4      command register to the last bank whose state changed
way_select_cycles         1      1      tag read to the registered way select
========================  =====  =====  ==========================================================

For the gang figure one context holds a pair in each of two banks, and another context
loads both pair lines in every cycle while the first one commits. The C line answers
with conflict until the commit has landed, and the first load without conflict
registered its set's version state at edge 2 of its own pipeline, which is the edge at
which that bank's state flops show the commit. The command register is taken at the
earliest edge at which it can load, one edge after the store port accepted the
operation, so the figure is an upper bound. The four contexts commit in turn, which
covers all eight banks. The way select figure is not a separate observation. It follows
from the hit latency and the pipeline table of the plan (tag read at edge 2, response two
edges after the select).

New cases
---------

==========================================  ==========================================================
Survivor of the first record                Case
==========================================  ==========================================================
top: C presence term at a fill              ``refill_banks`` (basic): every way of one set in every
                                            bank is invalidated by a probe and filled again. The tag
                                            word stays, so the refill meets a matching tag in an
                                            invalid way and must still be taken.
top: eviction queue probe compare           ``queued_probes`` (l2): one dirty victim waits in the queue
                                            against a held eviction ready while every line of its set
                                            is probed. Only the queued line may wait, and it must miss.
                                            Two rounds put a line in each place of the queue.
top: source idle of the handshake           ``cfg_behind_sequence`` (apb): a third dirty victim keeps
                                            its bank's sequence waiting for the eviction channel, so a
                                            new SWAR cannot be applied and CFG_BUSY must stay 1.
top: dirty write paths of one row and way   dirty sweep: each set gets one clean line first, the second
                                            line is made dirty by a store, and the share probes read the
                                            clean line first. Every probe then follows a write of the
                                            opposite value.
bank: sequencer PLRU touch                  ``plru_banks`` (basic): tree-PLRU never picks one of the
                                            three ways touched last.
bank: read bit of one row                   ``read_bit_sweep`` (version): every read bit of every way
                                            of bank 0, four lines at a time with four different readers.
==========================================  ==========================================================

More cases came with the second draw: a reader's own store must not alert it through
its own signature (signature rounds), stores to lines that nobody has read must alert
nobody (read bit sweep), a restore of another context must leave every pair (pair
matrix), and a set full of dirty S and C lines loses one pair to a fill and must still
give the committed data in M (``pair_victims``).

Each case was first run against its mutant on the mutated netlist of a sign-off run, in
the four-state simulator from a random start. All caught their mutants except
``pair_victims`` and the restore in the pair matrix, whose survivors are listed below.

Results
-------

Mutants were drawn from the current RTL with the default draw and with ``--seed 2``,
at both levels, with ``-j 3``. The sign-off runs used the bench as it stood before the
last cases (the top's default draw one step earlier still). "Before" is the committed
bench: for the default draw the first record's runs, whose draw matches this one mutant
for mutant, and for the second draw the mutants of the sign-off runs that the committed
bench also catches, checked one by one on the mutated netlist in the four-state
simulator where only a new check had failed. "Final" adds the mutants that the final
bench catches in such single checks. It is an estimate, since no sign-off mutants run
was made on the final bench.

=========================  ========  ============  ========  ====  ===============
Draw, level, group         Before    Sign-off run  Final     Bar   Verdict (run)
=========================  ========  ============  ========  ====  ===============
default, top, all          28 of 30  29 of 30      29 of 30  26    PASS
default, top, control      15 of 20  17 of 20      18 of 20  14    PASS
default, bank, all         26 of 30  27 of 30      27 of 30  26    PASS
default, bank, control     15 of 20  16 of 20      16 of 20  14    PASS
seed 2, top, all           25 of 30  25 of 30      26 of 30  26    FAIL
seed 2, top, control       15 of 20  15 of 20      17 of 20  14    PASS
seed 2, bank, all          21 of 30  21 of 30      22 of 30  26    FAIL
seed 2, bank, control      18 of 20  18 of 20      18 of 20  14    PASS
=========================  ========  ============  ========  ====  ===============

The bank's default draw holds one proved equivalent mutant in each group, the top's
control group one set aside by rule (a data macro's idle pins). In the second draw two
control mutants of the top and one of each bank group were proved equivalent.

The second draw fails at both levels with the committed bench as well. The last cases
above came from its survivors: a reader's own store against its own signature, the
store in the dirty sweep and the stores to unread lines in the read bit sweep. From the
report of the bank's second draw::

    FAIL  mutants      1 of 2 items passed, 855 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The coverage of the top on the final bench is 99.72% of lines (1,426 of 1,430) and
99.42% of branches (514 of 517), against 99.72% and 98.83% before. On the final bench
lock, design and bench pass at both levels, and so do the ten four-state runs of
``make bench-sim`` and ``make latency-check``.

Time per run
------------

Simulated cycles of each run, from the sign-off bench check (Verilator). The ten runs
are 12% longer. Their wall time was 20.6 s in the first record and 25.9 s on the final
bench, on a machine shared with other runs (the same check gave 19.2 s and 32.4 s for
nearly the same bench at other times), so the cycles are the figure to compare.

==================  ==========  ==========
Run                 Before      After
==================  ==========  ==========
workload            2,413       2,836
basic               4,267       8,191
version             29,612      41,530
l2                  43,295      47,307
ecc                 39,378      39,789
reset_core          40,806      42,034
reset_apb           2,728       2,728
apb                 6,034       6,538
random, seed 1      6,976       6,976
random, seed 2      7,192       7,192
total               182,701     205,121
==================  ==========  ==========

The read bit sweep (about 10,000 cycles) and the full set of refills (about 2,700) cost
the most. A sweep that restores a C line in every row and way of bank 0 caught its
mutant but took 47,000 cycles, more than the whole version run, and was dropped.

Remaining survivors
-------------------

Default draw, top:

* ``l1d_gang_ctl`` quiet term without the registered busy: a gang command may load one
  cycle earlier, in the first cycle in which a bank's registered busy shows a sequence
  that no store or L2 term covers, which is only a load's ECC sequence. Not proved
  equivalent. A case would need a gang command loaded in exactly that cycle beside a
  load that meets a tag error in a set with lines of the gang's context.
* ``probe_sig_next`` of bank 1 (case match of the probe lookup inverted): we take it as
  equivalent. The register then reloads in every cycle after the lookup from the same
  registers that the lookup used, and while the sequence runs the pipeline reads no tag
  macro and the row register keeps the probed set, so the update step sees the value
  that the lookup would have stored. A trial case with loads entering the bank right
  behind each probe did not catch it, as this predicts, and was not kept.
* Dirty enable of the sequencer write in bank 5 stuck at 1: this changes only the pair
  end of a victim (the one sequencer write without a dirty enable), which clears the
  dirty flop of the partner. ``pair_victims`` ends such pairs in every bank, but the
  answers stayed M under the mutant. We have not found why.
* The eviction queue compare (``l1d_l2_if``) survived the sign-off run, whose form of
  ``queued_probes`` filled both places of the queue at once. The final form, one line at
  a time in each place, catches it on the mutated netlist.

Default draw, bank:

* Tag hit without the MESI term: equivalent under legal stimulus. No write puts MESI I
  into a tag word (fills write S or E, a share probe S, the scrub the corrected field,
  version creation a copy), a word never written belongs to a way in version state I,
  and an injected error of one or two bits is seen by the code and answered by the ECC
  rows first.
* Restore of a C line in one row and way: needs a C line restored in that row and way.
  See the dropped sweep above.
* Data macro enables of ways 1 and 2 stuck at 1 (two mutants): equivalent. The extra
  reads use the pipeline's address, their data is only used under the registered select,
  writes keep their own enable, and the sequencer drives the enables while it runs.
* SWAR and CWAR loaded in every cycle but the configuration command: equivalent under
  legal stimulus. The copies then follow the ``clk`` copy a few cycles before the
  configuration command, but a context may change its ways only while it holds no S or
  C line, and lookups of N lines, gang operations on contexts without pairs and version
  creation of contexts whose ways stay do not depend on the other ways' owners.
* Answer state of an eviction not loaded: not observable at the top. The top uses the
  bank's ``l2_state`` only on the probe answer channel, and the eviction port carries
  no state.
* Replacement tree without reset: the specification leaves the replacement state after
  reset, and the choice among invalid ways, free.

Second draw, top (after the final bench):

* Replacement tree of bank 1 reset to ones: as above. The mirrored tree also gives the
  same victims line for line.
* Correction of one bit position in bank 4: needs a single error at that position. The
  scrub sweep covers 8 of the 46 positions, and all 46 would take about 15,000 cycles.
* Gang term of the stage 3 read bit clear in bank 1 stuck at 0: the specification lets a
  speculative load that overlaps its own context's gang operation fall on either side of
  it, and the mutant only moves such a load after the gang, so its read bit stays.
* Clear term of one row of way 1 in bank 7 inverted: a C line in that row and way turns
  to I at the next write of the row. Needs a C line in way 1 of every set of bank 7,
  which costs as much as the dropped restore sweep.
* Control: the probe's pair register loaded outside the lookup step (same argument as
  the probe signature above), ``read_need`` without the flush term (an extra data macro
  read for a request that is answered retry anyway) and the sequencer write enable of
  bank 5 stuck at 1 (every step that sets a write mask also sets the write, so the stuck
  enable only repeats empty masks). We take all three as equivalent.

Second draw, bank (after the final bench), still under the bar at 22 of 30:

* A pipeline write sets the dirty flop of one row and way: a clean line that is read
  speculatively becomes dirty and then leaves in M with unchanged data, which the bench
  accepts. A case would read the exact state after a speculative load of a clean line.
* ``ecc_line`` bit 31 of the bank's output register stuck at 0: ERR_ADDR is read back
  after one uncorrectable error in bank 2 only.
* Three replacement tree constants (reset value, reset data bit 0, and an address bit
  of the reset write, which still writes every set): reset state left free, as above.
* Correction compare of one bit position stuck at 0, and the restore of a C line in one
  row and way: as above.
* The C and S presence term of one way stuck at 0: equivalent by the version protocol,
  since a line present as C is also present as S in another way and the OR over the
  ways keeps its value.
* Control: the data macro enable of way 3 stuck at 1 (as above), and the ready register
  without its fill and sequence start terms, which was not analysed.

What was not run
----------------

* No sign-off mutants run was made on the final bench, so the second draw's figures
  after the last cases and the eviction queue compare rest on the four-state checks of
  single mutants.
* The bank's second draw fails the bar and stays open. It needs the single-position
  scrub sweep, a C restore in every row and way and an exact state check after
  speculative loads, about 30,000 cycles more than the bench has now.
* The gang figure is an upper bound, since the command register edge is not seen at the
  ports, and the way select figure is derived from the hit latency.
* The committed ``runs/signoff.csv`` has no rows for the three new bench figures, so the
  record check of a whole run lists them until the next recorded run.
