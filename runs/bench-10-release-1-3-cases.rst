Bench cases for the sequencer's tag compares of release 1.3
=============================================================

The *Interface specification* (section Load) says that a stuck word's line leaves as a
victim in that way does: a member of a pair ends the pair as a restore (S to I, C to N)
with an alert to its context. In release 1.2 the sequencer found the victim's partner by
comparing the victim's corrected tag with the stored tags as read. When the partner's
word also held a correctable error in its tag field, the compare missed it and the
partner kept its state. The same compare could take another line, whose stored tag with
one flipped bit equals the victim's, for the partner. The probe's lookup after an
uncorrectable word of its set was invalidated used the same compare (section Probe: the
probe "then acts on its line as usual").

The mend (``eco/way_compare-rtl.patch``) passes every valid way whose word has a
correctable error through the tag corrector before either lookup, one way a cycle, and
uses the corrected compare for those ways. The reference model keeps each way's line
tag apart from the flipped bits of its word and already finds partners by the line
tag, so it needs no change.

Cases
-----

The cases were written from the specification, in ``eco/way_compare-bench.patch``, and
are judged by ``scripts/bench_cases.py``. Each fills sets empty since a reset.

======================  ===================================================================
Run (``test=``)         Input and what must be seen
======================  ===================================================================
``partner_tag``         Under an injection of tag bit 20, context 2 makes a pair of a dirty
                        line from way 0, and the store sent again meets both copies; the
                        lowest, the C copy, is scrubbed with the bit flipped again and is
                        stuck. Its line must be written back, the S copy must end I and
                        the next speculative store must miss. Context 3's round puts the S
                        copy below the C copy, so the S copy is stuck and the C copy must
                        end N (a load of context 0 hits without conflict). Both rounds run
                        in every bank; each ends with a failed commit. The run also closes
                        the ``ecc`` run, so the sign-off mutants meet it.
``false_partner``       A twin line whose tag differs from X's in bit 20 gets its S copy
                        written with that bit flipped, so its stored tag is X's. The fault
                        harness then holds bit 45 of X's C word, and X's store sent again
                        makes it stuck. X's pair must end alone; the twin must still hit
                        with its data.
``probe_corrected``     Y clean in way 0, X in way 4 with tag bit 20 flipped; the harness
                        holds bits 45 and 44 of Y's word. An invalidate probe of X must
                        answer hit 1, state E, error 1, and X and Y must both miss after it.
======================  ===================================================================

``make cases-release-1-2`` applies every patch but the mend and expects each case to
fail for its own reason; ``make cases-release`` (release 1.0's RTL with the bench
patches) and ``make cases-rtl`` (every patch) take all thirteen cases.

Results
-------

At commit 2c1b1f4, on the RTL, the simulator pinned to 3 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 48 12

   * - Command
     - Result
     - Time
   * - ``make cases-release-1-2``
     - PASS, each of the three fails with its own reasons
     - 3 s
   * - ``make cases-release``
     - PASS, all thirteen fail with their own reasons
     - 5 s
   * - ``make cases-rtl``
     - PASS, all thirteen pass; ``partner_tag`` 20,018 cycles, 8 evictions
     - 5 s
   * - sign-off bench check, bank (``make bench-bank``, at commit 4da9141, with
       ``partner_tag`` in two banks) and top (``make bench-top``)
     - PASS, 15 of 15 and 16 of 16 items
     - 6 and 8 min
   * - ``pytest tests/test_bench_cases.py``
     - 20 passed
     - 0.2 s

Lines of ``build/cases/release_1_2/report.txt`` (``partner_tag`` shows the same two
lines in every bank, 16 errors)::

    ERROR cycle 936: pair of ctx 2: speculative store of ctx 2 after the stuck C copy left: status 2, expected 1
    ERROR cycle 2192: pair of ctx 3: load of ctx 0 after the stuck S copy left: status 0 conflict 1, expected a hit without conflict
    ERROR cycle 993: false partner: load of the twin by ctx 2: status 1, expected 0
    ERROR cycle 515: probe beside an uncorrectable word: invalidate probe of X answered hit 0 state 0 error 1, expected hit 1 state 2 error 1
    ERROR cycle 524: probe beside an uncorrectable word: load of X after the probe: status 2, expected 1

On release 1.2 the store of the first round is answered retry (2) where a miss (1) is
due, because the S copy stayed S and its word still holds the flipped bit. In the second
the C copy stayed C, so context 0's load hits it with the conflict flag.

The harness cases arm their word during the run; the judge refuses such a run unless it
shows the harness arming and releasing the word with at least one error event
(``tests/test_bench_cases.py`` feeds it a run without the harness and one whose word was
never met).

Mutants
-------

A first sign-off mutant run on this mend (``make mutants``, with ``partner_tag`` in banks
5 and 6 only) passed both levels' bars, but the top's draw kept two mutants of the new
step: ``fix_tag[5]`` inverted in bank 1, and the ``SEQ_TAG_FIX`` arm of
``fix_hit_next`` never taken in bank 4. ``partner_tag`` then took its rounds into every
bank; the sign-off run of record release-05 shows the draw against that bench. The
bank's draw kept ``(corr2[w] ? fix_hit_mesi : mesi_q[w]) == MESI_M`` inverted in
``answer_dirty_next`` at the probe step. A probe's answer carries its state but no dirty
flag, and the eviction step writes ``answer_dirty`` again before any eviction reads it,
so we argue that this mutant changes nothing at the ports; the argument is not proven.

Not checked
-----------

* Which of two correctable words the sequence scrubs first is not specified; the RTL
  takes the lowest way. ``partner_tag`` tells the stuck copy by the eviction port, but
  ``false_partner`` relies on the order for its failing side.
* ``false_partner`` and ``probe_corrected`` need the fault harness, so they are not part
  of the sign-off bench and its mutants.
* The cases ran on the RTL only, not on the routed netlists.
