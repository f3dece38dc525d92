Design review
=============

The design plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and recomputed its
budgets, and each fault below comes with the case that shows it. The plan was then
fixed. DR-01 to DR-14 are from that review. R2-1 to R2-6 are from a second review of the
architecture as changed afterwards, and most of their fixes are rules of the *Interface
specification*.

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
