Protocol models
===============

We check the version protocol and the bank pipeline with two small Murphi models, and
we check the cache at its ports against a Python reference model. The Murphi models
were written before the RTL, at the smallest size at which requests collide. Each
counterexample they gave led to a decision in the *Interface specification* and to a
testbench case.

Version protocol model
----------------------

``model/version.m`` holds one set of one bank, the top's conflict flags, read
signatures, eviction queue and gang command path, and an L2 with a directory entry per
line. Every step of the core, the bank or the L2 is one rule. Loads, stores, fills and
probe answers are taken whole, because the bank drops its ready while a sequence runs.
The gang operation is split into the top's decision and its effect in the bank, so
that requests can fall between them.

=========================  =============================================================
Size                       Value
=========================  =============================================================
contexts                   2: one issues speculative loads, commits and restores, the
                           other issues stores and every gang operation
ways                       4, each context with one c-way and one s-way, so that both
                           have foreign ways (context 0: c-way 0, s-way 1; context 1:
                           c-way 1, s-way 2)
lines                      2, in the same set
data values                2 (a scalarset, as are the lines)
eviction queue             1 line, enough for two lines in the set
L2 probe queue             1 probe
=========================  =============================================================

Next to the real state the model keeps the state the protocol promises: the committed
value of each line, each context's latest speculative write, and the lines a context
has read speculatively since its last gang operation. It checks:

* at most one way matches any lookup of any context, with and without ``nsro``;
* S and C are coeval: every S line has one C line of the same line, owned by the same
  context, in the same MESI state, and pairs are only in E;
* a load returns the context's latest speculative write, or the committed value, and
  a commit makes the S data the committed value, a restore the C data;
* N and C lines and evictions carry the committed data, and if no dirty copy exists
  the L2 holds the committed data, so a dirty line is never lost;
* a store of another context on a line that a context has read, or a write by
  another core after an invalidate probe, alerts that context;
* a commit succeeds only when no alert cause has reached its context since its last
  gang operation;
* from every state the gang operation completes and the eviction and probe queues
  drain (liveness, which also rules out deadlock).

The model leaves out ECC, scrubbing, way-allocation changes, the two beats of a line,
more than one bank, and resets. Fills from the L2 are installed in the step that sends
them. The choice among N victims is free, which covers every tree-PLRU choice. With
Table I(a) (two c-ways and two s-ways per context) the same model has 1,786,270 states
and ran 558 s without error, past the five-minute limit, so ``make model`` runs the
smaller allocation.

Bank pipeline model
-------------------

``model/pipeline.m`` is the bank pipeline of one set, one rule per rising edge, with
the top's request stage at edge 1, the bank's stage registers of edges 2 to 4, the write
at edge 5, the gang command register, its copy in the request stage, the bank's gang
register and the sequencer. The arbitration issues into the stage on the stage's
registered copy of ``req_ready``, and the stage sends on the live ready or drops the
request, which is then answered retry. Each edge also takes the request offered by the
top and a gang operation arriving at the head of the store port, one gang operation at
a time as the top's running count allows. A second copy
of the set state takes the same requests one at a time, in the order in which their
way selects are registered, and the gang operation at the edge at which it reaches the
flops.

The model has two contexts and two ways (Table I(a) cut to two ways), one line, loads,
full and partial stores, L2 requests, version creation and the three gang operations.
It checks that every answer and every set state equals the serial one, so every
request is entirely before or after a gang operation and no read bit is lost in the
bypass. It also checks that no data macro is read and written at one edge, and that no
request reaches the bank's pins while its ready is low. Answers leave at the fifth edge
in order by construction, and the model does not check that separately. It leaves out
ECC, the tags (one line per set), the data values, more than one set, the fill's two
beats, resets, the top's retry slot and the eviction compare, so the bypass set compare
is not checked.

The pipeline follows these rules, each of which the model showed to be needed:

* A request is ordered at edge 4, when its way select is registered.
* The set row captured at edge 3 takes the write landing at the same edge, and the
  lookup between edges 3 and 4 takes the write pending in stage 4.
* At the edge at which the gang operation reaches the flops, the row captured at that
  edge has the gang function applied, and the pending write of the request whose way
  select is registered at that edge passes through it (a read bit of the gang's
  context is dropped).
* A request whose data macro read at edge 4 meets a write at edge 5 on the same macro
  is answered with retry and does not enable the macro.
* Retry is decided by edge 4, since a sequence started by the request ahead is known
  from its registered way select.

Results
-------

Run with ``make model`` (generated C compiled with ``-O2 -mcx16``), on 4 threads
before the request stage and on 2 threads after it. Times were taken on a loaded
machine.

==================================  ==========  ===============  ========
Model                               States      Rules fired      Time
==================================  ==========  ===============  ========
``version.m``                       299,260     4,742,120        63 s
``version.m``, Table I(a)           1,786,270   29,048,438       558 s
``pipeline.m``                      218,345     2,064,726        14 s
``pipeline.m``, request stage       1,697,201   17,405,964       265 s
==================================  ==========  ===============  ========

No error was found in the four runs. ``make model-counterexamples`` sets each decision
below to false in a copy, and every copy gives its trace again, for all ten.

Counterexamples and decisions
-----------------------------

The decisions are constants in the models. The counterexamples are short, and the
testbench repeats each one.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Decision
     - Counterexample
     - Fix and testbench case
   * - ``GANG_DRAIN``
     - Context 1 reads A speculatively and sends a commit. Context 0's store to A,
       issued just before the commit, reaches the bank after the top has read the
       conflict flag, so the commit succeeds over the conflict.
     - The top loads the gang command register only when every store issued before
       the gang operation has been answered and no alert is on its way. Case: a
       speculative load, another context's store, and the commit 0 to 4 cycles later
       is always answered as failed.
   * - ``CLEAR_KEEPS``
     - A pair made from an M line has a dirty C line, the only copy of the committed
       data. A clear drops it, and the L2 keeps stale data.
     - A clear turns a dirty C line into N, as a restore does. Case: clear of a pair
       made from an M line, then a probe returns the old data as modified.
   * - ``STICKY_PROBES``
     - A speculatively read line leaves, the L2 drops the cache from its sharers, and
       another core writes the line without a probe, so the signature never sees it.
     - The L2 keeps the cache as a sharer after a line leaves and probes before any
       other agent writes it. Case: speculative load, eviction, invalidate probe, and
       the reader is alerted.
   * - ``HOLD_SPEC_LOADS``
     - A speculative load sent after its context's commit is ordered before the gang,
       which then clears its read bit and its conflict.
     - The load-store unit holds a context's speculative loads while its gang
       operation is unanswered. The testbench driver asserts this rule.
   * - ``CREATION_ALERTS``
     - Context 1 reads A, context 0's speculative store copies A into a pair, and
       context 0 clears before resending. Both copies and context 1's read bit are
       gone, and a later probe alerts nobody.
     - Version creation alerts the other readers of the line. Case: the alert
       follows the retry of the speculative store.
   * - ``LOOKUP_BYPASS``
     - A speculative load and another context's store to one line, back to back. The
       store's row misses the read bit and no alert is raised.
     - Lookup bypass from stage 3. Case: the gap of 0 to 4 cycles between the load
       and the store (DR-04).
   * - ``CAPTURE_BYPASS``
     - The same with one idle cycle between the load and the store.
     - Capture bypass at edge 2, covered by the same case.
   * - ``GANG_ON_PIPELINE``
     - A speculative load enters as the commit reaches the bank. Its read bit is set
       after the gang has cleared the others, so it is neither before nor after.
     - The gang function on the row and the pending write. Case: loads flowing while
       gang operations execute (DR-06).
   * - ``COLLISION_RETRY``
     - A load one cycle behind a store to the same way reads the data macro at the
       edge at which the store writes it.
     - Retry on the collision. Case: store then load of one line on the next cycle,
       and partial store then partial store (DR-07).
   * - ``READY_AT_STAGE``
     - A speculative store of the writer to its N line starts a version creation. A
       load issued into the stage three cycles after the store reaches the pins in the
       cycle in which ``req_ready`` is low.
     - The stage sends only while ``req_ready`` is high and answers retry otherwise.
       Case: speculative store to an E line, then a load to the same bank 2, 3 and 4
       cycles later. The load is answered retry and no request reaches the bank's pins
       while its ready is low.

Besides these, we decided two points that the specification did not settle. A
speculative load answered with ``ldN_rsp_conflict`` sets its context's conflict flag,
so that its commit fails. The flag is set by every alert cause whatever
``CTRL.ALERT_EN``, which gates only the ``spec_`` port.

Reference model
---------------

``model/l1d_ref.py`` is the cache at its ports, one transaction at a time, with the
standard library only. It holds all eight banks, the lookup table with SWAR and CWAR,
the version states, read bits, dirty flops and tree-PLRU, the victims, alerts and read
signatures with the hash of the *Interface specification*, ECC outcome classes under
``ECC_INJECT``, the registers and both resets. For a given order of requests at each
bank its answers are fixed. Retry caused by timing (a running sequence or a macro
collision) is not modelled, so the testbench accepts a retry there and compares the
request that follows it.

Where the specification leaves a choice, the model takes the following:

* Among a context's two ways, and among N ways for a fill, the victim is the tree-PLRU
  choice restricted to the candidates. An invalid way is taken lowest first. The tree is
  updated on a load hit, a done store, a fill and each version copy.
* ECC is checked on the ways whose version state is not I. Only the outcome class is
  compared, because the specification does not fix the check matrix. An uncorrectable
  error reports the tag as read. A failing S or C way ends its pair as a victim does.
* A C victim leaves as an N victim would, after its pair is restored.
* Configuration writes take effect at once, and ``STATUS.CFG_BUSY`` reads 0.

``python3 -m pytest -q tests/test_ref_model.py`` runs 29 hand-worked cases in under a
second: Table I(b) allocation, the lookup table, the Table III transitions, a foreign
way copied to both kinds (DR-05), the failed commit after a resource conflict (DR-08),
alerts and signatures, victims and the eviction queue, probes, ECC classes, the
registers and each reset alone.
