Design review
=============

The design plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and recomputed its
budgets, and each fault below comes with the case that shows it. The plan was then
fixed. DR-01 to DR-14 are from that review. R2-1 to R2-6 are from a second review of the
architecture as changed afterwards, and most of their fixes are rules of the *Interface
specification*. R3-1 to R3-7 are from a third review, of the request register stage in
front of each bank, made from the requirements and both documents alone. R4-1 was found
while R3-1 was run as a fault-injection simulation for release 1.1. R5-1 to R5-7 are
from a fifth review, of the specification of the fix for R4-1 in release 1.2, made from
the requirements, the plan and the *Interface specification* alone before the change
was written into the RTL.

Severity is high for wrong data, a lost transfer, a hang or a failed budget, medium for
a fault that costs area, margin or a check, and low for an error in the plan's text.
Bench runs are named by their ``test=`` plusarg and flow runs by level and stage. The
result column gives the outcome of the latest run of each and the record that holds it.
A case that *passes at both levels* passed in the bench check on the RTL and in the
gate-level check on the synthesized and routed netlists, both in the bank's whole
sign-off (record l1d_bank-07, SIGNOFF PASS) and in the top's (record dingo_l1d-17, whose
bench and gate-level checks ended and passed before the run was stopped). The bench
passed again on the RTL of both levels from a clean checkout (record ci-01). In the
release run (record release-01), built from a clean checkout, every case passes again at
both levels: the bench check (14 and 15 items) and the gate-level check (22 items at
each level) pass in both whole recorded runs, SIGNOFF PASS. The models' figures are
those of ``make model`` in the *Protocol models*, section Results.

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
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - DR-02
     - Two banks evicting in one cycle OR their beats on the eviction bus, and beats or
       store responses are lost while ``evict_ready`` or ``st_rsp_ready`` is low.
     - high
     - Eviction and probe-answer queues of whole lines, a request and grant per bank
       before it reads out a line, and a store response queue under credit.
     - test=l2, test=random
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - DR-03
     - A store that makes an E line M finds the tag macro busy with the next request, so
       the line can later leave as clean and the store is lost.
     - high
     - A dirty flop per line beside the version state (E with dirty reads as M). Stores
       do not write the tag macro.
     - test=l2
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - DR-04
     - A speculative load of context 0 followed one cycle later by a store of context 1 to
       the same line raises no conflict, because the store's read bits are registered
       before the load sets its bit.
     - medium-high
     - Version state, read bits and dirty bits are bypassed from the two requests ahead
       in the same set.
     - test=version (gap of 0 to 4 cycles), bank pipeline model
     - passes at both levels (records l1d_bank-07, dingo_l1d-17). The pipeline model
       with the request stage finds no error in 1,697,201 states, and with either bypass
       decision turned off it gives its counterexample again (make model, make
       model-counterexamples)
   * - DR-05
     - A Normal line in a way outside the context's c-ways and s-ways, copied once, leaves
       a C or S line that the context's gang operations do not reach.
     - medium
     - Such a line is copied to one of the context's c-ways and one of its s-ways and then
       invalidated. The sequencer handles two copies and two victims.
     - test=version
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - DR-06
     - A gang operation that waits for empty pipelines starves under a steady load stream,
       and a two-cycle bubble after its command register makes a load accepted with it
       return at edge 7.
     - high
     - A pending gang operation stops fills and probes and waits only for running
       sequences. Loads keep flowing, and requests in the bank pipelines get the gang's
       next-state function.
     - test=version (commits under the full load stream), test=stage (gang with loads in
       the stage), bank pipeline model
     - passes at both levels (records l1d_bank-07, dingo_l1d-17). The pipeline model
       finds no error, and with the gang decision GANG_ON_PIPELINE turned off it gives
       its counterexample again (make model, make model-counterexamples)
   * - DR-07
     - A flipped MESI bit lets a store write a Shared line before the syndrome is known, a
       stuck tag bit makes scrub and retry repeat without end, and a probe cannot report
       an uncorrectable error.
     - high
     - Stores write at edge 4 under the registered syndromes of all eight ways, and a
       request meeting that write on the same data macro is retried. A word that fails
       twice invalidates its line. The probe answer carries an error bit.
     - test=ecc
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - DR-08
     - A fill evicts context 0's S line (a resource conflict), and context 0's commit,
       waiting only for the sequence, commits before the alert reaches the core.
     - high
     - A sticky conflict flag per context at the top is set by every alert, those in
       flight included. A commit with the flag set runs as a restore and is answered as
       a failed commit.
     - test=version, protocol model
     - passes at both levels (records l1d_bank-07, dingo_l1d-17). The protocol model
       finds no error in 299,260 states, and each of its five decisions turned off gives
       its counterexample again (make model, make model-counterexamples)
   * - DR-09
     - A new CWAR applied at an arbitrary edge leaves a C line outside its context's
       c-ways, where a commit misses it, and an APB reset alone loads reset values into the
       core copies.
     - medium
     - SWAR and CWAR change only for contexts with no S or C line and are applied in all
       banks at one edge through the gang path. Either reset clears the handshake, and
       the end of a core reset reloads the core copies.
     - test=apb, test=reset_core, test=reset_apb, test=stage (way-allocation write,
       allocation after a core reset)
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - DR-10
     - With a bank input budget of 0.55 ns, the top's request path to a far north bank,
       about 0.77 ns at SS with OCV, cannot be met.
     - high
     - First budget of 0.85 ns on inputs and 0.55 ns on outputs, and the bank registers
       its inputs at its pins.
     - bank and top placement (placed timing), flat timing of all eight placements after
       routing, rebudget
     - bank at sign-off: setup +28.0 ps (record l1d_bank-07). Third flat run, with the
       top of record dingo_l1d-18: every flat slack positive, the request group needing
       835.0 ps outside the bank. The rebudget (860 ps on ``req``) is in force, the bank
       closes against it (setup +39.8 ps, record l1d_bank-08), and flat timing of the
       rebudgeted levels passes in all eight placements (record dingo_l1d-19, *Partition
       budget*, section The rebudget). Closed; the whole runs on the rebudget are still
       to run
   * - DR-11
     - About 1,950 wires cross a 40 um strip that has about 1,450 tracks on M4 and M6, and
       a 772 x 380 um top is neither 2:1 nor as wide as four banks and three channels
       (764 um).
     - medium
     - A strip of about 75 um with the port registers and muxes in its middle third,
       arbiters at each column's foot, and a top of about 830 x 415 um.
     - top floorplan check (outline ratio, channel widths), top global route (congestion
       map)
     - run C's global route overflows by 12,110 tracks, with 0.6% of the die over 100%,
       and detailed routing ends with no violation (record dingo_l1d-18). The top's
       floorplan check passes on run C's placement (860 x 430 um, channels 11.92 um) and
       on run D's (record dingo_l1d-19). Closed
   * - DR-12
     - The listed top units count to about 29,000 cells with wire buffers, against the
       estimate of 17,000.
     - medium
     - Open until the first synthesis. Its count decides, and the planned size is
       corrected from it without padding or cutting function.
     - top synthesis (count per unit)
     - 39,487 cells and 12,632 flops at synthesis with the request stage (record
       dingo_l1d-15). With the stage and the bank's copy register the top counts 39,397
       cells of logic, flops and clock gates and the cache 213,733, and the plan's size
       follows the count (*Design plan*, section Cells after layout, record
       dingo_l1d-16, run B). Closed
   * - DR-13
     - The top's flops, delayed by the bank's insertion delay, were taken to launch
       0.55 ns late against the 0.555 ns output budget.
     - high
     - Rejected. Port budgets count from the mean clock arrival at each level's
       registers, so a uniform insertion delay costs no budget.
     - top sign-off (port budget and port skew), flat timing
     - top's whole sign-off (record dingo_l1d-18): SIGNOFF PASS, with the clocks and
       slack checks passing (setup +9.5 ps at SS, hold +6.5 ps at FF). Third flat run:
       the banks' registers lie from 16.1 ps ahead of the top's to 5.9 ps behind at SS
       (target 33 ps) and 2.1 to 7.1 ps behind at FF (target 8 ps). Closed
   * - DR-14
     - The plan put the tag macro's pins on a short side. They are on its 11.2 um long
       side.
     - low
     - Corrected in the plan's memory table.
     - bank floorplan check (macro orientation)
     - the bank's floorplan check passes with 8 data macros in 4 pairs facing their
       spines, and passes as a whole, on a clean checkout (record ci-01)
   * - R2-1
     - A retried store can be overtaken by its own context's commit, or by a younger
       store to the same bytes. The commit or the final data is then wrong.
     - high
     - The load-store unit holds back a gang operation until the context's earlier stores
       are answered, and a store until older overlapping stores are done (*Interface
       specification*, section Gang operations).
     - test=random, test=version
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - R2-2
     - A dirty line waiting in the eviction queue is invisible to probes and refetches,
       and a probe reports a miss while a refetch reads stale data from the L2.
     - high
     - Probes and core requests are compared against the eviction queue. A probe of the
       line is answered after the eviction has left, with hit = 0, and a load or store of
       it is retried.
     - test=l2
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - R2-3
     - Probe answers can return out of order, and nothing in an answer says which probe
       it belongs to.
     - high
     - Answers carry ``probe_rsp_addr``. Answers for different lines may come in any
       order, and for one line in request order.
     - test=l2
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - R2-4
     - A fill beat or probe that arrives behind a starting sequence is answered with
       retry, and nothing sends it again.
     - high
     - The L2 interface keeps each fill line and probe until the bank has taken it, and
       sends a retried one again ahead of later L2 traffic.
     - test=l2
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - R2-5
     - A gang operation that arrives between the two beats of a fill stops the second
       beat, while the bank's fill sequence waits for it, and the cache hangs.
     - high
     - Both beats are collected at the top before the bank sees the fill, so the gang
       operation only waits for a complete fill.
     - test=l2
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - R2-6
     - The top's IR-drop check has no figure for the banks' current, and the top's grid
       could pass without their load.
     - medium
     - No change. The sign-off command takes each hardened block's power from its own
       run by default, and the top's grid is sized for 230 mW of macros plus the banks'
       cells.
     - top ir check in a whole sign-off run
     - the top's ir check passes in its whole sign-off, VDD 1.50% and VSS 1.69% against
       2.0%, with each bank at the 74.2 mW of its own run (record dingo_l1d-17), against
       4.27% and 5.36% in record dingo_l1d-10. Closed
   * - R3-1
     - A load that meets a correctable tag error at the bank's pins from G-2 to G starts
       its scrub at G+1 to G+3, while the gang command lands. If the word is stuck and the
       line is the S line of a context that is committing, the scrub invalidates it and
       alerts the context after the failed-commit decision has read its flag, so the
       commit can be answered done with its S data gone.
     - high
     - No change: the case does not occur. A sequence that the gang control's busy wait
       cannot see starts at G-1 or later, and the stuck word is read twice, before and
       after its scrub, so the victim's version state is captured at G+9 at the
       earliest, six edges after the gang operation reached the state flops at G+3. It
       reads N after a commit (the line is written back dirty and invalidated, the data
       kept in the L2), I after a restore or clear, and no alert is raised. A sequence
       started at G-2 or earlier is seen, the command register waits, and the pair's
       alert turns the commit into a failed one
     - fault-injection simulation (``make stuck-rtl``, ``make stuck-netlist``): one read
       bit of one tag word held by force from outside the bench under context 0's S line
       or C line, context 2's loads swept from 16 edges before G to 8 after, with commit,
       restore and clear, two contexts committing one after the other with a stuck word
       in each S line, and a core reset in mid-sweep with a load accepted two edges after
       it ends (runs test=stuck_commit, stuck_restore, stuck_clear, stuck_c_line,
       stuck_two, stuck_reset and test=victim_gang)
     - 231 points pass on the RTL and 120 on the routed netlists of release 1.0, each
       against the reference model and with the owner reading its data back (record
       bench-04). A copy of the gang control with no busy wait fails 13 points, as the
       finding predicted. The mutant that drops only ``|busy_in`` still survives: it
       changes only the sequence seen at G-2, whose commit is then done with its data
       kept instead of failed, and the specification allows both outcomes. Closed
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
     - test=workload and test=basic (load hit valid no later than edge 6), test=stage
       (every answer in its slot), flat timing
     - the bench passes at both levels (records l1d_bank-07, dingo_l1d-17), with the
       load hit valid at edge 6, the limit, and make latency-check passes on the eleven
       runs of the four-state simulator. The top's sign-off passes with the response
       path at +9.5 ps at SS (record dingo_l1d-18), and flat timing of the response
       group is positive in every placement: +14.9 ps at bank 7 on the first budget, and
       +20.1 ps on the rebudget of 850 ps (record dingo_l1d-19). Closed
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
     - test=stage (probes behind a retried fill: a fill sent 0 to 7 cycles behind a
       version creation that starts in its bank, so that it is dropped or retried, then
       two invalidate probes of its line right after beat 1)
     - passes at both levels (records l1d_bank-07, dingo_l1d-17). A diagnostic run
       showed the case dropping both beats of the fill in its stage at distances 4 and 5
       (record bench-03)
   * - R3-4
     - ``req_ready`` is in the 0.55 ns output group, and ``req_valid`` is due at 0.85 ns.
       That leaves the top 0.32 ns for the loop from the ready through the stage's gate
       to the pins, against 0.33 to 0.40 ns for a north bank.
     - medium
     - At the rebudget ``req_ready`` gets its own group, with the output delay that flat
       timing asks for (*Design plan*, section Partition budget).
     - flat timing of ``req_ready`` to ``req_valid`` for all eight placements at both
       corners
     - the third flat run put the need at 786.8 ps and the rebudget at 810 ps, which
       leaves the bank 0.268 ns from its pin register. On the rebudgeted levels the
       paths through ``req_ready`` meet in all eight placements, worst setup +104.5 ps
       at SS and worst hold +49.4 ps at FF (record dingo_l1d-19). Closed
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
     - test=stage (allocation after a core reset: SWAR and CWAR rotated, core reset, a
       fill and a speculative store waiting as it ends, then every context's view of the
       pair)
     - passes at both levels (records l1d_bank-07, dingo_l1d-17). On the RTL before the
       stage the case fails as the review predicted: the pair is made under the reset
       values of SWAR and CWAR, and context 0 reads context 1's speculative data (record
       bench-03)
   * - R3-6
     - "Those issued in the cycle before the fall and in the cycle of it" does not say
       which two requests are dropped.
     - low
     - Stated by edges. With the registered ready first low in the cycle after edge f,
       the requests issued into the stage at f and at f+1 are dropped, the second only
       while the ready stays low.
     - no case
     - not run. The bench cannot tell at the ports a request dropped in the stage from
       one that the bank retries at a sequence start, so the number of drops is not seen
       there (record bench-03). The pipeline model holds the stage and its drops and
       checks that no request reaches the bank's pins while its ready is low, but it has
       no check on their number
   * - R3-7
     - The priority between fill beat 1 and a probe at one arbiter in one cycle is not
       stated.
     - low
     - Beat 1 always wins. The L2 interface drives beat 1 in the cycle after beat 0 and
       nothing else, so a probe cannot meet it.
     - test=stage (probe beside beat 1: a share probe of another line of the bank
       accepted with a fill's beat 1, 0 to 3 idle cycles between the beats)
     - passes at both levels (records l1d_bank-07, dingo_l1d-17)
   * - R4-1
     - Two bits of one tag word stuck give an uncorrectable error on every read. If the
       word is that of an S line, the sequencer invalidates the way without an alert
       (*Interface specification*, section Load, as of release 1.1), so the context's
       commit can still be answered done with its S data gone.
     - high
     - Fixed in release 1.2 (``eco/r4_1-rtl.patch``; the bank is laid out again from
       the patched RTL, record l1d_bank-11). The set is read a second time, and a way
       still S or C at that read alerts its owner, whose other pairs in the set end as a
       restore; the busy wait holds off the command register until the alert has been
       taken. Readers of a lost way are alerted too. First rated medium; wrong data makes
       it high.
     - fault sweep with two stuck bits of one word (``make uncorr-release``,
       ``uncorr-release-netlist``, ``uncorr-rtl``, ``uncorr-netlist``); test=uncorr
     - on release 1.0, 119 of 212 points fail, 77 of them R4-1, on the RTL and on the
       routed netlists; with the ECO all 212 pass on the patched RTL and on the routed
       bank inside the top (record bench-06)
   * - R5-1
     - The fix first invalidated only the failing way. Its partner stays: with the C
       word lost, the S line is left alone in the set, a fill of the line is dropped
       because the line is present in an S way, and another context's loads of it miss
       until the owner's gang operation. With the S word lost, the owner's own loads
       miss on its C line in the same way. With ``CTRL.ALERT_EN`` = 0 the owner has no
       reason to end its transaction.
     - high
     - Fixed in the specification and the RTL patch. The failing tag, and with it the
       partner, can't be read, so every other S or C way of the owner in the set ends
       its pair as a restore in the same write (S to I, C to N with its dirty flop and
       read bits), which the owner's failed commit would do later anyway.
     - test=uncorr (S and C word, loads of every context afterwards); make uncorr-rtl,
       uncorr-netlist
     - see R4-1
   * - R5-2
     - The text said that a stuck correctable word has its line written back if dirty.
       Under a dirty S line that would send speculative data to the L2 without an
       alert.
     - low
     - Text only. The sequencer already takes such a line as a victim: an S or C line
       ends its pair as a restore, alerts its context and is not written back (section
       Victims). The text of section Load now says so.
     - test=stuck_commit, stuck_restore, stuck_c_line with one bit held (make stuck-rtl,
       stuck-netlist)
     - pass on release 1.0 (record bench-04), release 1.2 (record release-04) and release
       1.3 (record release-05)
   * - R5-3
     - The boundary between a load whose sequence holds off the gang operation and one
       that does not was given in bank stages and relative to G, which a bench at the
       ports cannot place, and the distance from the error to the second read was only
       implied.
     - medium
     - Stated in port edges: a load accepted at G-7 or earlier is seen by the busy
       wait, one accepted at G-6 or later is not, and the second read takes the version
       state at least seven edges after the load's stage 3 (G+5 at the earliest for a
       load at G-6), after the gang operation has landed at G+3. G is the edge after
       the store port accepts the gang operation when nothing else waits.
     - fault sweep of the two-bit word from G-16 to G+2 (make uncorr-rtl,
       uncorr-netlist)
     - the boundary falls between G-7 and G-6 as stated (record bench-06)
   * - R5-4
     - Errors in ways whose version state is I were not excluded, so after a core reset
       (every way I, tag words unchanged) a load could be answered with an error
       instead of a miss, and a stuck word left in an I way would retry its set
       forever.
     - medium
     - Text only. The bank masks the syndromes with the version state (only valid ways
       are checked), and the text of section Load now says so.
     - test=ecc (a load after the failing way was invalidated is answered miss with
       the bad word still in the macro); test=uncorr (core reset in the sequence)
     - test=ecc passes at both levels (record release-02)
   * - R5-5
     - Clearing ``CTRL.ALERT_EN`` while alerts are pending and ``spec_alert_ready`` is
       low leaves the outcome at the ``spec_`` port undefined: "keeps the mask at zero"
       lets valid fall without a transfer.
     - medium
     - Text only, for the design as built: clearing the enable drops pending alerts
       and valid falls without a transfer. The conflict flags keep every alert, so no
       commit is affected.
     - no case. test=uncorr runs ``CTRL.ALERT_EN`` = 0 from before the error, not
       cleared with an alert pending
     - not run
   * - R5-6
     - A core reset can cut an error report on its way to ``STATUS``.
     - low
     - Text only: a core reset drops an error report that has not yet reached the APB
       domain, since either reset clears both ends of the handshake.
     - no case
     - not run
   * - R5-7
     - For an uncorrectable word, ``ERR_ADDR`` holds tag bits that can be wrong.
     - low
     - Text only: the bank and set bits are exact and the tag bits are as read.
     - no case
     - not run
