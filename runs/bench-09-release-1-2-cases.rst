Bench cases for the tag word and reset changes of release 1.2
===============================================================

Release 1.2 changes what is seen at the ports in six places, each written from a rule of
the *Interface specification* (sections Load, Victims, Gang operations and Resets):

* a dirty line under a pair whose S or C word is uncorrectable keeps its committed data,
  or loses it with the error, and no pair is left half ended (review finding R4-1);
* a word that reads back uncorrectable after its own scrub is a stuck word, and its
  line leaves as a victim with the tag that the sequencer wrote;
* a way whose word is stuck is retired until the next core reset, and no fill or version
  creation takes it;
* nothing is remembered from one scrub to the next;
* the way select may have several bits set on a lookup whose set has a tag error;
* after a core reset the store port opens only when the reload has landed, so no store
  waits at a bank's arbiter ahead of a load.

We wrote one bench run for each, from the rules and not from the RTL change. Every run
that expects the new function is a patch applied by ``make eco-src``:
``eco/reset_loads-bench.patch`` and ``eco/tag_scrub-bench.patch`` for the bench, and
``eco/tag_scrub-model.patch`` for the reference model and its tests. They apply after
``eco/r4_1-bench.patch`` with no fuzz and no offset.

Harness
-------

``tb/fault/stuck_tag.sv`` takes a new option: ``+held_way`` with ``+held_bank`` and
``+held_set`` holds one word from the first clock edge, whatever line its way holds. The
other modes are unchanged. At the end of the run the harness prints how many error
reports its set had (``FAULT HELD WORD``). The held-word runs use bit 40, a zero bit of
the code word, at 1, in word 9 of way 2's tag macro in bank 0.

Cases
-----

Each run takes sets of its own. ``scripts/bench_cases.py`` runs the cases and judges
them. A run passes with exit status 0 and a last ``BENCH PASS``. With ``--expect-fail``
each run must end and show every reason that the script lists for it, one log line
each. A run that ends early, times out or has no verdict fails both ways, and so does a
held-word run whose word was never met.

======================  ===================================================================
Run (``test=``)         Input and what must be seen
======================  ===================================================================
``uncorr_dirty``        Context 1 stores the whole line (done, dirty). Context 0 makes a
                        pair under a two-bit injection (bits 33 and 37), sends its store
                        again (error) and commits. With the S word bad: the commit fails,
                        context 0 is alerted, context 1 hits its own data and an
                        invalidate probe returns it as M. With the C word bad: the commit
                        fails and the line is absent, so context 0 misses.
``scrub_uncorr``        A dirty line's pair for context 2 is made with one flipped bit
                        (34) in both copies; a load of another line of the set meets them
                        while bits 34 and 39 are injected. The line must be written back
                        with context 1's data, context 2 alerted, its commit failed, and
                        ERR_ADDR must name the line. Then a dirty N line, filled in M with
                        bit 34 flipped, met by a load under the same injection.
``held_way_store``      Eight lines filled into bank 0, set 9, with the held word. Context
                        0's speculative store to the first line must be answered other
                        than retry within 6 sends, then the commit and the owner's reads.
``held_way_load``       The same fills, then a load of a ninth line, resent after each
                        miss or retry, must hit within 6 sends.
``scrub_again``         A line scrubbed clean (bit 40), then a single error in the same way
                        in another line, in the same line (written by a share probe), and
                        in an S copy that context 0's creation puts into the scrubbed way.
                        Each is retried once and the access sent again hits or is done;
                        no line leaves and the commit is done without an alert.
``select_alias``        Line X filled with tag bit 5 flipped, so that its stored tag is
                        line Y's; a load of Y is retried, then both lines hit with their
                        own data. The design's assertions must hold.
``reset_loads``         A load to bank 5 in the first or second cycle after a core reset,
                        alone and beside a store of the same bank offered in the first
                        cycle, with ``apb_pclk`` running, stopped, and with the APB domain
                        in reset. Beside the store the load must be answered miss no later
                        than alone, and within 200 cycles; the store port must stay shut
                        while the APB side is down and take the store in the first cycle
                        that it opens.
======================  ===================================================================

The ``uncorr`` run of ``eco/r4_1-bench.patch`` meets the bad word with another context's
load, on clean lines, and never sends the store again, so it did not cover a dirty line
whose committed data must survive. ``uncorr_dirty`` adds that input.

Results on release 1.0's RTL with the bench and model patches (``make cases-release``)
and on the copy of ``make eco-src`` with every patch, among them
``scrub_readback-rtl.patch``, ``select_assert-rtl.patch``, ``store_open-rtl.patch``
and ``stuck_way-rtl.patch`` (``make cases-rtl``):

======================  ==============================================  ============
Run                     Release 1.0                                     Patched
======================  ==============================================  ============
``uncorr_dirty``        commit done (0), no alert, context 1 misses,    pass
                        probe hit 0, the L2 holds the old data
``scrub_uncorr``        no write-back in either part; the pair's C      pass
                        copy is dropped without an alert, and the
                        commit makes the S copy N
``held_way_store``      retry 6 times of 6, 3 alerts, word met 8 times  pass, 2 sends
``held_way_load``       no hit in 6 sends (miss, retry, retry, retry,   pass, 3 sends
                        miss, retry), word met 4 times                  (miss, retry,
                                                                        hit)
``scrub_again``         the line leaves in the first two parts; in the  pass
                        third the S copy ends its pair with an alert,
                        and the commit fails
``select_alias``        ``a_select_onehot`` fails in banks 0 and 1,     pass
                        every answer right
``reset_loads``         beside the store the load is answered from      pass, edge 10
                        edge 53 after ``rst_n`` rises (alone 10), and   in every round
                        not within 200 cycles with the APB side
                        stopped or in reset
======================  ==============================================  ============

Lines of ``build/cases/release/report.txt``::

    PASS uncorr_dirty: failed as expected, 1 s, exit 0
        ERROR cycle 496: dirty line, uncorrectable S word of ctx 0: commit of ctx 0 after the error: status 0, expected 4
        ERROR cycle 859: dirty line, uncorrectable S word of ctx 0: invalidate probe answered hit 0 state 0
        ERROR cycle 1658: dirty line, uncorrectable C word of ctx 0: commit of ctx 0 after the error: status 0, expected 4
    PASS scrub_uncorr: failed as expected, 1 s, exit 0
        ERROR cycle 1476: pair of ctx 2 scrubbed under two flipped bits: line 000036b0800 not written back
        ERROR cycle 3574: dirty N line scrubbed under two flipped bits: line 000036f0840 not written back
    PASS held_way_store: failed as expected, 1 s, exit 0
        held word met 8 + 0 times
        ERROR cycle 416: held word: speculative store of ctx 0 still answered retry after 6 sends (answers 2 2 2 2 2 2)
    PASS held_way_load: failed as expected, 1 s, exit 0
        ERROR cycle 407: held word: load of a new line of the set not answered hit after 6 sends (answers 1 2 2 2 1 2)
    PASS scrub_again: failed as expected, 0 s, exit 0
        ERROR cycle 862: second error in another line of a scrubbed way: load sent again after the second scrub: status 2, expected 0
        ERROR cycle 1367: second error in the same line: load sent again after the second scrub: status 1, expected 0
        ERROR cycle 2172: second error in an S copy made in a scrubbed way: commit of ctx 0: status 4, expected 0
    PASS select_alias: failed as expected, 0 s, exit 1
    PASS reset_loads: failed as expected, 1 s, exit 0
        ERROR cycle 458: load in cycle 1 after a core reset, apb_pclk running, beside a store of its bank: load answered from edge 53 after rst_n rose, alone from edge 10
        ERROR cycle 1399: load in cycle 1 after a core reset, apb_pclk stopped, beside a store of its bank: load not answered within 200 cycles of the reset release
    RESULT PASS: every case fails with its own reason on build/cases/release_src/design.json

For ``select_alias`` the reason is the simulator's report of the assertion
``a_select_onehot`` in ``dingo_l1d_tb.dut.g_bank[0].u_bank.u_ctl`` at 506 ns, with exit
status 1 and ``BENCH PASS``.

Reference model
---------------

``eco/tag_scrub-model.patch`` changes ``model/l1d_ref.py`` in three places. A scrub now
reads the word back in the same call, and a word that still fails leaves as a victim
with a write-back (``STATUS.UNCORR`` and ERR_ADDR too when the read-back is
uncorrectable), so the flag that remembered a scrubbed line is gone. Each set has a
retired flag per way, set by that exit and cleared by a core reset. Fills and version
creation skip retired ways, a fill with no way left is dropped, and a creation without
a way of a kind it needs answers error with nothing changed. Six tests were added to
``tests/test_ref_model.py``. All six fail on the model of ``eco/r4_1-model.patch``
(four on assertions of behaviour, two on the missing retired flags) and pass on the new
one, 52 of 52. The model has no timing, so the reset rule changes nothing in it.

Runs
----

All runs were on the RTL, the simulator pinned to 3 or 4 threads, with the RTL patches as
they stood at the end (``stuck_way-rtl.patch`` after its second version).

.. list-table::
   :header-rows: 1
   :widths: 44 44 12

   * - Command
     - Result
     - Time
   * - ``make cases-release``
     - PASS, every run fails with its own reasons
     - 4.4 s
   * - ``make cases-rtl`` (with ``make eco-src``)
     - PASS, every run passes
     - 4.1 s
   * - ``scripts/bench_cases.py --expect-fail`` on the patched copy
     - FAIL, as it must: no run fails
     - 5 s
   * - held-word runs without the harness, both copies
     - pass
     - 1 s
   * - ``make bench-sim`` on the patched copy, 12 runs
     - all pass
     - 29 s
   * - sign-off bench check (``--only bench``) on the patched copy, two-state, 12 runs,
       and the seven new runs on the same build
     - PASS, and the seven pass. This build had the first version of
       ``stuck_way-rtl.patch``.
     - 6 min 48 s
   * - ``make stuck-rtl uncorr-rtl uncorr-release`` with the new harness
     - PASS, PASS, PASS (119 of 212 points fail on release 1.0, as before)
     - 40 s
   * - ``make stuck-mutant uncorr-mutant`` with the new harness
     - PASS (caught), PASS (3 of 212 points fail)
     - 16 s
   * - ``pytest tests`` and the patched copy's ``tests/test_ref_model.py``
     - 157 and 52 passed
     - 13 s

``tests/test_bench_cases.py`` feeds the judge logs that must fail: another reason, no
verdict, a time-out, a nonzero exit, a held word never met or never armed, and a run
that passes under ``--expect-fail``.

Open points
-----------

* The sign-off command takes at most 12 bench runs, so ``uncorr_dirty``,
  ``scrub_uncorr``, ``scrub_again``, ``select_alias`` and ``reset_loads`` also run, in
  that order, inside the ``uncorr`` run (``eco/tag_scrub_run-bench.patch``). Before each
  the bench waits for quiet, resets the core and checks that STATUS, CTRL, SWAR, CWAR and
  ECC_INJECT are at their reset values; a copy without the STATUS clear and one with
  ECC_INJECT left set both failed. Combined, the run passes on the patched copy (33,466
  cycles) and fails on release 1.0 (104 errors; with the print limit raised, all 13
  reasons that the judge lists for the five cases appear after their markers). In the
  combined run the scrub cases use banks 2 to 6 instead of 0 to 2. The two held-word runs
  need the fault harness and run only in ``make cases-release`` and ``make cases-rtl``,
  which are in CI.
* On a broken design the ``uncorr`` run's own failures fill the bench's 40 printed
  errors, and later cases show only in the error count.
* A load in the first cycle after a core reset is answered from edge 8 after its accept
  (edge 7 in the second cycle), alone and in both releases, two edges later than a load
  without bank conflict otherwise. The specification gives no figure for it, so
  ``reset_loads`` compares with the same load sent alone.
* ``uncorr_dirty``, ``scrub_uncorr`` and ``scrub_again`` rely on the tree-PLRU order in
  which an empty set is filled (way 0, then 4, then 2). Where the order differs they
  fail rather than pass. The S copy in ``scrub_again`` is checked to land in the invalid
  way by the absence of an eviction.
* A creation with both of a context's ways of a kind retired (answered error) and a
  fill into a set with every way retired (dropped) are covered by the model's tests
  only, since the harness holds one word per run.
* No case shows that ``a_select_onehot`` still fires on a two-hot select in a set
  without a tag error. No legal input makes one.
* The held-word runs did not run on the routed netlists.

Store port after a core reset
-----------------------------

The first mend of the load held behind a store after a core reset took stores held for
the reload out of the arbiters' age check. Its layout ECO would have changed the select
of all eight arbiters and with it every request-stage register behind them, so the mend
was replaced by one with the same effect at the ports' rule: the store port takes
nothing until the reload has landed (``eco/store_open-rtl.patch``), and the bench
follows the rule (``eco/store_open-bench.patch``). Every core reset of every run now
checks that ``st_req_ready`` does not rise with the load readies, rises within 50 cycles
of the release with ``apb_pclk`` running, and stays low while the APB side is down;
``stage_reset`` expects its waiting store in the first cycle that the port opens, not two
cycles after the release. On the patched RTL the store is taken 46 to 47 cycles after the
release with ``apb_pclk`` running. With the RTL patch left out, all 12 runs of ``make
bench-sim`` failed ("st_req_ready rose 2 cycles after rst_n rose, with the load readies,
before the reload could land"); a copy that opened 20 cycles late and one that never
opened failed too. ``make bench-sim`` (12 runs), ``make cases-release``, ``make
cases-rtl``, ``make stuck-rtl`` and ``make uncorr-rtl`` pass on the patched copy, and the
sign-off command's bench check passed 16 of 16 items.
