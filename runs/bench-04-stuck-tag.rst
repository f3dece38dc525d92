Stuck tag word under a landing gang operation
=============================================

A load that meets a correctable tag error is answered retry, and its bank's sequencer
scrubs the word and reads it back. A word that still fails, as a stuck bit does, has its
line invalidated in the same sequence, and a line in S or C ends its pair as a restore and
alerts the pair's context (*Interface specification*, sections Load and Victims). Review
finding R3-1 asks what happens when that line is the S line of a context whose commit is
landing: if the invalidation acted on the state before the commit after the failed-commit
decision had read the context's flag, the commit would be answered done with its
speculative data gone.

No port of the cache makes a stuck bit, and the sign-off bench must not reach inside the
design, so these cases run in a fault-injection simulation of their own. ECC_INJECT
stays the only error injection of the design. It acts on the write path, as is usual in a
production RAS design, while a read-path mode would put logic on the tag compare path,
which must give the registered way select in one cycle. Stuck cells are a concern of
fault simulation, not of a register.

Harness
-------

``tb/fault/stuck_tag.sv`` instantiates the bench and holds one read bit of one way's tag
macro (``rd_out`` of the 32x46 macro of way W in bank K) by ``force``. The bit is held
only while the macro's read register shows the named set, so the fault is one stuck cell
of one word. The bench names the line and the ways that may hold the word, the harness
finds the way whose stored tag matches and fails the run if not exactly one does. The
default is bit 45 held at 1: it is one of the seven zero bits of the code word, so every
word read with it has a correctable error. The harness also counts, for each point, the
sequencer's error reports of the word's set (``ecc_error``) and the loads answered retry
at the bank's pins.

``scripts/stuck_tag.py`` writes the paths of the 64 macros and 8 banks for the harness
and runs every case. On the routed netlists it finds the tag macros in the bank netlist
by their port names and the 46 bits of ``rd_out``, and the banks in the top netlist by
their module. Both the RTL and the netlists run on the simulator of ``$(NETLIST_SIM)``
with the macro models of ``tb/macros``. A netlist case takes 3 to 4 s, so no second
simulator was needed.

=================  ==============================================================
Target             Runs
=================  ==============================================================
``stuck-rtl``      every case on the RTL with the force, and again without it
``stuck-netlist``  every case on the routed top with the routed bank in all eight
                   instances (``STUCK_TOP_NETLIST``, ``STUCK_BANK_NETLIST``)
``stuck-mutant``   every case on a copy of the RTL whose gang control does not wait
                   for the banks' busy; passes only if some point fails
=================  ==============================================================

Cases
-----

Each point uses a line of its own in a set of its own. Context 0 makes a pair by
speculative stores to both halves, the harness holds the word, and context 2 loads the
line with its accept ``offset`` cycles from G, the edge at which the gang command register
loads. With the store port, the banks and the L2 channel idle, G is one edge after the
store port accepts the gang operation. Each bank's gang pins follow the command register
by one edge, and the harness reads them to report G for every point. At the end the word is
released and the owner reads both halves, which must match the reference model: the
speculative data after a commit answered done, the committed data after a failed commit,
a restore or a clear, from the cache or from the L2 model after a fill.

======================  ======================================================================
Run (``test=``)         Point
======================  ======================================================================
``stuck_commit``        S word held, commit, offsets -16 to +2
``stuck_restore``       S word held, restore, offsets -16 to +2
``stuck_clear``         S word held, clear, offsets -16 to +2
``stuck_c_line``        C word held, commit, offsets -16 to +2
``stuck_two``           contexts 0 and 1 commit in consecutive cycles with both S words held,
                        contexts 2 and 3 load both lines on ld0 and ld1, offsets -16 to +8
``stuck_reset``         S word held, commit, load at offset -8 or -2, core reset asserted at
                        G to G+16 for 4 cycles, and the owner's load, waiting at ld1, must be
                        accepted in the first cycle after the reset
``victim_gang``         no force: context 1's speculative store makes a version creation whose
                        victim is an S line of context 0, whose commit follows 0 to 8 cycles
                        behind on the store port
======================  ======================================================================

The review planned offsets -4 to +2. The sweep starts at -16, so that it also covers
loads whose sequence runs while the gang operation waits. Without the harness every run
is ordinary version traffic and passes.

Results
-------

Every point passes on release 1.0's RTL and on its routed netlists, and the two give the
same table, cycle for cycle (``build/stuck/rtl/points.txt`` and
``build/stuck/netlist/points.txt``). Outcome of the commit or other gang operation of
context 0:

==========  ==========  ==========  ==========  ==========  ==================
Offset      Commit      Restore     Clear       C word      Two commits
==========  ==========  ==========  ==========  ==========  ==================
-16 to -7   failed      done        done        failed      failed, failed
-6          done        done        done        done        done, failed
-5 to -1    done        done        done        done        done, failed
0 to +2     done        done        done        done        done, done
+3 to +8                                                    done, done
==========  ==========  ==========  ==========  ==========  ==================

* At offsets -16 to -7 the command register waited for the load's sequence and loaded 6
  to 15 edges after the accept (16 to 25 for the C word, whose clean line leaves on the
  eviction port first). The pair had ended and its alert had reached the flag, so the
  commit failed, and restore and clear found no pair.
* From -6 on the command register loaded one edge after the accept at every point. After a
  commit done, the S line is N and dirty when the invalidation comes, so it is written back
  and the owner's load fills it from the L2 model with the speculative data.
* The load was answered retry at the bank's pins at every point up to -1, and at every
  point where the held word stayed valid (commit of the S word, both lines of two commits).
  Where a restore, clear or commit had already turned the held way to I, the sequencer
  found no error, and from offset 0 on the load hit or missed without meeting the word.
* The second commit of ``stuck_two`` fails up to offset -1, because its own command
  register loads five edges or more after the first one, behind the sequence of ld1.
* ``stuck_reset``: all 10 points pass. The owner's load is accepted two edges after
  ``rst_n`` rises in each, and is answered with the L2 model's data after its fill.
* ``victim_gang``: every commit fails, and the owner's lines hold the committed data.

A tag bit held at the other value gives the same outcomes: tag bit 11 held at 0 (stored
as 1) in ``stuck_commit``, ``stuck_c_line`` and ``stuck_two`` on the RTL and the netlists
(``build/stuck/rtl_bit11``, ``netlist_bit11``), and tag bit 7 held at 1 on the RTL
(``build/stuck/rtl_bit7``).

Why no point fails
------------------

The edge listing of the RTL (``--trace``, ``build/stuck/trace_11/trace.txt``) of the
commit at offset -6, in bank 2 with the S copy in way 2 and the C copy in way 0 of set 1::

    2132  load accepted at ld0
    2137  SEQ_DRAIN, bank busy pin high (load accept + 5)
    2138  command register loads, commit (G, store port accept + 1)
    2139  gang pins of every bank
    2140  first SEQ_ECC_FIX, ecc_error at 2141
    2141  state flops: row ffde to ffcf, way 2 S to N, way 0 C to I (G+3); SEQ_ECC_SCRUB
    2144  second SEQ_ECC_FIX, ecc_error at 2145
    2146  SEQ_VIC_READ
    2147  SEQ_VIC_CAPTURE reads the row of edge 2147 (G+9): victim_state 0 (N)
    2150  SEQ_VIC_EVICT, then the line's two beats on the L2 channel
    2159  SEQ_VIC_INVAL, row ffff at 2161

A load's stuck-word sequence reads the tag twice, before and after its scrub, so the
sequencer captures the victim's version state ten edges after the sequence starts. The
gang operation reaches the state flops three edges after G. The busy wait of the gang
control sees every sequence that starts at G-2 or earlier. At offset -7
(``build/stuck/trace_10/trace.txt``) the load is accepted at 1943 and SEQ_DRAIN is at
1948, the registered busy copy is high from 1949, and the command register does not load
at 1950, one edge after the commit's accept. The wait then holds it until busy has been
low for two cycles, which covers the alert that leaves the bank with the end of its
sequence::

    1960  SEQ_VIC_PAIR: way 2 S to I, way 0 C to N, alert to context 0
    1961  busy pin low, alert at the bank's pins
    1962  alert_now[0], row fffc
    1963  flag[0] set, quiet
    1964  command register loads as a restore: failed commit

A sequence that starts at G-1 or later is not seen by the wait, but it captures the
victim at G+9 or later, six edges after the gang operation has landed. The victim is then
the committed line, which is written back, or a way that the gang operation has already
made invalid, which the sequence skips. No sequence acts on the state before the gang
operation after the decision has read the flag, so R3-1 does not occur in release 1.0.
Its margin is the six edges between G+3 and the first victim capture, and the
sequencer's read-back of the scrubbed word gives most of it.

Mutants
-------

The top's surviving mutant, ``|busy_in`` stuck at 0 in ``quiet`` (``rtl/l1d_gang_ctl.sv``
line 85), applied to a copy of the RTL in ``build/stuck/named/mutant_rtl``, is not caught
by any case (``make stuck-mutant STUCK_BUILD=build/stuck/named STUCK_MUTANT_EDIT=...``
reports ``RESULT FAIL mutated design not caught``). It changes one point of each sweep.
At offset -7 the command register loads one edge after the accept, instead of waiting
for a sequence that started at G-2. That sequence captures its victim at G+8, after the
gang operation has landed, so the commit is done and its data is written back. Both
outcomes are allowed. The mutant only drops the first cycle of each bank's busy. A load's
sequence writes its first state flop five edges after it starts, at G+3 for a start at
G-2, and the version store applies a sequencer write before a gang operation of the same
edge. A store shows in its bank's busy from stage 1, before the store port's in-flight
term falls (a listing of ``victim_gang`` on the mutated copy has the bank's busy high at
edge 380 and the store in flight until 383). We take the mutant as equivalent, and it
stays a survivor of the sign-off mutants check.

A copy of the RTL without the whole busy wait (``quiet`` without ``busy_in`` and
``busy_before``, the default edit of ``make stuck-mutant``) is caught by 13 points of six
runs, so the harness is seen to fail on a bad design. The model's checks report the R3-1
outcome, a commit done and the owner reading its old data::

    FAIL stuck_commit: 17 of 19 points pass
    FAIL stuck_two: 21 of 25 points pass
    FAIL victim_gang: 8 of 9 points pass
    ERROR cycle 338: commit offset -16: half 0 of 000028a0000 read by ctx 0 is 2c3a33e8...,
      expected 9162923b...
    RESULT PASS mutated design caught by the stuck tag cases on the RTL

In the listing of offset -16 (``build/stuck/trace_mutant1``) the sequencer captured the
victim as S at edge 293, the command register loaded at 294 with the flag clear, and the
pair's restore (way 2 to I, way 0 to N) and the commit reached the flops together at 297,
so the speculative data was lost.

=================================  =====================  ===========================
Points failed                      Commit, restore,       Two commits, victim_gang
                                   clear, C word
=================================  =====================  ===========================
release 1.0                        none                   none
``|busy_in`` stuck at 0            none                   none
no busy wait                       2 of 19 in each        4 of 25, 1 of 9
=================================  =====================  ===========================

Runs
----

===================================  =====================================  ========
Command                              Result                                 Time
===================================  =====================================  ========
``make stuck-rtl``                   PASS, 6 runs with the force, the same  7.7 s
                                     6 without it and victim_gang, 231
                                     points
``make stuck-netlist`` with the      PASS, 7 runs, 120 points               27.1 s
release 1.0 netlists
``make stuck-mutant``                PASS (mutated copy caught)             3.8 s
``make stuck-netlist`` as checked    FAIL missing file, the top's routed    0 s
out, without netlists                netlist
``make stuck-netlist`` with          FAIL timed out, every run              1 s a run
``STUCK_NETLIST_TIMEOUT=1``
``pytest tests/test_stuck_tag.py``   12 passed, six of them on bad inputs   0.1 s
===================================  =====================================  ========

What was not run
----------------

* The cases are not part of the sign-off bench's runs, which do not hold a word. The bench
  file gains the runs, so the sign-off bench check and its mutants were not run again.
  Verilator reads the bench with the new runs without an error (``build/stuck/vl``). A
  Verilator build of it, made before victim_gang's report line took its last form, runs
  the six stuck runs and victim_gang without the harness to BENCH PASS, each in 0.3 to
  0.6 s.
* Only the ways that the replacement state chose were held: the S copy in way 2 (way 4 for
  context 1) and the C copy in way 0, in all eight banks. Words with two stuck bits, which
  give an uncorrectable error, were not run. The sequencer then invalidates the way at
  its first check and writes no alert.
* The netlists ran without timing (``-nospecify``), from the macro models of the bench.
