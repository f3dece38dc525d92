Uncorrectable tag word under a landing gang operation
=====================================================

Two stuck bits in one tag word give an uncorrectable error. In release 1.0 the bank's
sequencer invalidates the failing way at its first check and alerts no one, so when that
way is the S or C copy of a context whose commit is about to load, the commit is answered
done with its speculative data gone (review finding R4-1). The outcome now specified
(*Interface specification*, section Load and the last rows of *Same address and same
resource*) reads the set a second time, invalidates the ways that still fail, alerts the
owner of a way still S or C at that read, ends the owner's other pairs in the set as a
restore, and loses a way that a gang operation has already turned to N or I without an
owner alert. The RTL change is ``eco/r4_1-rtl.patch``, applied to a copy of the
sources by ``make eco-src``.

This record runs the stuck tag word cases of record bench-04 with two bits of the word
held, on release 1.0's RTL and routed netlists and on the patched RTL and the routed
bank with the ECO, and judges every point against that outcome from pins and ports that
exist at every level.

Harness
-------

``tb/fault/stuck_tag.sv`` takes a second bit, ``+stuck_bit2`` (off at -1) with
``+stuck_value2`` (the first bit's value by default). The one-bit mode compiles and runs
as before. The runs here hold bits 45 and 44 at 1: both are zero bits of the code word,
so every read of the word has an even-parity syndrome that names no bit.

``tb/fault/stuck_events.sv``, built in with ``+define+STUCK_EVENTS``, logs while a word
is held:

=====================  ================================================================
Line                   Source
=====================  ================================================================
``FAULT WORD``         the owner (the context whose model view differs from the committed
                       data) and whether the held way is its S or C way (SWAR and CWAR
                       reset values)
``FAULT UNCORR``       ``ecc_error[1]`` at the word's bank with ``ecc_line`` in its set
``FAULT MET``          a load answered 5 (error) at the bank's pins, or a probe answer
                       with ``l2_error``
``FAULT ALERT``        ``alert_valid`` and ``alert_ctx`` at any bank's pins
``FAULT BUSY``         changes of the word's bank's ``busy``
``FAULT GANG``         ``gang_valid``, ``gang_op``, ``gang_ctx`` at bank 0's pins (the
                       existing line)
``FAULT STORE``        ``st_rsp_status`` transfers (gang answers)
``FAULT SPEC``         ``spec_alert_ctx`` transfers
``FAULT READ``         every load of the held line answered on ``ld0`` or ``ld1``, with its
                       data named spec, committed or other, before and after the release
``FAULT RESET``        the edges at which ``rst_n`` falls and rises
=====================  ================================================================

``scripts/uncorr_tag.py`` writes the bank pin monitors for the RTL or for the banks found
in the top netlist, runs every case, and judges the log. It reads no signal inside a
bank, so the same judge serves the RTL and the routed netlists.

Cases
-----

Every case of record bench-04 that holds a word is reused: ``stuck_commit``,
``stuck_restore``, ``stuck_clear`` (S word, offsets -16 to +2), ``stuck_c_line`` (C
word, commit), ``stuck_two`` (S words of contexts 0 and 1, commits one cycle apart,
offsets -16 to +8) and ``stuck_reset`` (core reset at G to G+16, owner's load accepted
in the first cycle after it). The offsets cover the planned G-4 to G+2. Three runs were
added to ``tb/dingo_l1d_tb.sv``, each ordinary traffic that passes without the harness:

======================  ==============================================================
Run (``test=``)         Point
======================  ==============================================================
``stuck_c_restore``     C word held, restore, offsets -16 to +2 (``stuck_round``)
``stuck_c_clear``       C word held, clear, offsets -16 to +2
``stuck_probe``         S word, then C word held, commit. The L2 sends a share probe of a
                        line of the same set that is not cached, accepted at offsets -16
                        to +2. The probe reads every word of the set, so it meets the word
                        as a load does, and without the harness it is answered without hit.
======================  ==============================================================

``victim_gang`` holds no word and is not run.

The judge's rule
----------------

Every edge comes from a pin. G is the command register edge, one before the bank's
``gang_valid`` pin. U is the edge at which ``ecc_error[1]`` leaves the word's bank. The
step that invalidates drives ``ecc_error`` and the sequencer write together, so:

=======  =============================================================================
Edge     Event
=======  =============================================================================
U-1      the state flops that the invalidating step reads (its second read with the
         change)
U        ``ecc_error`` and ``alert_ctx`` at the bank's pins
U+1      the invalidation at the state flops, ahead of a gang operation of the same
         edge, because the version store applies a sequencer write first
G+3      the gang operation at the state flops
A+2      the first command register whose failed-commit decision sees an alert that
         left a bank at A
=======  =============================================================================

Each held word is classed against the first gang operation of its owner that reached
the flops in the same reset epoch:

* **before**, U at most G+2. The way was S or C when it was invalidated. The owner must be
  alerted at U, and a commit must be answered failed (R4-1 if it is answered done).
* **racing**, U = G+3. The step read the way before the gang operation and wrote it
  after. The way is lost without an owner alert, and an alert fails the point.
* **after**, U at least G+4. The way is lost without an owner alert, and the commit is
  done.
* **none**, no uncorrectable report. The word was not met, or the gang operation had
  turned the way to I before the second read.

The other checks of every point:

* A commit answered failed needs an owner alert at the word's bank no later than G-2
  and after the owner's previous gang operation, else it fails as a failed commit
  without a cause. The gang pins must show op 2 for a failed commit and 1 for a done one.
* An owner alert at any edge other than U, or an alert to another context at the
  word's bank, fails the point. An owner alert at U must be carried on ``spec_`` within
  16 edges unless a core reset comes between.
* A load accepted before G (not in the reset and probe runs) must meet the word, and a
  probe that meets it must be answered with ``probe_rsp_error`` = 1.
* The owner's reads after the release must hit both halves, with the data that the
  outcome leaves: the script replays the invalidation at U+1 (ending the partner as a
  restore when the way was still S or C) and the gang operations at G+3 on the two
  copies. A copy left N gives spec (from S) or committed (from C) data, and the first
  read must hit. Without one the first read must miss and the fill brings the committed
  data. A miss of another context's load refills the line with the committed data.
* In the reset run an event belongs to the epoch after the reset from the edge at which
  ``rst_n`` rises. The owner's load must be accepted two edges after that, no owner alert
  may follow, and the data is the committed data.
* A run that does not end, ends with fewer points than it has or has a ``FAULT ERROR``
  line fails. A point without a gang command of the owner at the bank's pins can't be
  decided and fails. Bench errors are not read, because the reference model does not
  know the new outcome.

Results
-------

Points that pass, of the points of each run (two commits count both words), from
``make uncorr-release``, ``make uncorr-rtl``, ``make uncorr-release-netlist`` (release
1.0's routed bank in release 1.1's routed top) and ``make uncorr-netlist`` (the routed
bank with the ECO in the same top netlist, the levels of release 1.2):

=================  ======  =======  =======  ============  ============
Run                Points  1.0 RTL  ECO RTL  1.0 netlists  ECO netlists
=================  ======  =======  =======  ============  ============
stuck_commit       19      9        19       9             19
stuck_restore      19      9        19       9             19
stuck_clear        19      9        19       9             19
stuck_c_line       19      9        19       9             19
stuck_c_restore    19      9        19       9             19
stuck_c_clear      19      9        19       9             19
stuck_two          50      24       50       24            50
stuck_reset        10      5        10       5             10
stuck_probe        38      10       38       10            38
total              212     93       212      93            212
=================  ======  =======  =======  ============  ============

Each netlist table equals its RTL's row for row, notes included
(``build/stuck2/release/points.txt`` against ``release_netlist/points.txt``, and
``rtl/points.txt`` against ``netlist/points.txt``). On release 1.0, 77 of the 119
failing points are R4-1: the way was invalidated while S or C, no alert came, and the
commit was answered done. The other 42 are restores and clears with no alert, and two reset
points whose commit was answered only after the reset. Every loss at offsets -16 to -7 is silent::

    FAULT UNCORR point 1 slot 0: edge 287
    FAULT GANG point 1: command register at edge 294, op 1 ctx 0
    FAULT STORE point 1: edge 300 status 0
    FAILING stuck_commit point 1 slot 0 commit offset -16: way invalidated while S without
      an alert; R4-1 way invalidated while S at G-7 and the commit answered done; owner's
      first read missed a line that is still present

Outcome of context 0's gang operation on the ECO RTL, by the offset of the load or probe:

==============  ===============================  =================================
Run             Offsets -16 to -7                Offsets -6 to +2
==============  ===============================  =================================
S word commit   before, alert, failed, hit       after (U = G+6 to G+14), done,
                committed                        line lost, miss committed
S word restore  before, alert, done              none (S already I)
S word clear    before, alert, done, C kept N    none
C word commit   before, alert, failed, miss      none (C already I), done, hit spec
C word restore  before, alert, done, miss        after, done, miss
C word clear    before, alert, done, miss        none
two commits     ctx 0 as the S word commit;      ctx 1 before and failed up to -1,
                ctx 1 before and failed          after and done from 0
probe, S word   before, failed, offsets -16      after, done, offsets -2 to +2
                to -3
probe, C word   before, failed, offsets -16      none, done, offsets -2 to +2
                to -3
==============  ===============================  =================================

The boundary sits where the specification puts it. At offset -7
(``build/stuck2/rtl/stuck_commit.log``, point 10) the load is accepted at 1890, the
bank's busy pin is high at 1895 and the command register waits::

    1902  ecc_error and alert to ctx 0 at bank 1, busy low
    1905  command register loads as a restore (op 2)
    1911  answer 4, failed commit

At offset -6 (point 11) the busy pin rises at 2079, one edge too late for G = 2080, and
the second read takes the flops of G+5, two edges after the commit reached them at G+3::

    2080  command register loads, commit (op 1)
    2086  answer 0; ecc_error at bank 2 (U = G+6), no alert

Release 1.0 reports the word at U = G+3 at offset -6 (class racing), so its write
reaches the flops one edge after the commit and that point passes there too. Its
sequence reads the set once, three edges earlier than the change.

A probe shows in its bank's busy from stage 2, and it waits in the L2 interface while
a gang operation is at the head of the store port. The probe runs therefore have their
boundary between -3 and -2. A probe accepted at -3 holds the command register back until
27 edges after its accept.

Runs
----

All runs were on 2026-12-22 with ``SIM_THREADS=4``. The netlists were release 1.0's
bank (``build/l1d_bank/results/asap7/l1d_bank/base/6_final.v``), release 1.1's top
(``build/dingo_l1d/results/asap7/dingo_l1d/budget/6_final.v``, 05:31), the bank with the
ECO (``build/l1d_bank/results/asap7/l1d_bank/eco/6_final.v``, 05:32) and release 1.2's
top, whose netlist is release 1.1's copied (``build/eco/dingo_l1d/results/asap7/dingo_l1d/bank_eco/6_final.v``).
Before release 1.1's top was built, one run read release 1.0's top
(``UNCORR_RELEASE_TOP_NETLIST=build/dingo_l1d/results/asap7/dingo_l1d/eco/6_final.v
UNCORR_BUILD=build/stuck2/top10``).

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Command
     - Result
     - Time
   * - ``make uncorr-release`` (05:24)
     - PASS, 119 of 212 points fail, 77 of them R4-1
     - 7.2 s
   * - ``make uncorr-rtl`` (05:24)
     - PASS, 212 points, and the 9 runs without the harness pass
     - 10.2 s
   * - ``make uncorr-release-netlist`` (05:37)
     - PASS, 119 of 212 points fail, the same points as on the RTL
     - 54.5 s
   * - ``make uncorr-netlist`` (05:38)
     - PASS, 212 points, the same as on the ECO RTL
     - 47.4 s
   * - ``make uncorr-release-netlist`` on release 1.0's top (05:25)
     - PASS, 119 of 212 points fail, the same points as on the RTL
     - 33.2 s
   * - the same with ``STUCK_NETLIST_TIMEOUT=1`` (05:23)
     - FAIL, every run timed out
     - 9 s
   * - ``make uncorr-release-netlist`` (05:23), release 1.1's top not yet built
     - FAIL missing file, the top netlist
     - 0 s
   * - ``make uncorr-netlist`` (05:22), before its netlists had defaults
     - FAIL missing file, no netlist given
     - 0 s
   * - ``make stuck-rtl stuck-mutant`` (05:21)
     - PASS and PASS (mutant caught), points equal to those of the run before the change
     - 12.4 s
   * - ``pytest tests/test_stuck_tag.py``
     - 30 passed, 18 of them new, 13 of those on bad inputs or at the rule's edges
     - 0.1 s

The boundary and the top's surviving mutant
-------------------------------------------

The top's mutant that drops ``|busy_in`` from the gang control's wait survived the
sign-off bench of release 1.2 too (top survivor 15 in the mutants check of CI record
ci-03): the gang control then sees a bank's busy one edge late, through the registered
copy alone. The outcome now fixes what that changes: a load accepted at G-7 must hold off
the command register (*Interface specification*, section Load), and on the mutant it
does not. The bench's ``test=uncorr`` sends each commit after the load's answer, far
from that edge, so it cannot tell. The judge now also fails a point whose load was
accepted at G-7 or earlier and met the word when the gang operation landed first, and
``make uncorr-mutant`` runs every case on a copy of the patched RTL with that mutant
and passes only if some point fails so::

    FAILING stuck_commit point 10 slot 0 commit offset -7: a load accepted at G-7 did not
      hold off the command register
    FAILING stuck_c_restore point 10 slot 0 restore, C word offset -7: ...
    FAILING stuck_two point 10 slot 0 two commits offset -7: ...
    RESULT PASS 3 of 212 points fail, did not hold off the command register seen on the RTL

With the rule, ``make uncorr-rtl`` still passes all 212 points and ``make
uncorr-release`` still fails the same 119. The mutant stays a survivor of the sign-off
command's own mutants check, whose bench has no load at G-7; that bench case is left for
a later release, since it would change the release's bench after its recorded runs.

What was not run
----------------

* Only bits 45 and 44 at 1 were held, and only the ways that the replacement state
  chose (S copy in way 2, way 4 for context 1, C copy in way 0).
* Loads with read bits on the lost way, ``CTRL.ALERT_EN`` = 0 and an invalidate probe
  were not run, so the alerts to readers, the flag without ``spec_`` and the signature
  check are not covered here.
* The runs without the harness ran on the RTL only: every run on the ECO RTL in ``make
  uncorr-rtl``, and the three new ones on release 1.0's RTL (``build/stuck2/plain_release``,
  all points pass). The sign-off bench check and its mutants were not run again with the
  new runs in the bench file. Verilator reads the bench with them without an error
  (``build/stuck2/vl/lint.log``).
* The netlists ran without timing (``-nospecify``), from the macro models of the bench.
