Design plan
===========

dingo-l1d is the L1 data cache of an SMT4 server core: 128 KB, 8 ways and 64-byte
lines, with speculative versioning after the first design of *SCIN-Cache: Fast
Speculative Versioning in Multithreaded Cores* (section 2.1). It is built in ASAP7 for
900 MHz at SS, 0.63 V, 100 C. Each of the 96 cores of the chip has one copy.

The cache has two levels. The top ``dingo_l1d`` holds the load-store unit ports, the
request crossbar with one arbiter and one request register per bank, the response
muxes, the L2 queues, the conflict detector and the control registers. It has no SRAM.
The hardened bank ``l1d_bank`` is placed eight times. Each bank holds 32 sets of eight
ways in eight data macros, eight tag macros and a flop array of version state, and runs
a sequencer for fills, evictions, probes, version creation and scrubbing. Banks are
interleaved on ``PA[8:6]``, and consecutive lines fall in different banks.

What is seen at the ports and registers is specified in the *Interface specification*.
The testbench and the reference model are written from it, and this plan does not
repeat its rules.

Function
--------

Version states
~~~~~~~~~~~~~~

Every line has a two-bit version state beside its MESI state: normal (N), speculative
(S), clean (C) or invalid (I), encoded as in Table IV of the reference. Without
speculation a line is N or I. A speculative store to an N line first creates a pair.
The line is copied so that the storing context has a C version in one of its c-ways and
an S version in one of its s-ways. The store then writes the S version, and the C
version keeps the committed data. The context's loads and stores see the S line, and
other contexts see the C line with a conflict flag.

The way-allocation registers SWAR and CWAR give each context two s-ways and two
c-ways. The reset values are the 8-way 4-context allocation of Table I(b) of the
reference. A Normal line in a way outside the context's four is copied to both kinds
and then invalidated. A version creation can therefore need two copies and two victims.

Each line also has one speculatively-read bit per tracked context and a dirty flop. A
speculative load sets its context's read bit, and a store of another context that finds
the bit alerts the reader. When a line with read bits leaves the cache, its address is
hashed into a 128-bit read signature per context at the top. Later stores of other
contexts and invalidating probes are checked against the signatures.

Lookup
~~~~~~

Each way's tag compare is masked by a NoMatch signal from the way's version state, the
requesting context, SWAR, CWAR and the request's ``nsro`` bit. The version protocol
keeps at most one match per set, so the masked compare is a one-hot way select. Tag
read, compare and mask fit in one cycle, and the select is registered. ECC is checked
beside the compare, not in its path.

Gang operations
~~~~~~~~~~~~~~~

Commit, restore and clear apply Table III of the reference to one context's s-ways and
c-ways in all sets of all banks at one edge. The next-state logic is the two-bit form
of Table V. Each flop takes its new value from its current bits and a per-way base
operation. Every gang operation also clears the context's read bits and its read
signature.

Gang operations come on the store port (``st_req_op``) and are ordered with the
context's stores. When one reaches the head of the store port, the top stops issuing
fills and probes, waits for running bank sequences to end, and loads its gang command
register. Loads keep flowing. Requests still in a bank pipeline get the same next-state
function applied to their registered set row and pending writes, and each request falls
entirely before or after the operation.

A sticky conflict flag per context at the top is set by any alert to that context,
including alerts still on their way from the banks. A commit whose flag is set is
executed as a restore and answered as a failed commit. This closes the race in which a
commit overtakes the eviction that broke its context.

ECC
~~~

Each tag word holds the 30-bit tag, the 2-bit MESI state and 7 SEC-DED check bits over
those 32 bits. The other 7 bits of the 46-bit word are written as zero and covered by
the same code. The data macros carry no code.

The syndromes of all eight ways are registered with the way select, and the writes at
edge 5 are gated by them. A correctable error is answered with retry while the sequencer
writes the corrected word back. If the same word fails again, the line is invalidated
(written back first if dirty), so no request is retried twice for one error. An
uncorrectable error is reported on the response, the probe answer included, and in the
status registers. The sequencer reads an uncorrectable set a second time before it
invalidates the failing way. A way still S or C at that read alerts its owner, and the
owner's other pairs in the set end as a restore in the same write, because the failing
tag, and with it the way's partner, can't be read. Contexts with a read bit on the way
are alerted as well. The second read comes after the state flops of any gang operation
that the top loaded before it could see the bank busy (*Interface specification*,
section Load), and the busy wait makes the alert reach the failed-commit decision of any
later one.

Sequencer
~~~~~~~~~

``l1d_bank_ctl`` runs one sequence at a time: a fill, an eviction, a probe, a version
creation or a scrub. While it runs the bank holds ``req_ready`` low, and a request
already in the pipeline that meets it is answered with retry. The top collects both
beats of a fill before it issues them to the bank in two consecutive cycles, so a fill
never waits for a beat inside the bank. A fill or probe that meets a starting sequence
is answered with retry, and the top keeps it and sends it again ahead of later L2
traffic.

A victim in N leaves through the eviction queue at the top. A victim in S or C ends its
pair as a restore and raises a resource-conflict alert for its context. Before it reads
out a line, the sequencer asks for the eviction or probe-answer channel (``l2_req``)
and waits for ``l2_grant``, which reserves both beats in the queue at the top. A low
ready from the L2 therefore loses nothing, and no two banks drive one channel. A line
that waits in the eviction queue is compared against probes and core requests. A probe
of it is answered after the eviction has left, and a load or store of it is retried.

Units
-----

Top, ``dingo_l1d``:

=======================  ===================================================================
Unit                     Function
=======================  ===================================================================
``l1d_lsu_port``         Three copies (ld0, ld1, st). Two-entry skid register with a
                         registered ready, bank decode, request credit against the port's
                         response queue. Issues in the order it accepted.
``l1d_xbar``             One arbiter per bank at the foot of its column, fed by request buses
                         along the strip. At most one request per bank and cycle, L2 traffic
                         first, then the oldest, and among requests accepted together the
                         store, ld0, ld1. Issues into the bank's request stage while the
                         stage's registered copy of the bank's ready is high.
``l1d_request_stage``    One per bank, beside its arbiter. The request register in front of
                         the bank's pins, with the gang command and ``l2_grant`` delayed
                         beside it, the copy of the bank's ready, and the retry of a request
                         that the bank cannot take.
``l1d_rsp_mux``          One-hot AND-OR muxes from the eight banks to ld0, ld1 and st, with a
                         response queue per core port sized to its request credit. Answers
                         retry for a request that a request stage dropped.
``l1d_l2_if``            Fill collection, the eviction and probe-answer queues of whole lines,
                         the channel grants, and the eviction-queue compare.
``l1d_gang_ctl``         Gang command register, its broadcast to the banks through the
                         request stages, and the sticky conflict flag per context. Holds
                         stores and L2 requests after a core reset until the reloaded
                         SWAR and CWAR are in use.
``l1d_conflict``         One 128-bit read signature per tracked context.
``l1d_csr``              APB slave on ``apb_pclk`` with ID, CTRL, SWAR, CWAR, STATUS, ERR_ADDR
                         and ECC_INJECT. Values reach ``clk`` through ``l1d_cdc_handshake``,
                         built on the synchronizer wrapper ``l1d_sync``.
``l1d_reset_sync``       One reset synchronizer per clock domain.
=======================  ===================================================================

Bank, ``l1d_bank``:

=======================  ===================================================================
Unit                     Function
=======================  ===================================================================
``l1d_bank_in``          Input register at the pins and request decode.
``l1d_tag_array``        Eight tag macros (``l1d_tag_ram``), ECC encode and syndromes.
``l1d_version_store``    Flop array of version states, read bits and dirty bits, the per-set
                         read mux, row load and the gang logic of Tables III to V.
``l1d_way_select``       Tag compare, NoMatch mask, hit and conflict alerts, registered
                         one-hot way select.
``l1d_data_array``       Eight data macros (``l1d_data_ram``), write merge for partial stores
                         and the 8:1 read AND-OR.
``l1d_replace``          Tree-PLRU per set. Version creation allocates only in the context's
                         two c-ways or two s-ways.
``l1d_bank_ctl``         The sequencer, and the retry of requests that meet it.
``l1d_bank_out``         Response register at the pins, and a register of its own for the
                         line that the sequencer copies between ways, so that the response
                         register stays at the pins (record l1d_bank-06).
=======================  ===================================================================

Clock gates are instances of ``l1d_clock_gate``, an ICG whose test enable is
``scan_en``.

Pipeline
--------

Edge 0 is the edge at which the top's port register accepts a request.

====  ==========================  ============================================================
Edge  Where                       What is registered
====  ==========================  ============================================================
0     top, port register          the request, with the port's ready from a register
1     top, request stage          the request, after arbitration, crossbar and the strip, at
                                  the foot of the bank's column
2     bank, ``l1d_bank_in``       the request, after the span from the stage to the pins
3     bank, tag macros            the tag address, and the set's version state, read bits
                                  and dirty bits
4     bank, ``l1d_way_select``    the one-hot way select and the eight syndromes, and the hit
                                  way's data macro address for a read (its enable is taken
                                  from the select's D input)
5     bank, ``l1d_bank_out``      the 8:1 AND-OR of the read data under the registered
                                  select, and store data into the data macro, partial stores
                                  merged with the data read at edge 4
6     top, response register      the response mux output, which is then on the load port
====  ==========================  ============================================================

The bank's answer leaves from the output register at its pins at edge 5 and passes no
further register on its way to the port. It crosses the span and the strip, through the
response AND-OR under the port's in-flight record, straight into the response register
at edge 6. That path is timed flat across both levels (section Partition budget).

The pipeline has a fixed length. Every request that the stage sends leaves the bank
three edges after it enters, with data, an answer (miss, conflict, error) or retry, and a
request that the stage drops is answered retry by the top in the same slot. Each core
port therefore gets its responses in order and one at a time, and a response mux does
not see two banks for one destination. Version state, read bits and dirty bits
registered at edge 3 are bypassed from the writes of the two requests ahead in the same
set.

A request is answered with retry when its bank's ready is low while it waits in the
request stage, when a sequence starts ahead of it in its bank, or when its data read at
edge 4 would meet a store's write at edge 5 on the same data macro. The load-store unit
sends a retried request again.

Request stage
~~~~~~~~~~~~~

Flat timing of the routed top (*Partition budget*, section Flat timing of the routed
top) showed the request path into every bank too long by up to 294 ps. The two worst
paths split as follows at SS (ps):

==========================================  ===============  ===================
Share                                       L2 beat, bank 5  store data, bank 7
==========================================  ===============  ===================
clock to output of the top's register       73               135
select decode and arbitration               220              none
strip wire and its repeaters                388              612
request AND-OR at the foot of the column    120              83
span over the south row to the pins         177              193
bank pins to the input register             136              129
launch clock later than the bank's capture  228              174
==========================================  ===============  ===================

The strip and the arbitration take about 0.8 ns and the span and the bank's inputs about
0.3 ns. We therefore place a request register per bank right after the request AND-OR,
at the foot of the bank's column, in the 12 um band beside the arbiter. The path into the
stage stays within the top's own clock, and the path out of it is a short launch into the
span, which leaves most of the bank's input budget unused.

The stage holds one request and sends it to the bank in the next cycle. It uses the
bank's ``req_ready`` in two ways, both at the stage:

* The stage sends its request only while ``req_ready`` is high, because the bank takes
  whatever is on its pins. A request that meets a low ready is dropped, and the top
  answers it retry in the slot in which the bank would have answered.
* The stage registers ``req_ready``, and the arbitration issues into the stage only
  while that copy is high. Neither the arbitration nor the port heads see a bank output
  in the cycle it leaves the bank.

The only path from a bank output back into a bank within one cycle is therefore
``req_ready`` through one gate at the stage into ``req_valid``, which crosses the span
twice and passes no arbitration. The copy is one cycle old, so up to two requests are
dropped each time a bank's ready falls, and a bank loses two slots when it rises. If the
registered ready is first low in the cycle after edge f, the dropped requests are those
issued into the stage at edge f and at edge f+1. The second goes only if the ready is
still low in the cycle after f+1. A bank drops its ready only for fills and sequences, so
this costs little.

We chose dropping over a two-entry skid buffer. A skid would hold a request for as long as
the bank's ready stays low, so a later request of the same port to another bank could
overtake it. The fixed latency from issue to answer would then be gone, and with it the
port order, the one-bank-per-destination response mux, the in-flight records and the
drain conditions of the gang operations. It would also double the stage's flops. A
dropped request costs one retry, and the ports already send again a request that meets
a starting sequence.

The gang command and ``l2_grant`` pass through the stage as well, so the bank sees
requests, gang commands and grants in the same order and spacing as without it. The
bank's rules for gang operations on its pipeline, its ``busy`` and its sequence timing
therefore hold unchanged. The configuration copies keep their one register near the bank,
because they are stable from three edges before the configuration gang command until it
has landed, and the stage only adds an edge to the command. Each stage holds about
350 flops, about 2,800 over the eight banks.

A fill leaves the stage as two requests in consecutive cycles. Beat 0 is sent only while
the ready is high, and beat 1 in the next cycle whatever the ready (``l2_force``). When
beat 0 is dropped, beat 1 is dropped with it, and the fill is answered retry. Beat 1
always wins its arbiter, because the L2 interface has a single request to the crossbar
and drives beat 1 in the cycle after beat 0, so no probe can reach the arbiter with it.

The L2 interface sends one L2 request at a time and the next only after the answer to
the last has come back, from the bank or from the stage. The answer is registered twice
on its way, so consecutive L2 requests enter the stages at least eight edges apart. A
retried fill or probe is therefore sent again before any later L2 request, and a probe
can never overtake a fill or probe of the same line that is waiting for its retry. The
*Interface specification*, section Request stage, gives the rules in full.

Latencies
~~~~~~~~~

* A load hit is valid on its port from edge 6 and can be taken at edge 7, which meets the
  limit of 6 cycles with no cycle to spare. The request stage has taken the spare cycle
  that the first plan held (valid from edge 5 without it).
* Tag read, compare and mask take the single cycle from edge 3 to edge 4.
* A gang operation takes three cycles, from its command register at G to the state flops
  at G+3, against the limit of four cycles (two without the stage). The gang answer
  waits one cycle longer for the same reason.

====  ==========================  ============================================================
Edge  Where                       What happens
====  ==========================  ============================================================
G     top, ``l1d_gang_ctl``       command register loaded, with no bank sequence running
G+1   top, every request stage    command registered beside the bank's request
G+2   every bank                  gang register at the pins loaded
G+3   every bank                  version-state and read-bit flops written, and the same
                                  function applied to requests in the pipeline
====  ==========================  ============================================================

Throughput
~~~~~~~~~~

Each of the three core ports moves 32 bytes per cycle when its requests go to different
banks and hit. At 900 MHz this gives 3 x 32 B x 900 MHz = 86.4 GB/s, against the
required 86 GB/s. The workload run of the testbench measures it and prints
``FIGURE throughput_gbps``.

Interfaces
----------

Every port is valid/ready and registered at the top on both sides. The signals, their
encodings and the ordering rules are in the *Interface specification*. Budgets count
from the mean clock arrival at the cache's registers.

==============================  =====  ====================================================  =======
Prefix                          Dir    Contents                                              Budget
==============================  =====  ====================================================  =======
``ld0_``, ``ld1_``              both   load request (address, context, spec, nsro), and a    445 ps
                                       32-byte response with status and conflict
``st_``                         both   store or gang request with 32 bytes and byte          445 ps
                                       enables, and a status response
``spec_``                       out    alerts per context that no access carries             445 ps
``fill_``                       in     line fill as two 256-bit beats with its MESI state    555 ps
``evict_``                      out    eviction as two beats with a dirty bit                555 ps
``probe_``                      both   probe request, and an answer with address, hit,       555 ps
                                       state, error and two data beats
``apb_``                        both   APB3 slave, 12-bit address                            4.0 ns
``clk``, ``rst_n``, ``scan_``   in     core clock and reset, ``scan_en``, eight chains
``apb_pclk``, ``apb_presetn``   in     APB clock and reset
==============================  =====  ====================================================  =======

Miss handling is left to the load-store unit. A miss is reported in the response, and
the line arrives on the fill port when the L2 sends it. The load-store unit sends retried
requests again, holds back a gang operation until the context's earlier stores are
answered, and holds back a store until older overlapping stores are done.

The bank's ports are all on its south edge: ``clk``, ``rst_n`` (already synchronous),
scan, the request (about 340 inputs with 256 bits of data), the gang command, the
configuration copies, and the response (about 390 outputs with 256 bits of data,
alerts, signature and ECC events, and the L2 channel). The *Interface specification*,
section Bank ports, lists them.

Clocks, resets and modes
------------------------

===============  ========  =========  ==================================================
Clock            Mode      Period     Notes
===============  ========  =========  ==================================================
``clk``          func      1.111 ns   900 MHz core clock
``apb_pclk``     func      10 ns      100 MHz, asynchronous to ``clk``
every clock      shift     10 ns      ``scan_en`` = 1
===============  ========  =========  ==================================================

Uncertainty is 33 ps for setup and 8 ps for hold in both modes, and on-chip variation
is 5%. In mode ``func`` the constraints hold ``scan_en`` at 0.

Control values cross from ``apb_pclk`` to ``clk`` through a request/acknowledge
handshake, and status events cross back through a second one. A new SWAR or CWAR is
applied in all banks at one edge through the gang broadcast path (gang op 0), while no
sequence runs.

Each domain has a reset synchronizer at the top. The banks take the core reset from the
top's synchronizer as a synchronous input. A reset of one domain alone resets that
domain's logic and keeps the other's registers, and no port accepts a transfer while the
logic behind it is in reset. The banks leave a core reset with the reset values of SWAR
and CWAR, so the top sends no fill or probe to a bank, and the store port takes no
request, until the reload of the APB values has been applied by its configuration
command. The *Interface specification*,
section Resets, gives what each reset does to the other domain's copies.

Scan
----

* Every flop is a scan flop, the version-state, read-bit and dirty flops included.
  ASAP7 has no scan flop with an asynchronous reset, and all flops have synchronous
  resets.
* The bank has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has eight
  chains at its ports. Chains 0 to 6 pass through the banks' chains and the top's
  ``clk`` flops, and chain 7 holds the ``apb_pclk`` flops alone. The *Interface
  specification*, section Clock, reset and scan, gives which banks each chain contains.
* Chains are stitched by location after the first global placement, with one clock
  domain to a chain. A chain never ends on a synchronizer's first stage.
* Clock gates pass the clock while ``scan_en`` is high.
* The kit's scan flop has only an inverted output, so data may invert along a chain. The
  scan shift simulation must allow for it.

Memories
--------

================  =================  ===============  =========  ================================
Role              Macro              Size (um)        Per bank   Pins
================  =================  ===============  =========  ================================
data, one a way   fakeram7_64x256    33.25 x 46.80    8          521, on one long side, M4
tag, one a way    fakeram_32x46      6.08 x 11.20     8          100, on the 11.20 um side, M4
================  =================  ===============  =========  ================================

A data macro row holds half a line (row = set x 2 + ``PA[5]``). The data macro has no
write mask, and partial stores are read-modify-write. The line half is read at edge 4
and merged at edge 5. Both macros have only a typical Liberty view and no GDS, so their
timing carries a 10% derate, and power and IR-drop figures that rest on them are
estimates. The kit ships no simulation model of ``fakeram7_64x256``, and the project
keeps models of both macros, used behind the wrappers ``l1d_data_ram`` and
``l1d_tag_ram``.

State and flop counts
---------------------

``SPEC_CONTEXTS`` sets the contexts tracked per line. It is planned at 4, and 2 to 4
are allowed. The two-bit context ID is carried whatever the setting. A bank has
32 sets x 8 ways = 256 lines, which gives per bank:

=====================  ==============  ======
State                  Per line        Flops
=====================  ==============  ======
version state          2               512
read bits              4 (contexts)    1,024
dirty bit              1               256
=====================  ==============  ======

The gang operations update the version-state and read-bit flops, (512 + 1,024) x 8 =
12,288 over the eight banks. Inside a bank the decoded gang command drives, per way, the
64 version-state flops of that way (32 sets x 2 bits), and the read-bit clear drives the
context's 256 read bits. Both fan-outs are buffered within the cycle from G+2 to G+3.
The top holds 4 x 128 = 512 signature flops.

Eight data macros converge 8 x 256 = 2,048 read bits on the way select. The select is
registered at edge 4 and the read data is AND-ORed under it at edge 5. The 2,048 bits
therefore meet only a registered select. The single-cycle path is the tag read,
compare and mask into the select register and the data macros' enables.

Floorplan
---------

Bank
~~~~

The bank is a rectangle at a starting utilization of 53%, counted as macro and cell area
over the outline area:

* Macros: 8 x 33.25 x 46.80 + 8 x 6.08 x 11.20 = 12,449 + 545 = 12,994 um2.
* Cells: 20,000 at about 0.13 um2 each, flops included, is about 2,600 um2.
* Outline: (12,994 + 2,600) / 0.53 = 29,420 um2.

The width is set by the data macros. They stand in two rows of four in the north part,
in pairs that face two vertical spines of about 22 um. The west macro of each pair is
mirrored, so both pin sides face the spine. A row is 4 x 33.25 + 2 x 22 = 177 um, and
with clearance at both edges the bank is 182 um wide. The height is then 29,420 / 182 =
162 um. The two macro rows take 93.6 um, which leaves a south band of about 65 um.

::

    +--------+-------+--------+--------+-------+--------+
    |  data  |       |  data  |  data  |       |  data  |
    +--------+ spine +--------+--------+ spine +--------+
    |  data  |       |  data  |  data  |       |  data  |
    +--------+-------+--------+--------+-------+--------+
    |  tag macros, version store, compare, final OR     |
    |  input and output registers                       |
    +---------------------------------------------------+
                   pins on the south edge

Each spine carries the write data from the south band to its four ways and ORs their
read data on the way back. The south band holds the row of tag macros, the version
store, the compare, the final OR and the input and output registers along the pins.

Note that the outline rests on the cell estimate. The width is fixed by the macros, so
each 10,000 cells more adds about 1,300 um2 of cells, 2,450 um2 of outline and 13.5 um
of height. The outline is fixed from the first synthesis count.

The outline is frozen with the RTL. The bank's copy register of record l1d_bank-06 added
143 um2 of cells to it, which took the bank to 56.2% at the start, outside the
specification's 53% +- 3, and the mends of releases 1.2 and 1.3 took it to 56.9% (record
l1d_bank-12). It still routes with no violation and meets timing, but the figure is a
miss: the floorplan check holds the bank to 53% and lists it as open in the pending
list.

Top
~~~

The banks stand in two rows of four. Banks 0 to 3 form the south row and banks 4 to 7
the north row, numbered from west to east. The two west columns are placed R0 and the
two east columns MY, and all bank pins face south. Channels between banks are 12 um
at most.

* Height: two bank rows, the channel between them and the logic strip,
  2 x 162 + 12 + 75 = 411 um, rounded to 415 um.
* Width: the top is a 2:1 rectangle, so it is 830 um wide. Four banks and three channels
  need 4 x 182 + 3 x 12 = 764 um, and the remaining 66 um is split as about 33 um at the
  east and west ends.

::

    +----+--------+--------+--------+--------+----+
    |    | bank 4 | bank 5 | bank 6 | bank 7 |    |
    |    +--------+--------+--------+--------+    |
    |    | bank 0 | bank 1 | bank 2 | bank 3 |    |
    |    +--------+--------+--------+--------+    |
    | CSR arbiters  ports, muxes, queues arbiters |
    +---------------------------------------------+
     APB on the west edge, core and L2 pins south

The strip along the south edge carries the request buses out to each column's arbiter
and the response buses back. At the busiest cut, the edge of the middle third, we count
about 1,950 wires:

* The request buses of the five sources, about 790 wires (two loads of about 50, the
  store's 340, a fill beat's 300 and a probe's 46).
* The response buses of the four banks on that side, about 290 wires each.

We route them on M4
and M6 and leave M2 to the strip's cells. M4 has 1 / 0.048 = 20.8 tracks per um of
depth and M6 has 1 / 0.064 = 15.6, 36.5 in all. Allowing 70% of them for these wires,
1,950 / (0.7 x 36.5) = 76 um, so the strip is about 75 um deep. A 40 um strip would give
only about 1,450 tracks. The port registers, response muxes and queues sit in the
strip's middle third, each bank's arbiter and request stage at the foot of its column,
and the CSR block at the west end by the APB pins.

The response count is the early estimate of the bank's outputs. The bank ports in the
*Interface specification* carry about 390, which would raise the count to about 2,350
and the depth to about 92 um if each bank's full response bus ran to the middle. The
strip's final depth is taken from the top's global-route congestion map.

The north row's buses run over the south row on M7, since the banks route only up to
M6, and enter the north banks from the 12 um channel between the rows.

The first placements changed the strip (run records of the top, 01 and 02). With a
75 um strip the global router found M2, M4 and M6 overflowing in the middle of the
strip and in the channel between the rows, with 11% of the die over capacity. We
deepened the strip to 90 um, which takes the height to 2 x 162 + 12 + 90 = 426 um,
rounded to 430 um, and the width to 860 um to stay 2:1, so the end margins are about
48 um. Rows now stop 6 um short of every bank side, which keeps cells out of the
channels and leaves them to the buses. Channels are drawn at 11.9 um, because a bank
snapped to the routing tracks can move by up to a track pitch and must stay within the
12 um limit. Each column has a 12 um band at its foot for its two arbiters and their
request stages.

Layers
~~~~~~

The bank routes on M1 to M6 and has its supply pins on M6. The top routes on M1 to M7.
M8 and M9 carry the top's power mesh, which reaches the banks' M6 pins through stacked
vias.

Clocking
--------

The clock pin is at the middle of the south edge. The top builds a trunk to the eight
bank clock pins and to the top's flops, and delays these flops by the
bank's internal insertion delay, read from the bank's timing views, so that the
registers of both levels see the same edge. North banks take their clock pin from the
channel between the rows, and their trunk branches run over the south row on M7.

Port budgets count from the mean clock arrival at each level's registers. A uniform
insertion delay therefore costs no budget. The integration notes give the cache's
insertion delay for the core's clock tree once it is measured.

Power
-----

The supply enters at the real bumps on M9. The top's mesh on M8 and M9 feeds the top's
cells and, through stacked vias, the banks' grids on M1 to M6.

The static IR-drop limit of 3% per rail is shared between the levels, because their
drops add: 1.0% inside the bank and 2.0% in the top's grid. At the typical corner's
0.70 V these are 7 mV and 14 mV. With 3.0 mW per data macro and 0.6 mW per tag macro:

* Macro power per bank: 8 x 3.0 + 8 x 0.6 = 28.8 mW, or 41 mA at 0.70 V.
* Macro power of the cache: 8 x 28.8 = 230 mW, or 329 mA.
* For the macro current alone, the bank's grid must stay below 7 mV / 41 mA = 0.17 ohm
  seen from its pins, and the top's below 14 mV / 329 mA = 0.043 ohm seen from the
  bumps. The cells' current lowers both figures and is taken from the workload run.

The top's mesh carries the current of all eight banks and of the top's cells from the
bumps, while a bank's grid only spreads its current from the stacked vias above it.
The top therefore gets the larger share. These figures rest on estimated macro
powers.

SLVT cells are at most 28% of the cells, counted by a project script at each level and
over both.

Partition budget
----------------

One set of bank input and output delays must hold for all eight placements, nearest
and farthest from the south edge, mirrored or not. The north row sets it. The top's
request path to a far north bank runs from a port register in the middle of the strip,
about 300 um of buffered wire to the arbiter at the foot of the east or west column,
through arbitration, the select fan-out and a 5:1 AND-OR, and then about 175 um of
unbuffered M7 over the south row. We estimate it at 0.77 ns at SS with OCV.

* Inputs: 0.77 ns plus about 0.08 ns of margin gives an input delay of 0.85 ns. The bank
  then has 1.111 - 0.85 - 0.033 = 0.23 ns to register its inputs, which it does at its
  pins.
* Outputs: 0.55 ns before the next edge. The response path crosses the same wire without
  arbitration or select fan-out, and we expect the top's 0.55 ns to cover the wire and
  the response AND-OR. Placed timing of the top checks it. The bank launches from output
  registers at its pins, which need far less than the remaining 0.56 ns.

Flat timing later put the request path at about 1.19 ns outside the bank. The request
stage now ends it at the foot of the column (section Request stage), and from there the
request group crosses only the span, about 0.26 ns with the stage's launch, plus the up
to 0.09 ns by which the north banks' registers are clocked ahead of the top's. The gang
command and ``l2_grant`` leave the same stage. ``req_ready`` now ends at the stage, and
its return through the stage's gate into ``req_valid`` is timed by the top's sign-off
with the bank's timing views. The first budget stands for these groups, and the
rebudget comes from flat timing with the stage in place.

The loop from ``req_ready`` through the stage's gate back to ``req_valid`` crosses the
span twice within one cycle. In the 0.55 ns output group the bank may present the ready
0.528 ns after the edge, and with ``req_valid`` due 0.85 ns after the edge that leaves
the top 0.32 ns, against about 0.33 to 0.40 ns for a north bank. At the rebudget
``req_ready`` therefore gets a group of its own. Flat timing with the stage put its need
at 0.79 ns, and the rebudget gave it 0.81 ns: the bank keeps 1.111 - 0.033 - 0.81 =
0.268 ns from its pin register, ample for a flop at the pin, and the top gets 0.58 ns for
the span, the gate and the span back. Flat timing checks this loop for all eight
placements at both corners.

.. list-table::
   :header-rows: 1
   :widths: 60 10 20

   * - Bank port group
     - Dir
     - First budget
   * - ``rst_n``, ``req_``, ``gang_``, ``cfg_``, ``l2_grant``
     - in
     - 0.85 ns
   * - ``req_ready``, ``rsp_``, ``alert_``, ``sig_``, ``ecc_``, ``busy`` and the other ``l2_`` ports
     - out
     - 0.55 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - shift mode only

The budget is set before bank closure. It is rebudgeted once, from flat timing with
extracted parasitics across both levels, at both corners, in both modes and for all
eight placements. The *Partition budget*, section The rebudget, gives the first and
the rebudgeted delay of each port group, with the flat slack of each instance. The
rebudget ranges from 0.59 ns (``gang``) to 0.86 ns (``req``) on the inputs and from
0.56 ns (``alert``) to 0.88 ns (``sig``) on the outputs; the scan groups keep the first
budget. The top's
port budgets are the specification's and do not move.

Verification
------------

The self-checking testbench drives the whole cache at its ports, and the bank is tested
where it stands. Its runs are selected by name:

====================  ======================================================================
Run                   Covers
====================  ======================================================================
``test=workload``     throughput and load latency at full rate, and the activity for power
``test=basic``        misses, fills, hits, full and partial stores, port order
``test=stage``        requests, fills and probes meeting a bank's falling ready in the
                      request stage, and gang operations and way-allocation writes with the
                      stages full
``test=version``      version creation, gang operations, lookups by every context, alerts
``test=l2``           fills, evictions and probes under random backpressure
``test=ecc``          injected single, double and stuck tag bits
``test=reset_core``   core reset alone in mid-traffic, and an access right after it
``test=reset_apb``    APB reset alone in mid-traffic, and an access right after it
``test=apb``          every register, and a way-allocation change during traffic
``test=random``       mixed traffic with the load-store unit's resend and hold-back rules
====================  ======================================================================

Stuck tag cells are checked by a fault-injection simulation outside the bench, which
holds one read bit of one tag macro word by force, on the RTL and on the routed netlists
(``make stuck-rtl`` in CI, ``make stuck-netlist`` with the other checks of the routed
levels, record bench-04). Its cases are the bench's runs ``test=stuck_commit``,
``stuck_restore``, ``stuck_clear``, ``stuck_c_line``, ``stuck_two`` and ``stuck_reset``,
which without the force are ordinary version traffic. The same harness holds two bits of
one word, which makes the word uncorrectable, for the outcome of review finding R4-1
(``make uncorr-rtl`` and ``uncorr-netlist`` on the release, ``uncorr-release`` and
``uncorr-release-netlist`` on release 1.0, where they must fail; record bench-06). Its
cases add ``test=stuck_c_restore``, ``stuck_c_clear`` and ``stuck_probe``. The pipeline
model leaves the sequencer's ECC steps and the top's busy wait out, so these sweeps are
the cover of that sequence. ECC_INJECT, on the write path,
stays the design's only error injection, as is usual in a production RAS design. A
read-path mode would put logic on the tag compare path, which must give the registered
way select in one cycle, and stuck cells are a concern of fault simulation.

The version protocol and the bank pipeline are model-checked by ``make model``, outside
CI. Project scripts cover flat timing across the two levels, the scan shift
simulation, the four-state reset simulation, utilization, the SLVT share, skew and
insertion delay.

Sizes after first synthesis
---------------------------

Both levels were synthesized at full size from the first run. The counts below are of
the synthesized netlists at the slow corner, with scan-ready flops and without taps,
fill or layout buffers (synthesis report ``cells.txt`` of each level, RTL of this
document's commit).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Unit
     - Cells
     - Flops
     - Notes
   * - bank, ``u_versions``
     - 11,101
     -
     - version states, read bits, dirty bits, row mux and gang logic
   * - bank, ``u_data``
     - 2,072
     -
     - write merge and 8:1 read AND-OR
   * - bank, ``u_replace``
     - 1,161
     -
     - tree-PLRU, 32 x 7 bits
   * - bank, ``u_ctl``
     - 1,049
     -
     - sequencer
   * - bank, rest
     - 5,217
     -
     - pin registers, way select, tag array and ECC, glue
   * - **bank**
     - **20,600**
     - **3,880**
     - 1.03 of the estimate
   * - top, ``u_rsp_mux``
     - 8,037
     -
     - three response queues and their muxes
   * - top, ``u_l2_if``
     - 7,970
     -
     - fill line buffer, eviction and probe-answer queues of whole lines
   * - top, ``u_conflict``
     - 4,552
     -
     - four 128-bit read signatures and their hash
   * - top, rest
     - 11,134
     -
     - ports, CSR, gang control, arrival registers of bank outputs, arbiters
   * - **top**
     - **31,693**
     - **8,883**
     - 1.86 of the estimate
   * - **cache**
     - **196,493**
     -
     - 8 banks and the top, against 177,000 planned

``SPEC_CONTEXTS`` stays at 4. The bank, which it sizes through the read bits, lands
within 3% of its estimate at 4, and 2 would take it about 1,000 cells under. The top's
excess does not come from the contexts: the response queues and the L2 queues hold whole
256-bit beats, and most bank outputs are registered as they arrive at the top, as the
review expected (DR-12). The table below lists them. The core answers on ``rsp_`` are
the exception, since a register there would move the load-hit response past edge 6. We
correct the planned top size to 32,000 cells and the cache to about 197,000, with no
function cut or padded. The bank outline of 182 x 162 um stands, since the count matches
the estimate it was derived from, and placement reached 57% utilization with taps and
repair.

Bank outputs reach their first register at the top as follows, one cycle after they
leave the bank's pin registers:

=============================================  ==================================================
Bank output                                    First register at the top
=============================================  ==================================================
``req_ready``                                  the request stage's copy, and live through the
                                               stage's send gate into ``req_valid``
``rsp_`` for ld0, ld1 and st                   the port's response queue at edge 6, after the
                                               response AND-OR, with no register before it
``rsp_`` answer to an L2 request               the answer register per bank in the response mux
``l2_`` beats with ``rsp_data``                the L2 interface's beat register, after the AND-OR
                                               under the channel owner
``l2_req``, ``l2_chan``                        the request copy per bank in the L2 interface
``busy``                                       the busy copy per bank in the gang control
``alert_``, ``sig_``                           the arrival registers per bank of the read
                                               signatures and the conflict flags
``ecc_``                                       the arrival registers per bank of the status path
=============================================  ==================================================

Cells after layout
~~~~~~~~~~~~~~~~~~

The routed cells of both levels were split by kind (record dingo_l1d-13, before the
request stage). The cache's logic, flops and clock gates count 197,018 placed cells, 8 x
20,466 in the banks and 33,290 in the top. This matches the corrected 197,000 and is 11%
over the 177,000 first planned. Layout adds buffers on top of that:

=====================  ==========  ==========
Added in layout        Bank        Top
=====================  ==========  ==========
repair and repeaters   3,977       20,887
hold buffers           1,369       8,334
span buffers           none        6,304
clock tree             239         529
=====================  ==========  ==========

The placed total is then 277,797 cells, 1.57 times the first estimate. A bank places 1.27
cells per logic cell and the top 2.08. Most of the top's hold buffers sit behind its wide
data inputs (``st_req_data``, ``fill_data``), whose capture registers are clocked after
the mean arrival that the input budgets count from, and 655 behind ``scan_en``, which the
flow constraints timed although neither sign-off mode does. The request stage adds about
6,500 cells to the top at synthesis (39,487 cells, 12,632 flops, record dingo_l1d-15).

With the request stage and the bank's copy register (records dingo_l1d-16, run B, and
l1d_bank-07), logic, flops and clock gates count 21,792 cells a bank and 39,397 at the
top, 213,733 for the cache. That is 8% over the corrected 197,000 and 21% over the first
177,000, all of it in the registers that the two timing fixes added. Placed, a bank
holds 27,028 cells and the top 74,333, 290,557 in all. The top's hold buffers fell from
8,334 to 3,567 once ``scan_en`` left the flow's timing and the banks' clocks matched
the top's.

In release 1.0 (record release-01, ``flow/scripts/cell_split.py`` on both routed
databases of the release run), logic, flops and clock gates count 21,859 cells a bank
and 39,652 at the top, 214,524 for the cache: 9% over the corrected 197,000 and 21% over
the first 177,000. Placed, a bank holds 26,798 cells and the top 71,383, 285,767 in all,
of which 1,204 a bank and 3,332 at the top are hold buffers.
