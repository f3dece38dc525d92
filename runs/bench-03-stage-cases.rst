Cases for the request stage and the second draw's survivors
===========================================================

The bench gains two kinds of cases. Four sweeps answer the survivors of the second
mutants draw (``--seed 2``) of the last record, and a new run, ``test=stage``, checks the
request register stage that the top now has in front of every bank. Every case is
written from the *Interface specification* and the *Design plan* and works at the ports.

Survivors of the second draw
----------------------------

Each case was first run against its mutant on the mutated netlists of the second draw
(the same draw as the last record, since the RTL has not changed), in the four-state
simulator from a random start, and then the whole draw was run again at both levels.

=====================================  ===========================================================  ==========
Survivor                               Case                                                         Run
=====================================  ===========================================================  ==========
bank 0: a speculative load's pipeline  dirty sweep: after the gang operations every line of the     several
write sets the dirty flop of one row   bank is loaded speculatively, the readers restore, and the
and way                                invalidate probes must find every line clean (S, not M)
bank 7: ``ecc_line`` bit 31 stuck at   a second uncorrectable error at the address with every bit   ecc
0                                      of the first inverted, so each bit of ERR_ADDR is read at 0
                                       and at 1
bank 10, top 25: one data bit that     correction sweep: bit p of the tag and MESI field is         ecc
the scrub does not correct             injected into a line of set p in every bank, 32 bits, and
                                       each line must hit after its scrub. Sets 30 and 31 are also
                                       probed, since a MESI bit left wrong still hits.
bank 15, top 29: a C line in one row   C line sweep: each context in turn makes two pairs in four    version
and way turned to I                    sets of every bank, which leaves a C line in every row and
                                       way. The context whose s-ways they are commits, and must
                                       still see every C line with conflict, and after the owner's
                                       restore it must see them as N without conflict. Bank 7
                                       holds pairs of context 0 in all its sets.
=====================================  ===========================================================  ==========

The last record read bank 15 as the restore of a C line. It is the commit's term on an
s-way, where ``s[1] & s[0]`` becomes ``s[1]``: another context's C line that sits in an
s-way of the committing context turns to I. With the default allocation every c-way is
another context's s-way, so the sweep commits that context rather than restoring a
bystander.

Single checks against the mutants (``build/bench4/h_bank``, ``h_top``)::

    bank m0  version: sweep: invalidate probe of 0928f25a180 answered hit 1 state 3, expected state 1
    bank m7  ecc: ERR_ADDR_HI: register 018 reads 00000eff, expected 00000fff
    bank m10 ecc: correction sweep: load of 0ad01008400 after the scrub of bit 2: status 1, expected 0
    bank m15 version: C line sweep: load of 00001915520 by ctx 1 before the restore of ctx 2 answered 1 conflict 0
    top m25  ecc: correction sweep: load of 0ad0b05ad00 after the scrub of bit 22: status 1, expected 0
    top m29  version: C line sweep: load of 000019045e0 by ctx 3 before the restore of ctx 0 answered 1 conflict 0

Request stage
-------------

``test=stage`` holds the cases below. Each core answer that meets no bank conflict must
come in its slot, valid from edge 6 after its accept, whether the bank or the stage gave
it.

==================================  ==================================================================
Case                                Checks
==================================  ==================================================================
store ahead of a commit             Context 2's store to a line that context 1 read, then context 1's
                                    commit 0 to 4 cycles behind it on the store port: alone, one cycle
                                    behind a version creation in the same bank, and four or five
                                    cycles behind it. A store done at once must fail the commit and
                                    alert context 1. A store retried at once has changed nothing and
                                    is sent again behind the commit, which must then be done.
gang with loads in the stage        Context 1 loads context 0's pair line and a Normal line of its set
                                    on both ports in every cycle while context 0 commits, then
                                    restores. Each answer is the whole view before or after, a port
                                    never goes back, and a load accepted after the gang's answer sees
                                    the view after.
version creation, next request      A load to another line of the bank 0 to 6 cycles behind a
in the stage                        speculative store that starts a version creation (the pipeline
                                    model's READY_AT_STAGE). As the model's case asks, the loads 2, 3
                                    and 4 cycles behind must be answered retry in their slot. The
                                    others are answered once, never before their slot.
fill and probe meeting retry        A fill and an invalidate probe of a dirty line in the bank of a
                                    starting version creation, 0 to 7 cycles behind it. The fill must
                                    install its line once with the L2's data, the probe must answer
                                    hit, M and the data, and leave the line invalid.
probes behind a retried fill        As above, with two invalidate probes of the fill's own line right
                                    after beat 1 (review R3-3). The first answers hit, the second
                                    without hit, and the line is gone.
probe beside beat 1                 A share probe of another line of the bank accepted with a fill's
                                    beat 1, with 0 to 3 idle cycles between the beats (review R3-7).
way-allocation write                The ways of contexts 0 and 1 are swapped while both load ports read
                                    in every cycle, context 2's pair line included, and the store port
                                    writes. Every load in its slot, every store done, the pair's views
                                    unchanged.
core reset with the stages full     Three ports at full rate and a fill waiting as rst_n falls. Every
                                    port's waiting request must be accepted two edges after rst_n
                                    rises, and the first store must be answered within 50 cycles of
                                    the release plus its slot.
allocation after a core reset       The allocation is rotated, the core is reset, and a fill and a
                                    speculative store wait at the ports as the reset ends (review
                                    R3-5). Every context's view of the new pair must follow the
                                    written allocation.
==================================  ==================================================================

A diagnostic run on the stage RTL, with a monitor of the stages' drop outputs that is not
part of the bench (``build/bench4/diag_drops.sv``, log ``build/bench4/diag_stage.log``),
shows that the cases reach the drops they aim at: the store of the third round at all five
distances, the load 4 and 5 cycles behind a version creation, the probe 3 and 4 cycles
behind one, and both beats of a fill in the probes-behind-fill case at distances 4 and 5.

The existing runs follow the new pipeline. A latency-checked load hit must be valid no
later than edge 6 (the bench had asked for it to be taken by edge 6). The way select is
two edges before the response and three edges after the accept, so the figure is the
hit edge less 5. The gang figure takes the first load without conflict to have read its
row at edge 3. ``scripts/check_latency.py`` keeps its limits (6, 4, 1) and has a test
with the figures of the new pipeline.

Not written: review R3-1 (a scrub that a load starts while a gang operation lands). The
failing word would have to be in the tag of an S line with data newer than its C line,
and every port-level way of writing such a word (a fill, a probe, a version creation, a
scrub) either ends the pair or is met and scrubbed by the store that makes the data new.
The documents leave R3-1 open. R3-6 (exactly two requests dropped) is not seen at the
ports, since the pipeline's own retries at a sequence start cannot be told from drops.

Results
-------

In the four-state simulator the runs went on a copy of the RTL before the stage
(``build/bench4/head``) and on the stage RTL as its author handed it over at 03:41
(``build/bench4/stage2``, and ``stage2q7`` with the response queue at 7 as committed).
Logs are in ``build/bench4/h_rtl``, ``h_stage2``, ``h_stage2q7`` and ``h_stage3`` (the
committed stage RTL).

=================  ==============  ==================  ==================
Run                RTL before      Stage RTL, queue 6  Stage RTL, queue 7
=================  ==============  ==================  ==================
the ten old runs   pass            l2 fails            pass
``test=stage``     fails           pass                pass
load hit figure    5               6                   6
way select figure  0               1                   1
gang figure        3               3                   3
=================  ==============  ==================  ==================

Before the stage, ``test=stage`` fails as it should. Every slot check sees edge 5, the
loads 4 cycles behind a version creation wait at the port instead of being retried, and
the allocation after a core reset shows the fault of review R3-5: the pair is made under
the reset values of SWAR and CWAR, and context 0 then reads context 1's speculative data::

    ERROR cycle 3122: stage, load 4 cycles behind a version creation, first answer: status 0, expected 2
    ERROR cycle 6442: ld0 load 1274 of 00001c98780 ctx 0 spec 0 nsro 0 (accepted 6436): data 3998...
    ERROR cycle 6443: stage, pair made right after a core reset: load of 00001c98780 by ctx 0 nsro 0 has conflict 0

On the RTL before the stage the way select figure reads 0, because its hit comes one edge
earlier than the pipeline that the figure is derived from.

With the response queue at depth 6, ``test=l2`` returned stale data to three loads under
random backpressure (``ERROR cycle 3186: ld0 load 1317 of 000006406c0``). The stage adds
one request in flight per port, and the committed depth of 7 passes.

A copy of the stage RTL whose gang command register does not wait for stores in flight
fails the store-ahead case, ``commit 1 cycles behind a store that was done at once ...
status 0, expected 4``, so that check can fail. A copy that answers the gang two cycles
early still passes, which is right, since a load accepted after that answer still reads
its row after the state flops changed.

The sign-off bench checks of both levels ran on a copy of the commit with the stage
(``build/bench4/snapC``, the committed design files run ``test=stage`` already) and on a
copy of the commit before it (``build/bench4/snapB``, ten runs)::

    bC-dingo_l1d  PASS  bench  15 of 15 items passed, 281 s
      figures: bench_throughput_gbps=86.41 bench_cycles=2427 bench_load_hit_latency_cycles=6 bench_way_select_cycles=1 bench_gang_latency_cycles=3
    bC-l1d_bank   PASS  bench  14 of 14 items passed, 265 s
    bB-dingo_l1d  PASS  bench  14 of 14 items passed, 366 s
      figures: bench_throughput_gbps=86.41 bench_cycles=2220 bench_load_hit_latency_cycles=5 bench_way_select_cycles=0 bench_gang_latency_cycles=3

==================  ===============  ===============  ===============
Run                 Last record      This bench,      This bench,
                                     RTL before       stage RTL
==================  ===============  ===============  ===============
workload            2,836            2,836            3,079
basic               8,191            8,191            9,055
stage                                                 7,984
version             41,530           50,036           54,832
l2                  47,307           48,166           54,198
ecc                 39,789           50,384           54,299
reset_core          42,034           42,932           49,204
reset_apb           2,728            2,728            2,900
apb                 6,538            6,538            6,896
random, seed 1      6,976            6,976            7,138
random, seed 2      7,192            7,192            7,057
total               205,121          225,979          256,642
wall time           25.9 s           26.8 s           33.4 s, 36.8 s
==================  ===============  ===============  ===============

The two wall times on the stage RTL are the top's and the bank's checks, on a loaded
machine, against the 40 s that the runs may take together. The C line sweep costs about
8,500 cycles and the correction sweep about 10,600, most of it in the 33 writes of
ECC_INJECT and their waits for CFG_BUSY. The stage RTL adds about 10% to every long run,
since each request and each gang operation takes one cycle longer.

Mutants, second draw
--------------------

Both levels were drawn with ``--seed 2`` twice: on a copy of the commit before the stage
with the bench of the survivor cases (``build/bench4/snapA``, ``-j 2``), and on a copy of
the commit with the stage with the final bench (``build/bench4/snapC``, ``-j 3``). The
bank's draw is the same mutant for mutant in both, since its RTL did not change. The
top's draw on the stage RTL holds the same survivors under other numbers, and one more
control survivor of a kind the last record already took as equivalent.

=========================  ===========  ===========  ===========  ====  =======
Level, group               Last record  Before the   Stage RTL,   Bar   Verdict
                                        stage        final bench
=========================  ===========  ===========  ===========  ====  =======
top, all                   25 of 30     28 of 30     28 of 30     26    PASS
top, control               15 of 20     17 of 20     16 of 20     14    PASS
bank, all                  21 of 30     26 of 30     26 of 30     26    PASS
bank, control              18 of 20     18 of 20     18 of 20     14    PASS
=========================  ===========  ===========  ===========  ====  =======

"Last record" is that record's sign-off run (its estimate for the final bench was 26 and
17 at the top, 22 and 18 at the bank). From the reports (``build/bench4/mA-*`` and
``build/bench4/mC-*``)::

    mA-l1d_bank   PASS  mutants      2 of 2 items passed, 1037 s
      all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
      control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    mA-dingo_l1d  PASS  mutants      2 of 2 items passed, 2224 s
      all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
      control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    mC-l1d_bank   PASS  mutants      2 of 2 items passed, 754 s
      all and control as mA-l1d_bank, with the same survivors
    mC-dingo_l1d  PASS  mutants      2 of 2 items passed, 1857 s
      all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
      control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

Remaining survivors
-------------------

Bank:

* Replacement tree reset (three mutants: every set reset to ones, one set's reset write
  moved to another set, and one set reset with bit 0 set). Each mutated bank behaves as
  the design would with another reset value of the tree, which the specification leaves
  free. Every touch writes the three nodes on its way's path, so once all eight ways of a
  set have been filled the tree no longer depends on its reset value, and before that the
  tree only chooses among invalid ways or among a context's two ways, both free.
* The C and S presence term of one way stuck at 0 (``present_cs3``): equivalent by the
  version protocol. A line present as C in one way is present as S in another, both with
  the tag hit, so the OR over the ways keeps its value.
* Control: the data macro enable of way 3 stuck at 1 (its extra reads use the pipeline's
  address and are used only under the registered select, and writes keep their own
  enable), and the ready register without its fill and sequence start terms. The second
  lets a request into the bank in the cycles after a fill's beat 0 and as a sequence
  starts, where it meets the starting sequence and is answered retry, as the
  specification allows. Not proved.

Top:

* Replacement tree of bank 1 reset to ones: as for the bank.
* The configuration term of ``gang_apply`` in bank 1's control stuck at 0, so a
  speculative load of the gang's own context that is in the pipeline as the gang lands
  keeps its read bit. Its lookup already used the state after the gang, so the load is
  then entirely after the gang operation, which the specification allows. The kept read
  bit shows at the ports only as an alert to that context from a later store of another
  context, and for a load after the gang that alert is right.
* Control: the probe's pair register loaded outside the lookup step (it reloads from the
  registers the lookup used, and the row register keeps the probed set while the
  sequence runs), ``read_need`` without its flush term (an extra data macro read for a
  request that is answered retry, whose data is never used), and the sequencer's write
  enable of bank 5 stuck at 1 (every step that sets a write mask also sets the write, so
  the stuck enable only repeats empty masks). We take all three as equivalent, as the
  last record did.
* Control, stage RTL only: the probe's signature register of bank 5 loaded outside the
  lookup step. It is the same case match as the pair register above, and the last
  record took the default draw's copy of it in bank 1 as equivalent for the same reason.

What was not run
----------------

* Coverage was not judged with the new bench, at either level, and the default draw of
  mutants was not run again.
* R3-1 and R3-6 have no case (above). R3-1 stays open in the documents.
* The eleven runs took 33.4 s and 36.8 s together in the two bench checks on a loaded
  machine, near the 40 s allowed. The correction and C line sweeps are the first place
  to save cycles if a later change pushes the runs over.
