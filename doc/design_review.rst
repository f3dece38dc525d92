Design review
=============

The design plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and recomputed its
budgets, and each fault below comes with the case that shows it. The plan was then
fixed. DR-01 to DR-14 are from that review. R2-1 to R2-6 are from a second review of the
architecture as changed afterwards, and most of their fixes are rules of the *Interface
specification*. R3-1 to R3-7 are from a third review, of the request register stage in
front of each bank, made from the requirements and both documents alone.

Severity is high for wrong data, a lost transfer, a hang or a failed budget, medium for
a fault that costs area, margin or a check, and low for an error in the plan's text.
Bench runs are named by their ``test=`` plusarg. Flow runs are named by level and stage.
The result column gives the state of the latest runs named in it.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 15 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-01
     - A ld0 load held behind a fill in its bank restarts late, while a younger ld0 load
       to another bank returns on time. Data then reaches the port out of order, and two
       banks can drive one response mux.
     - high
     - The bank pipeline has a fixed length. Every request leaves four edges after it
       enters, with data, an answer or retry, and each port issues in order.
     - test=basic, test=random
     - passes in the sign-off bench check at both levels
   * - DR-02
     - Two banks evicting in one cycle OR their beats on the eviction bus, and beats or
       store responses are lost while ``evict_ready`` or ``st_rsp_ready`` is low.
     - high
     - Eviction and probe-answer queues of whole lines, a request and grant per bank
       before it reads out a line, and a store response queue under credit.
     - test=l2, test=random
     - passes in the sign-off bench check at both levels
   * - DR-03
     - A store that makes an E line M finds the tag macro busy with the next request, so
       the line can later leave as clean and the store is lost.
     - high
     - A dirty flop per line beside the version state (E with dirty reads as M). Stores
       do not write the tag macro.
     - test=l2
     - passes in the sign-off bench check at both levels
   * - DR-04
     - A speculative load of context 0 followed one cycle later by a store of context 1 to
       the same line raises no conflict, because the store's read bits are registered
       before the load sets its bit.
     - medium-high
     - Version state, read bits and dirty bits are bypassed from the two requests ahead
       in the same set.
     - test=version (gap of 0 to 4 cycles), bank pipeline model
     - passes in the sign-off bench check at both levels; the pipeline model passes under make model
   * - DR-05
     - A Normal line in a way outside the context's c-ways and s-ways, copied once, leaves
       a C or S line that the context's gang operations do not reach.
     - medium
     - Such a line is copied to one of the context's c-ways and one of its s-ways and then
       invalidated. The sequencer handles two copies and two victims.
     - test=version
     - passes in the sign-off bench check at both levels
   * - DR-06
     - A gang operation that waits for empty pipelines starves under a steady load stream,
       and a two-cycle bubble after its command register makes a load accepted with it
       return at edge 7.
     - high
     - A pending gang operation stops fills and probes and waits only for running
       sequences. Loads keep flowing, and requests in the bank pipelines get the gang's
       next-state function.
     - test=version (commits under the full load stream), bank pipeline model
     - passes in the sign-off bench check at both levels; the pipeline model passes under make model
   * - DR-07
     - A flipped MESI bit lets a store write a Shared line before the syndrome is known, a
       stuck tag bit makes scrub and retry repeat without end, and a probe cannot report
       an uncorrectable error.
     - high
     - Stores write at edge 4 under the registered syndromes of all eight ways, and a
       request meeting that write on the same data macro is retried. A word that fails
       twice invalidates its line. The probe answer carries an error bit.
     - test=ecc
     - passes in the sign-off bench check at both levels
   * - DR-08
     - A fill evicts context 0's S line (a resource conflict), and context 0's commit,
       waiting only for the sequence, commits before the alert reaches the core.
     - high
     - A sticky conflict flag per context at the top is set by every alert, those in
       flight included. A commit with the flag set runs as a restore and is answered as
       a failed commit.
     - test=version, protocol model
     - passes in the sign-off bench check at both levels; the protocol model passes under make model
   * - DR-09
     - A new CWAR applied at an arbitrary edge leaves a C line outside its context's
       c-ways, where a commit misses it, and an APB reset alone loads reset values into the
       core copies.
     - medium
     - SWAR and CWAR change only for contexts with no S or C line and are applied in all
       banks at one edge through the gang path. Either reset clears the handshake, and
       the end of a core reset reloads the core copies.
     - test=apb, test=reset_core, test=reset_apb
     - passes in the sign-off bench check at both levels
   * - DR-10
     - With a bank input budget of 0.55 ns, the top's request path to a far north bank,
       about 0.77 ns at SS with OCV, cannot be met.
     - high
     - First budget of 0.85 ns on inputs and 0.55 ns on outputs, and the bank registers
       its inputs at its pins.
     - bank and top placement (placed timing), flat timing of all eight placements after
       routing, rebudget
     - bank routed with setup +17.2 ps at sign-off (run l1d_bank-03); flat timing of the routed top (run dingo_l1d-10 with its ECO): the request group needs 1.19 ns outside the bank, so the far banks miss by up to 294 ps at SS; open, the rebudget follows the top's timing closure
   * - DR-11
     - About 1,950 wires cross a 40 um strip that has about 1,450 tracks on M4 and M6, and
       a 772 x 380 um top is neither 2:1 nor as wide as four banks and three channels
       (764 um).
     - medium
     - A strip of about 75 um with the port registers and muxes in its middle third,
       arbiters at each column's foot, and a top of about 830 x 415 um.
     - top floorplan check (outline ratio, channel widths), top global route (congestion
       map)
     - strip deepened to 90 um and outline to 860 x 430 um (run dingo_l1d-02); the floorplan check passes, channels 11.92 um; with the north buses in straight spans the global route has 8,392 tracks of overflow and detailed routing ends with no violation (run dingo_l1d-09, E)
   * - DR-12
     - The listed top units count to about 29,000 cells with wire buffers, against the
       estimate of 17,000.
     - medium
     - Open until the first synthesis. Its count decides, and the planned size is
       corrected from it without padding or cutting function.
     - top synthesis (count per unit)
     - 31,693 cells at the top (run dingo_l1d-06); the plan's size is corrected to 32,000
   * - DR-13
     - The top's flops, delayed by the bank's insertion delay, were taken to launch
       0.55 ns late against the 0.555 ns output budget.
     - high
     - Rejected. Port budgets count from the mean clock arrival at each level's
       registers, so a uniform insertion delay costs no budget.
     - top sign-off (port budget and port skew), flat timing
     - top sign-off of run dingo_l1d-09 E (record dingo_l1d-10): port budgets met except two L2 outputs by 12.6 ps; flat timing shows the north banks' registers clocked 79 to 94 ps ahead of the top's at SS, against 33 ps; open
   * - DR-14
     - The plan put the tag macro's pins on a short side. They are on its 11.2 um long
       side.
     - low
     - Corrected in the plan's memory table.
     - bank floorplan check (macro orientation)
     - the floorplan check passes on the placed bank (macro orientation)
   * - R2-1
     - A retried store can be overtaken by its own context's commit, or by a younger
       store to the same bytes. The commit or the final data is then wrong.
     - high
     - The load-store unit holds back a gang operation until the context's earlier stores
       are answered, and a store until older overlapping stores are done (*Interface
       specification*, section Gang operations).
     - test=random, test=version
     - passes in the sign-off bench check at both levels
   * - R2-2
     - A dirty line waiting in the eviction queue is invisible to probes and refetches,
       and a probe reports a miss while a refetch reads stale data from the L2.
     - high
     - Probes and core requests are compared against the eviction queue. A probe of the
       line is answered after the eviction has left, with hit = 0, and a load or store of
       it is retried.
     - test=l2
     - passes in the sign-off bench check at both levels
   * - R2-3
     - Probe answers can return out of order, and nothing in an answer says which probe
       it belongs to.
     - high
     - Answers carry ``probe_rsp_addr``. Answers for different lines may come in any
       order, and for one line in request order.
     - test=l2
     - passes in the sign-off bench check at both levels
   * - R2-4
     - A fill beat or probe that arrives behind a starting sequence is answered with
       retry, and nothing sends it again.
     - high
     - The L2 interface keeps each fill line and probe until the bank has taken it, and
       sends a retried one again ahead of later L2 traffic.
     - test=l2
     - passes in the sign-off bench check at both levels
   * - R2-5
     - A gang operation that arrives between the two beats of a fill stops the second
       beat, while the bank's fill sequence waits for it, and the cache hangs.
     - high
     - Both beats are collected at the top before the bank sees the fill, so the gang
       operation only waits for a complete fill.
     - test=l2
     - passes in the sign-off bench check at both levels
   * - R2-6
     - The top's IR-drop check has no figure for the banks' current, and the top's grid
       could pass without their load.
     - medium
     - No change. The sign-off command takes each hardened block's power from its own
       run by default, and the top's grid is sized for 230 mW of macros plus the banks'
       cells.
     - top ir check in a whole sign-off run
     - top ir check in the whole sign-off of run E (record dingo_l1d-10), with each bank at its own 74.08 mW: VDD 4.27% and VSS 5.36% against 2.0%, largest at the banks' supply pins; open
   * - R3-1
     - A load that meets a correctable tag error at the bank's pins from G-2 to G starts
       its scrub at G+1 to G+3, while the gang command lands. If the word is stuck and the
       line is the S line of a context that is committing, the scrub invalidates it and
       alerts the context after the failed-commit decision has read its flag, so the
       commit can be answered done with its S data gone.
     - high
     - Open. The top-only fix stops issuing every request once a gang operation is at the
       head of the store port, and loads the command register only when no load has been
       issued for five cycles and every bank's busy copy has then been low for two. A
       sequence started by a load issued into its stage at edge e shows in the busy copy
       from e+5, so the command register loads at G >= e+6. That stops loads for at
       least six cycles at every gang operation and breaks the specification's rule that
       loads keep flowing while a gang operation waits, which the gang latency part of
       test=workload checks. The rule and the bench must change together, so this waits
       for that decision. The sequencer writes no state flop of a load's scrub before a
       gang command loaded while busy was low has landed, so whether data is lost rests
       on the state the stuck-bit invalidation reads.
     - test=ecc with test=version (stuck tag bit under A's S/C pair, B's loads swept from
       G-4 to G+2 around A's commit)
     - open
   * - R3-2
     - The plan said that every bank output is registered near the bank, while the
       pipeline has none on the response. A register there puts a load hit past edge 6,
       and none leaves the span, strip and AND-OR in one cycle against the 0.55 ns share.
     - high
     - The plan now lists the first register at the top of each bank output. Core answers
       on ``rsp_`` have none before the port's response register at edge 6. The bank's
       ``rsp_`` and ``l2_`` outputs leave from registers at its pins, and the rebudget
       gives the top most of the period for these groups. Flat timing from bank 7's
       response pins to the response register decides.
     - test=workload and test=basic (load hit valid no later than edge 6), flat timing
     - bench case written, not yet run; flat timing not yet run with the stage
   * - R3-3
     - A fill dropped in its stage is sent again about four cycles later, and an
       invalidate probe of the same line sent in between can act first. The cache then
       holds a line the L2 recorded as invalidated, and two probes of one line can be
       answered out of order.
     - high
     - The L2 interface sends an L2 request only after the answer to the one before has
       come back, from the bank or from the stage, so consecutive L2 requests enter the
       stages at least eight edges apart. Fills and probes of one line act in the order
       the cache accepted them.
     - test=stage (one- or two-cycle ready dip as fill X's beat 0 enters its stage, with
       an invalidate probe of X behind it; then two probes of X)
     - bench case written, not yet run
   * - R3-4
     - ``req_ready`` is in the 0.55 ns output group, and ``req_valid`` is due at 0.85 ns.
       That leaves the top 0.32 ns for the loop from the ready through the stage's gate
       to the pins, against 0.33 to 0.40 ns for a north bank.
     - medium
     - At the rebudget ``req_ready`` gets its own group with an output delay of 0.85 ns,
       which leaves the bank 0.228 ns from its pin register and the top 0.62 ns for the
       loop (*Design plan*, section Partition budget).
     - flat timing of ``req_ready`` to ``req_valid`` for all eight placements at both
       corners
     - not yet run; waits for the rebudget
   * - R3-5
     - A request right after a core reset is accepted, but the banks hold the reset values
       of SWAR and CWAR until the reload's configuration command lands. A fill and a
       speculative store then place a pair by the wrong allocation, and another context
       can later match the S line.
     - high
     - After a core reset the top sends no store, fill or probe to a bank until the
       reload's configuration command has been applied in every bank. Loads go at once
       and miss, since nothing can be filled before then. The ports keep accepting as
       their queues allow.
     - test=reset_core (SWAR and CWAR away from their reset values, core reset, a fill
       and a speculative store in the first cycles, then loads from every context)
     - bench case written, not yet run
   * - R3-6
     - "Those issued in the cycle before the fall and in the cycle of it" does not say
       which two requests are dropped.
     - low
     - Stated by edges. With the registered ready first low in the cycle after edge f,
       the requests issued into the stage at f and at f+1 are dropped, the second only
       while the ready stays low.
     - test=stage (exactly two drops)
     - bench case written, not yet run
   * - R3-7
     - The priority between fill beat 1 and a probe at one arbiter in one cycle is not
       stated.
     - low
     - Beat 1 always wins. The L2 interface drives beat 1 in the cycle after beat 0 and
       nothing else, so a probe cannot meet it.
     - test=l2 (a probe and beat 1 for one bank together)
     - bench case written, not yet run
