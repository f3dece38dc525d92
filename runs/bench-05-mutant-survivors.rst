Bench cases for the surviving mutants of release 1.0
====================================================

The release runs left six mutants of the default draw alive at the bank level and six at
the top (record release-01). The bank's mutants sit in bank 0 and are judged by the
top's bench, so every one of them must show at the top's ports. We read the RTL around
each survivor, found the instance and bit in the mutated netlist that the recorded
release run left beside its mutants listing, and then either wrote a case that fails
with the mutant or worked out why nothing changes at the ports. The top's gang-control
survivor (the busy term of the quiet condition) is handled apart and is not part of
this record.

How the mutants were checked
----------------------------

Each mutant was applied by hand to a copy of ``rtl/`` (``build/mut/rtl``), behind a
plusarg that names the mutant and the instance, so that one build serves all of them.
The bench was built from that copy with Verilator and the sign-off's options, without
the RTL's assertions (the sign-off mutates the RTL without them), and each run started
from all ones (``+verilator+rand+reset+1``) as the sign-off's mutant runs do. With no
mutant selected every run of the copy passes.

The listing of the release run does not always give the bit. The mutated netlist showed
that survivor 21 sits in bank 1's iteration of the drop decode and inverts the constant
of the L2 arm (the listing names the line of the ld1 arm next to it), that survivor 105
is the dirty flop of set 18, way 1 of bank 5, and that survivor 96 is the compare of
place 0 of the eviction queue. The copies were mutated at exactly these places.

Survivors
---------

=====  ====================================  ======================================  =======================================
No.    Mutant                                What changes at the ports               Case (run) or reason
=====  ====================================  ======================================  =======================================
b1     ``l1d_way_select``: MESI != I of the  nothing, see below                      no valid way ever holds a word with
       tag hit stuck at 1                                                            MESI I and no error
b15    data macro enable of way 1 stuck at   nothing, see below                      extra reads whose data is never used
       1 outside sequences
b103   store term of the data macro enable   nothing, see below                      as b15
       of way 2 stuck at 1
b95    configuration decode of SWAR and      bank 0 takes a new allocation a few     no lookup, gang operation or sequence
       CWAR inverted                         cycles before the other banks           depends on an entry that may change
b98    eviction arm of the answer state      the bank's ``l2_state`` pin while it    the top reads ``l2_state`` only on the
       never taken                           sends an eviction                       probe-answer channel
b102   replacement tree reset lost           which invalid way or which victim is    the specification leaves the
                                             taken after a reset                     replacement state after reset free
t3     bank 4's arbiter: bit 1 of the fill   a line granted S lands in bank 4 as M   ``shared_fill_banks`` (basic): a plain
       state stuck at 1                      (E with its dirty flop set)             store to an S line must miss, a share
                                                                                     probe must find S
t21    bank 1's drop decode: the L2 arm's    a fill or probe that bank 1's stage     ``stage_l2_drop_banks`` (stage): the
       constant inverted                     drops is never answered, so the L2      fill and probe behind a version
                                             side waits for ever                     creation in every bank, 3 to 5 cycles
                                                                                     behind it
t93    bank 1's probe signature register     nothing, see below                      the register reloads the lookup's
       loaded outside the lookup                                                     value from unchanged registers
t96    eviction queue compare of place 0     a probe of the line in place 0 passes,  ``queue_places`` (l2): one victim
       inverted                              probes of other lines wait for the      held in each place in turn, the queued
                                             eviction                                line probed last
t105   dirty enable of set 18, way 1 of      a C line that a victim's pair end       ``dirty_pair_victim`` (version): an S
       bank 5 stuck at 1                     returns to N loses its dirty flop       victim of context 1's version creation
                                                                                     ends one of context 0's dirty pairs
=====  ====================================  ======================================  =======================================

Each new case failed with its mutant and passed without it, on the copy::

    t3    basic    ERROR cycle 9242: S fill: plain store to the S line of bank 4: status 0, expected 1
    t21   stage    ERROR cycle 25482: probe 12 never answered
    t96   l2       ERROR cycle 54663: queue places: probe of 00001c22ac0 not answered with hit while
                   another line's eviction was held
    t105  version  ERROR cycle 55099: dirty pair: probe of line 1 answered hit 1 state 2

The first form of ``queue_places`` probed the lines in address order and did not catch
t96: the first probe, of a line that was not queued, waited behind the held eviction and
every later probe waited behind it. The case now reads the held victim's address at the
eviction port, probes it last and needs the seven other probes answered while the
eviction is held. It catches the fault in place 0 in its first round and in place 1 in
its second. The earlier ``queued_probes`` case probes in address order and has the
same blind spot.

``dirty_pair_victim`` relies on the fills of an empty set after a core reset. Its
checks hold for any placement, but whether its victim's partner sits in way 1 follows
from the placement that the replacement tree gives from reset, so a change of the tree
can leave t105 alive again.

Why the others change nothing
-----------------------------

b1. The MESI field is written by fills (S or E, M is stored as E), by a share probe
(S), by the scrub (the corrected field) and by version creation (the field of the hit,
which is never I). A fill state of 0 is illegal. An injected flip turns S or E into I
only with one bit, which the code sees, and every lookup takes the ECC rows first over
all valid ways of its set. A probe would see the mutant only in a set holding a
correctable and an uncorrectable word in two valid ways at once, and no such set can
arise, because every tag write follows a lookup of its own set that sends an error to
the ECC sequence first, and the scrub reads the set back.

b15 and b103. Outside sequences the mutated enable only adds reads at the pipeline's
address, and writes keep their own enable and address. A macro's output is used only
under the registered select, for a load's answer or a partial store's merge, in the
cycle after a read that the design also makes. A load flushed at stage 2 has not read,
but it reaches stage 3 while the sequencer runs and the read select comes from the
sequencer, which drives the enables itself.

b95. Bank 0 loads the ``clk`` copy of SWAR and CWAR in every cycle and holds it at the
configuration command, so the new allocation arrives there a few cycles early. A context
changes its ways only while it holds no S or C line (*Interface specification*, section
Registers), so the entry of a way with an S line keeps its SWAR field and one with a C
line its CWAR field. A lookup of an N line matches in every row, a C line's match and
conflict depend only on the CWAR field of its way, and an S line's only on the SWAR
field of its way. Gang operations, victims and version creation read only the ways of
contexts that hold or make pairs. After a core reset, stores, fills and probes wait for
the configuration command and loads miss in the empty cache.

b98. The top takes a bank's ``l2_state`` only while that bank holds the probe-answer
channel, and a bank asks for it only from the probe lookup, which always loads the
answer state. The eviction port carries no state.

b102. The mutated tree keeps its power-up value, or the value it had before a core
reset. This is the design with another reset value of the tree, and the specification
does not list the replacement state among what ``rst_n`` clears (*Interface
specification*, section Resets). The choice among invalid ways, among a context's two
ways and the pseudo-LRU victim then differ only as another start value would make them
differ, which no check written from the specification can tell apart.

t93. The probe's signature register is loaded in every step but the lookup, from the
tag compare, the row's states and read bits. Between the lookup and the update no tag
macro is read, the pipeline is drained and flushed, and the gang command waits until no
bank is busy, which covers the whole sequence. The registers are therefore the ones the
lookup used, and the update sees the value the lookup would have stored. A trial case of
record bench-02 with loads right behind each probe did not catch it either.

Results
-------

The bench was run at the top with ``signoff run signoff/dingo_l1d.toml --only
lock,design,bench,coverage --out build/signoff/bench-top`` on commit 087bce1. Lock is
not applicable in this checkout (no locked copy beside it). Design, bench and coverage
pass. Coverage is 99.73% of lines (1,495 of 1,499) and 99.44% of branches (533 of 536),
as in the release run. The same check of the bank (``signoff run signoff/l1d_bank.toml
--only lock,design,bench,coverage --out build/signoff/bench-bank``, same commit) passes
design, bench and coverage, with 99.52% of lines (821 of 825) and 98.85% of branches
(257 of 260), also as in the release run. Its eleven runs took 17.3 s of wall time.

Time per run, from the bench check of the release run and of this one. The machine was
loaded differently, so the wall times are given as read and the simulated time is the
figure to compare.

==================  ================  ================  ================  ================
Run                 Release, sim      This bench, sim   Release, wall     This bench, wall
==================  ================  ================  ================  ================
workload            3 us              3 us              0.43 s            0.32 s
basic               10 us             11 us             1.19 s            1.03 s
stage               9 us              14 us             0.99 s            0.95 s
version             61 us             61 us             6.36 s            3.96 s
l2                  60 us             61 us             6.18 s            4.29 s
ecc                 60 us             60 us             6.28 s            3.48 s
reset_core          55 us             55 us             6.08 s            3.46 s
reset_apb           3 us              3 us              0.41 s            0.38 s
apb                 8 us              8 us              0.81 s            0.88 s
random, seed 1      8 us              8 us              0.96 s            0.93 s
random, seed 2      8 us              8 us              0.86 s            0.77 s
total               285 us            292 us            30.5 s            20.4 s
==================  ================  ================  ================  ================

The stage run gains the most (about 4,500 cycles for 24 fill-and-probe rounds). The
runs together grow by about 2.5% of simulated time.

Mutants, default draw:

=====================  ===============  ===============  ====
Level, group           Release run      This bench       Bar
=====================  ===============  ===============  ====
bank, all              28 of 30         28 of 30         26
bank, control          16 of 20         16 of 20         14
top, all               27 of 30         29 of 30         26
top, control           17 of 20         19 of 20         14
=====================  ===============  ===============  ====

The top's figures come from ``signoff run signoff/dingo_l1d.toml --only mutants -j 5
--out build/signoff/mut-top`` on commit 087bce1, which drew the same 50 mutants under the
same numbers as the release run::

    PASS  mutants      2 of 2 items passed, 838 s
      all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
      control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Mutants 3 and 21 were caught by ``test=basic`` and ``test=stage``, 96 by ``test=l2``
and 105 by ``test=version``, each in its new case. The survivors left are the
gang-control term (15, all) and t93 (control), so there is no new survivor. Number 94,
the stage-2 byte-enable register of bank 2's data array loaded in every cycle, is set
aside by rule as in the release run.

The bank's figures come from ``signoff run signoff/l1d_bank.toml --only mutants -j 5
--out build/signoff/mut-bank`` on the same commit, with the same draw as the release
run::

    PASS  mutants      2 of 2 items passed, 317 s
      all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
      control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Its survivors are exactly b1, b15, b95, b98, b102 and b103, so the bank has no new
survivor either.

What is not shown
-----------------

* The bank survivors b1, b15, b103, b95, b98 and b102 and the top survivor t93 were run
  against the new bench on the copy, all eleven runs each, and every run passed, as
  their reasons predict (b102 on the copy loses the reset of all 32 sets of bank 0).
  Those reasons are arguments, not proofs, and no proof was attempted.
* The gang-control survivor of the top is left to its own record.
