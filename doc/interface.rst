Interface specification
=======================

dingo-l1d is the 128 KB, 8-way, 64-byte-line L1 data cache of an SMT4 core, with
speculative versioning after the first design of *SCIN-Cache: Fast Speculative
Versioning in Multithreaded Cores* (section 2.1). This document states what is seen
at the ports and registers of the top ``dingo_l1d`` and of the hardened bank
``l1d_bank``. The testbench and the reference model are written from it.

Every core-clock port is valid/ready. A transfer happens at a rising edge of ``clk``
at which both valid and ready are high. A source holds valid and the payload until
the transfer. Ready may depend on nothing but registers.

Address
-------

Accesses are 32 bytes and aligned, so ``PA[4:0]`` is ignored.

=============  ====  =============================================
Field          Bits  Use
=============  ====  =============================================
``PA[5]``      1     half line (data macro row = set * 2 + half)
``PA[8:6]``    3     bank
``PA[13:9]``   5     set within the bank (32 sets)
``PA[43:14]``  30    tag
=============  ====  =============================================

A line is named by ``PA[43:6]``. Fill, eviction and probe addresses carry
``PA[5:0]`` as zero and are read with ``PA[5:0]`` ignored.

Top ports
---------

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

================  =====  ===  ==============================================
Port              Dir    W    Meaning
================  =====  ===  ==============================================
``clk``           in     1    core clock, 900 MHz
``rst_n``         in     1    core-domain reset, active low, synchronized inside
``scan_en``       in     1    scan shift enable, 0 in functional mode
``scan_in``       in     8    scan chain inputs
``scan_out``      out    8    scan chain outputs (0 in functional RTL)
``apb_pclk``      in     1    APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``   in     1    APB-domain reset, active low, synchronized inside
================  =====  ===  ==============================================

Chains 0 to 5 hold bank 0 to 5 and a part of the top's ``clk`` flops. Chain 6 holds
banks 6 and 7 and a part of the top's ``clk`` flops. Chain 7 holds the top's
``apb_pclk`` flops alone, so that every chain has one clock domain. Within a chain the
banks' four chains follow one another in order.

Load ports ``ld0_`` and ``ld1_``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both load ports are identical. ``ldN`` stands for ``ld0`` or ``ld1``.

=====================  ===  ===  ================================================
Port                   Dir  W    Meaning
=====================  ===  ===  ================================================
``ldN_req_valid``      in   1
``ldN_req_ready``      out  1
``ldN_req_addr``       in   44   physical address
``ldN_req_ctx``        in   2    requesting context
``ldN_req_spec``       in   1    speculative load: sets the context's read bit on a hit
``ldN_req_nsro``       in   1    nonspeculative readout (matches N and C lines only)
``ldN_rsp_valid``      out  1
``ldN_rsp_ready``      in   1
``ldN_rsp_data``       out  256  the 32 bytes at ``PA[43:5]``, byte 0 in bits 7:0
``ldN_rsp_status``     out  2    0 hit, 1 miss, 2 retry, 3 error
``ldN_rsp_conflict``   out  1    the hit matched a C line outside the context's c-ways
=====================  ===  ===  ================================================

Store port ``st_``
~~~~~~~~~~~~~~~~~~

===================  ===  ===  ==================================================
Port                 Dir  W    Meaning
===================  ===  ===  ==================================================
``st_req_valid``     in   1
``st_req_ready``     out  1
``st_req_op``        in   2    0 store, 1 commit, 2 restore, 3 clear
``st_req_addr``      in   44   store address (ignored by gang operations)
``st_req_ctx``       in   2    requesting context
``st_req_spec``      in   1    speculative store
``st_req_data``      in   256  store data, byte 0 in bits 7:0
``st_req_be``        in   32   byte enables; all ones is a full store
``st_rsp_valid``     out  1
``st_rsp_ready``     in   1
``st_rsp_status``    out  3    0 done, 1 miss, 2 retry, 3 conflict, 4 failed commit, 5 error
===================  ===  ===  ==================================================

Speculation alerts ``spec_``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  ===  ==============================================
Port                   Dir  W    Meaning
=====================  ===  ===  ==============================================
``spec_alert_valid``   out  1
``spec_alert_ready``   in   1
``spec_alert_ctx``     out  4    one bit per context that has been alerted
=====================  ===  ===  ==============================================

Alerts are collected in a pending mask. ``spec_alert_valid`` is high while the mask
is not zero, and the transfer clears the bits that it carried. An alert that arrives
in the cycle of the transfer stays pending. The alert causes are listed under
*Conflicts and alerts*. ``CTRL.ALERT_EN`` = 0 keeps the mask at zero. Clearing it
while alerts are pending drops them, and ``spec_alert_valid`` then falls without a
transfer. The conflict flags keep every alert whatever the enable.

L2 fill ``fill_``
~~~~~~~~~~~~~~~~~

=================  ===  ===  =======================================================
Port               Dir  W    Meaning
=================  ===  ===  =======================================================
``fill_valid``     in   1
``fill_ready``     out  1
``fill_addr``      in   44   line address
``fill_state``     in   2    MESI state granted: 1 S, 2 E, 3 M (0 is illegal)
``fill_data``      in   256  beat data, byte 0 of the beat in bits 7:0
``fill_beat``      in   1    0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
=================  ===  ===  =======================================================

A line is two beats, beat 0 first, with the same address and state. Other traffic
may be interleaved with nothing else on this port, so beat 1 follows beat 0 as the
next transfer, but any number of idle cycles may separate them. The cache collects
both beats before it starts the fill in the bank. The port holds one line; its ready is
low from the transfer that completes it until its bank has taken it.

L2 eviction ``evict_``
~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ===  =================================================
Port               Dir  W    Meaning
=================  ===  ===  =================================================
``evict_valid``    out  1
``evict_ready``    in   1
``evict_addr``     out  44   line address
``evict_dirty``    out  1    1: the data is newer than the L2's copy
``evict_data``     out  256  beat data, byte 0 of the beat in bits 7:0
``evict_beat``     out  1    beat 0 then beat 1, back to back in port order
=================  ===  ===  =================================================

A line leaves as two beats in order. A dirty line that leaves the cache is always
sent. A clean line in E leaves with ``evict_dirty`` = 0, a clean line in S leaves
silently. The L2 must accept evictions while it has probes outstanding. The L2 keeps the
cache as a sharer of a line after the line has left it, and sends an invalidate probe
before another agent writes the line, because the read signatures see a remote write
only through that probe.

L2 probe ``probe_``
~~~~~~~~~~~~~~~~~~~

======================  ===  ===  ======================================================
Port                    Dir  W    Meaning
======================  ===  ===  ======================================================
``probe_req_valid``     in   1
``probe_req_ready``     out  1
``probe_req_addr``      in   44   line address
``probe_req_op``        in   1    0 invalidate, 1 share
``probe_rsp_valid``     out  1
``probe_rsp_ready``     in   1
``probe_rsp_addr``      out  44   the probed line address
``probe_rsp_hit``       out  1    the line was present in N or C state
``probe_rsp_state``     out  2    MESI state before the probe (3 for a dirty line)
``probe_rsp_error``     out  1    an uncorrectable tag error was met in the set
``probe_rsp_data``      out  256  line data when hit, else 0, byte 0 of the beat in bits 7:0
``probe_rsp_beat``      out  1    every answer is two beats, beat 0 then beat 1
======================  ===  ===  ======================================================

The port holds one probe; its ready is low from the transfer that completes it until
its bank has taken it. Answers to probes of different lines can return in any order.
Answers to probes of one line return in request order.

APB ``apb_``
~~~~~~~~~~~~

APB3 slave on ``apb_pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, and ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` out. Every access takes one wait-free access phase.
``apb_pslverr`` is high for an address that is not in the register table.
``apb_pready`` is low while ``apb_presetn`` is asserted.

Registers
---------

Offsets are byte addresses on ``apb_paddr``. Unused bits read 0.

=======  ===============  ======  ============  =====================================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  =====================================================
0x000    ``ID``           RO      0x4C314430    constant
0x004    ``CTRL``         RW      0x00000003    bit 0 ALERT_EN, bit 1 SIG_EN
0x008    ``SWAR``         RW      0x0000A50F    2 bits per way: the context whose s-way it is (way 0 in bits 1:0)
0x00C    ``CWAR``         RW      0x0000FA50    2 bits per way: the context whose c-way it is
0x010    ``STATUS``       RO/W1C  0x00000000    bit 0 UNCORR, bit 1 CORR (W1C); bit 8 CFG_BUSY (RO)
0x014    ``ERR_ADDR_LO``  RO      0x00000000    PA[31:6] of the last uncorrectable error, in bits 31:6, with the failing word's tag as read
0x018    ``ERR_ADDR_HI``  RO      0x00000000    PA[43:32] in bits 11:0
0x01C    ``ECC_INJECT``   RW      0x00000000    bits 5:0 first bit, bit 6 first enable, bits 13:8 second bit, bit 14 second enable
=======  ===============  ======  ============  =====================================================

The reset values of SWAR and CWAR are the 8-way 4-context allocation of Table I(b)
and Table II(b) of the reference: context 0 has c-ways 0 and 1 and s-ways 2 and 3,
context 1 c-ways 2, 3 and s-ways 4, 5, context 2 c-ways 4, 5 and s-ways 6, 7,
context 3 c-ways 6, 7 and s-ways 0, 1.

CTRL, SWAR, CWAR and ECC_INJECT are held in the APB domain and copied to ``clk``
through a request/acknowledge handshake. ``STATUS.CFG_BUSY`` is 1 from the APB write
until the new copy is in use in every bank. Software waits for it to fall. A write
while CFG_BUSY is 1 is allowed; the core copies take the latest value of each register
written, and CFG_BUSY falls when they are in use. A new
SWAR or CWAR is applied in all banks at one edge, while no bank sequence runs.
Software changes a context's ways only while that context holds no S or C line.
The cache does not check this rule.

With a first or second enable set in the ``clk`` copy of ECC_INJECT, every tag macro
write in every bank inverts the named bit (0 to 45) of the stored word. One enabled
bit gives a correctable error on the next read, two give an uncorrectable one.
Left enabled while the sequencer scrubs, it also stands in for a stuck bit. Bit numbers
46 to 63 invert nothing, and two enables that name one bit cancel.

STATUS.UNCORR and STATUS.CORR are set, and ERR_ADDR is written, from events in the
``clk`` domain that cross back through a second handshake. They appear within 40
``apb_pclk`` cycles of the response that reports the error.

For an uncorrectable word the tag bits of ERR_ADDR can be wrong. Its bank and set bits
are exact. A core reset drops an error report that has
not yet reached the APB domain.

Tag word and ECC
----------------

Each tag macro word holds ``{7'b0, check[6:0], mesi[1:0], tag[29:0]}`` with the tag
in bits 29:0. The check bits are an extended Hamming code over the 32 data bits
``{mesi, tag}``: single errors are corrected and double errors detected. The seven
zero bits are part of the code word, so a flip there is a correctable error.
A store never writes a tag word. The MESI field is written only by fills, probes,
version creation and scrubbing. A line that is E with its dirty flop set reads as M.

Lookup
------

Each way holds a version state: N (normal, 00), S (speculative, 01), C (clean, 10)
and I (invalid, 11), as in Table IV of the reference. A way matches a request of
context ``c`` when its tag equals the request's, its MESI state is not I, its version
state is not I, and the version mask allows it:

==========================  ======================  ==================
Way ``w``                   Matches                 Conflict on
==========================  ======================  ==================
any way, with ``nsro`` = 1  N, C                    C, if CWAR[w] != c
CWAR[w] = c                 N                       none
SWAR[w] = c                 N, S, C                 C
other ways                  N, C                    C
==========================  ======================  ==================

The rows are taken in order. The version protocol keeps at most one match per set.

Load
~~~~

====================================  ============  =============================
Lookup                                Status        Effect
====================================  ============  =============================
uncorrectable tag error in the set    error         the failing way is invalidated, its
                                                    context alerted if it is S or C
correctable tag error in the set      retry         the word is scrubbed and read back
match                                 hit           ``spec`` = 1 sets read bit ``c``
no match                              miss          none
====================================  ============  =============================

After a scrub the sequencer reads the word back. A word that still fails (a stuck bit)
makes its line leave in the same sequence, so an access is retried at most once for one
error. A stuck word's line leaves as a victim in that way does (section Victims): a
member of a pair ends the pair as a restore with an alert to its context, an S line
leaves without a write-back, and any other line is written back if dirty. A read-back
that is uncorrectable makes a stuck word too: the sequencer still holds the corrected
tag that it wrote, and the line leaves with that tag. Such a read-back is reported as an
uncorrectable error, with ``STATUS.UNCORR`` set and ERR_ADDR naming the word as read.
Only the read-back in the sequence of its own scrub can make a word stuck, so a later
correctable error in the same way is scrubbed again. A probe that meets a correctable error starts the
same sequence and is retried once.

An uncorrectable word can be neither corrected nor written back. The sequencer reads the
set's tag words a second time and then invalidates every valid way whose word is still
uncorrectable. A lost way that is S or C at that second read alerts the context that
owns it (SWAR for an S way, CWAR for a C way), so that its next commit fails. The
failing word's tag can't be read, so the lost way's partner is not known: every other
S or C way of that context in the set ends its pair as a restore in the same write (S
to I, C to N with its dirty flop and read bits kept), as the failed commit would do
later. Contexts with a read bit on a lost way are alerted too, because the line leaves
without an entry in their read signatures. A way that a gang operation has already
turned to N or I is lost without an owner alert. The error is reported on the
response and in ``STATUS.UNCORR`` in every case.

The version state is taken at the second read, not from the request that met the
error, because loads keep flowing while a gang operation waits. The bank shows busy
from the edge after the request's stage 3 (edge 5 of a load accepted at edge 0), and
the top's gang control reads that one edge later. A load accepted at G-7 or earlier is
therefore seen, and the command register waits for its sequence. A load accepted at
G-6 is not seen, but its second read takes the version state at edge G+5 at the
earliest, seven edges after its stage 3 and after the gang operation has reached the
state flops at G+3. The bank stays busy until the alert has left it, so a gang
operation that waits for the sequence reads the alert in its failed-commit decision.
With the store port, the banks and the L2 channel idle, G is the edge after the store
port accepts the gang operation.

A hit returns the matched line's 32 bytes, with ``ldN_rsp_conflict`` from the table
above. ECC is taken first: a request that meets an error in any way of its set whose
version state is not I is answered only as the first two rows say, unless it is retried
for a cause of section Timing. The sequencer also ignores errors in ways whose version
state is I.

Store
~~~~~

=========================================  ========  ==========================================
Lookup of context ``c``                    Status    Effect
=========================================  ========  ==========================================
tag error in the set                       as load   as load
match N in E or M, ``spec`` = 0            done      bytes written, line dirty
match N in E or M, ``spec`` = 1            retry     version creation for context ``c``
match N in S                               miss      none
match S, ``spec`` = 1                      done      bytes written, line dirty
match S, ``spec`` = 0                      conflict  none
match C                                    conflict  none
no match                                   miss      none
=========================================  ========  ==========================================

A store that is done and whose line has read bits of other contexts alerts those
contexts. With SIG_EN set, a done store is also checked against the read signatures
of the other contexts.

Version creation follows section 2.1.4 of the reference. A Normal line of a c-way of
``c`` is copied to an s-way of ``c`` (the original becomes C, the copy S). One in an
s-way of ``c`` is copied to a c-way of ``c`` (the copy becomes C, the original S).
One in any other way is copied to a c-way (C) and an s-way (S) of ``c`` and then
invalidated. The copies keep the line's MESI state, dirty flop and read bits. The
way to fill among the context's two is chosen by the set's replacement state, and its
old line leaves as a victim. An invalid way of the two is taken first. For a line in
another way both ways are chosen from the set as it stands before either victim leaves,
and the c-way's victim leaves first. The load-store unit sends the store again, which
then matches the S line.

A retired way (section Fill) is never chosen. A store whose version creation needs a
copy of a kind whose ways of context ``c`` are all retired in the set is answered error
at its lookup, and nothing changes.

Fill
~~~~

A fill of a line that is present as N updates that way's MESI state and data, and
clears its dirty flop. A fill of a line that is present in a C or S way and in no N
way is dropped.
Otherwise the fill takes an invalid way if the set has one, else the least recently
used way in N state by the set's tree-PLRU, else the least recently used way. A choice
among several ways, invalid ones included, is the tree-PLRU walk, which follows each
node's bit unless that half holds no candidate. The tree points to way 0 after reset
and is updated by load hits, done stores and fills, not by version creation or probes.
The new line is N with no read bits and a clear dirty flop, in MESI ``fill_state``
(M is taken as E with the dirty flop set). A fill of a line present as N keeps its read
bits. A fill that meets a tag error in its set starts the same sequence as a load, is
answered retry, and is sent again by the top.

A way whose word is stuck is retired until the next core reset. It stays I, and neither
a fill nor a version creation takes it, as an invalid way or as the least recently used
one; the tree-PLRU walk treats it as a half with no candidate. A fill whose set has no
way left that is not retired is dropped, and its line stays in the L2. A word that is
uncorrectable at its first read is not scrubbed, so its way is not retired.

Victims
~~~~~~~

A victim in N leaves on the eviction port as above. A victim in S or C ends its pair
as a restore (S to I, C to N), its own way is then taken, and the pair's context is
alerted (a resource conflict). A C victim is written back when dirty. A victim whose
line has read bits is reported to the read signatures of those contexts. A victim's
read bits reach the signatures before its eviction is sent; a check made while its
sequence runs may or may not see them. When a pair ends outside a gang operation, the S
version's read bits go to the signatures if the S way is the victim and are dropped
otherwise.

Probe
~~~~~

A probe looks the line up with ``nsro`` = 1 and answers with the matched line's
state and data. An invalidate probe turns every version of the line to I and alerts
each context that had an S or C version or a read bit on it. A share probe turns the
line to S (clean) and, if the line has an S and C pair, ends the pair as a restore
and alerts its context. With SIG_EN set, an invalidate probe is also checked against
every context's read signature. A probe that meets an uncorrectable word invalidates
the failing way and then acts on its line as usual, with ``probe_rsp_error`` = 1.

While a line is in the eviction queue and the L2 has not taken both its beats, a
probe of that line is answered only after the eviction has left, with
``probe_rsp_hit`` = 0, and a load or store of the line is answered with retry.

Gang operations
~~~~~~~~~~~~~~~

``st_req_op`` of 1 to 3 applies Table III of the reference to the context's s-ways
and c-ways in every set of every bank:

========  ==========  ==========================================
Op        s-way       c-way
========  ==========  ==========================================
commit    S to N      C to I
restore   S to I      C to N
clear     S to I      C to I, or C to N when its dirty flop is set
========  ==========  ==========================================

A dirty C line holds the only copy of the committed data, so clear keeps it as N
where Table III of the reference would drop it.

Every gang operation also clears the context's read bits and its read signature. A
commit of a context whose conflict flag is set is executed as a restore and answered
with status 4 (failed commit). The flag is set by every alert to that context,
alerts still on their way from the banks included, and by a speculative load of the
context answered with ``ldN_rsp_conflict``. It is cleared by the context's gang
operations. The gang command register is loaded only after every store accepted
before the gang operation has been answered and no alert is on its way from the banks,
and the failed-commit decision reads the flag at that edge.

A gang operation is answered done (or failed commit) after it has taken effect in
every bank. A load accepted after that response has been taken sees the new states.
Loads keep flowing while a gang operation waits and executes. Every request is
entirely before or after the gang operation.

The load-store unit holds back a gang operation of a context until every earlier
store of that context has been answered with a status other than retry, and holds back
a store until every older overlapping store has been answered done. This keeps a
retried store from being overtaken by its own commit or by a younger store. It also
holds back speculative loads of a context from sending the context's gang operation
until its answer has been taken, so that no such load is ordered before the gang
operation while the core counts it in the next transaction.

Conflicts and alerts
~~~~~~~~~~~~~~~~~~~~

A context is alerted on ``spec_`` when:

* a store of another context is done on a line with its read bit;
* with SIG_EN, a done store of another context or an invalidate probe hits its read
  signature;
* an invalidate probe meets its read bit, or any probe meets its S or C line;
* a victim ends one of its S and C pairs (resource conflict);
* an uncorrectable tag error invalidates its S or C way, or a way with its read bit;
* version creation for a store of another context copies a line with its read bit.

A speculative load answered with conflict sets its own context's conflict flag but
does not use the ``spec_`` port. An alert is pending on ``spec_`` two edges after it
leaves the bank's pins (edge 7 for a store's alert), and a sequence raises its alerts
before it ends.

The read signature of a context is 128 bits. A line with that context's read bit sets
bit ``h`` when it leaves the cache, and a store or probe checks bit ``h``, with
``h = PA[12:6] ^ PA[19:13] ^ PA[26:20] ^ PA[33:27] ^ PA[40:34] ^ {4'b0, PA[43:41]}``.

Timing
------

Cycle 0 is the edge at which a port's request is accepted.

* A load hit without bank conflict has its response valid from edge 6, so it can be
  taken at edge 7. This is the limit, a response valid no later than edge 6. The top's
  request stage (section Request stage) takes the cycle that was spare. The bank's
  answer leaves its pin register at edge 5 and enters the port's response register at
  edge 6, with no register at the top between them.
* Responses leave each core port in the order of its requests.
* In every cycle the cache can accept two loads and one store to three different
  banks, and with every ready high it sustains that rate, 86.4 GB/s at 1.111 ns.
* A bank takes at most one request per cycle: L2 traffic first, then the oldest, and
  among requests accepted in one cycle the store, then ld0, then ld1.
* A request that meets a running bank sequence, that waits in its bank's request stage
  while the bank's ready is low, or whose data macro access would meet an earlier
  store's write, is answered with retry. The load-store unit sends a retried request
  again. A request answered retry has no effect, except the sequence that its own
  lookup starts.
* While the L2 takes every eviction and probe answer at once, a sequence keeps its
  bank's ``req_ready`` low for at most 168 cycles. The longest is a version creation
  with two dirty victims, each behind one line of each of the other seven banks on the
  eviction channel, whose grants go round robin at one line per 9 cycles.
* A gang operation takes effect in every bank within 4 cycles of its command
  register. The command register loads at edge G, the request stages at G+1, each
  bank's gang register at G+2 and the state flops at G+3. With no store, L2 request or
  sequence outstanding, the command register loads at edge 1 of the gang operation.
* ``CTRL.ALERT_EN`` gates only the ``spec_`` port. The conflict flags are set by every
  alert whatever its value.

Same address and same resource
------------------------------

=====================================================  ==============================================
Case                                                   Outcome
=====================================================  ==============================================
ld0, ld1 and st to one bank in one cycle               st first, then ld0, then ld1, one a cycle
ld0 and ld1 to one line in one cycle                   both hit, ld0 first
store then load to one line, on two ports              the load sees the store if accepted after it;
                                                       accepted in the same cycle, the store is first
store then store to one line                           port order
gang operation against requests in flight              each request entirely before or after it
fill, probe or version creation on one line or set     in arrival order at the bank; a core request
                                                       that meets the running sequence is retried
fill beat 0 followed by a gang operation               both complete; a fill waiting for its beat 1
                                                       is not yet in a bank, so the gang does not
                                                       wait for it
probe of a line in the eviction queue                  answered after the eviction, hit = 0
load or store of a line in the eviction queue          retry
two probes of different lines                          answers in any order, each with its address
way-allocation write during traffic                    applied at one edge with no sequence running
request in the request stage as its bank's ready       retry from the top, and the bank never sees it
falls (a version creation, fill, probe or scrub
starting ahead of it)
fill whose beat 0 meets a low ready in the stage       both beats dropped, the fill sent again ahead
                                                       of later L2 traffic
fill then probe of one line, or two probes of it,      in the order accepted: the second is sent
the first dropped in its stage or retried              only after the first has been answered
fill beat 1 and a probe for one bank in one cycle      cannot occur; beat 1 always goes first
fill beat 1 and a probe of the same line accepted at   the probe acts first
one edge
gang operation of one context while another            the load is entirely before or after it
context's load to the same set is in the stage
store in the stage when a gang operation reaches       the gang waits until the store is answered
the head of the store port
way-allocation write with loads in the stages          each load uses the old or the new allocation
                                                       entirely
load or store issued as its line's eviction            retry
sequence ends
uncorrectable word under an S or C way of context A,   the command register waits for the sequence;
met by a load accepted at G-7 or earlier               A is alerted and its pairs in the set end as
                                                       a restore; a commit fails (executed as a
                                                       restore), a restore or clear is done
the same, met by a load accepted at G-6 or later       the gang operation lands first (S to N or I,
                                                       C to I or N); the way is then lost without
                                                       an owner alert, and a commit is done
uncorrectable word under A's C way                     as under its S way: the S partner ends as
                                                       I, a commit fails, and the line is absent
probe that meets an uncorrectable word                 the way is invalidated at the second read, its
                                                       owner alerted, and the probe answered with
                                                       error = 1 after the probe's own effects
uncorrectable words under S lines of contexts A and    each alert goes to its own context, and each
B, met by loads, A and B committing in consecutive     commit reads only its own flag
cycles
uncorrectable word under an S or C way with            the flag is set and the commit fails; the
``CTRL.ALERT_EN`` = 0                                  ``spec_`` port stays low
core reset while the error's sequence runs             the sequence ends with the reset and no alert
                                                       follows; the version states are reset
=====================================================  ==============================================

Resets
------

Each domain's reset passes a two-flop synchronizer on its own clock, for assertion and
release alike. The domain's logic enters reset at the second edge after the input is
asserted and leaves it at the second edge after the input is released.

* A reset is held for at least 4 cycles of its own clock, with that clock running,
  because the flops have synchronous resets.
* ``rst_n`` alone resets the core domain: every version state becomes I, so the cache
  is empty, read bits, dirty flops, retired ways, signatures, conflict flags, queues and
  the port registers clear, and the L2 interface drops its partial fills, evictions and probe
  answers. The APB registers keep their values. At the end of the reset the core
  copies of CTRL, SWAR, CWAR and ECC_INJECT are reloaded from the APB registers, and
  ``STATUS.CFG_BUSY`` is 1 until that completes.
* ``apb_presetn`` alone resets the APB registers to their reset values. The core
  copies keep their values until the next write of each register, and the cache keeps
  working. STATUS bits cleared by the APB reset are set again only by new errors.
* While the core domain is in reset every core-clock ready and valid output is low, and
  while the APB domain is in reset ``apb_pready`` is low. A request in the first cycle
  after the domain leaves reset is accepted, on the store port once the reload below has
  landed, and after a core reset the rule below decides when it is sent to its bank.
* A core reset empties the request stages without answering what they hold, as it does
  the port registers. The gang commands, grants and retry answers held beside the
  requests clear too, and so do the stages' copies of the banks' ready.
* The banks leave a core reset with the reset values of SWAR and CWAR. Fills and probes
  accepted after a core reset are therefore not sent to any bank until the reload's
  configuration command has been applied in every bank, a few cycles before
  ``STATUS.CFG_BUSY`` falls, and ``st_req_ready`` stays low until then. Loads are sent at
  once and miss, because the cache is empty and nothing can be filled before then. The
  fill port takes one line before its ready falls.
  With ``apb_pclk`` running at 100 MHz and the APB domain out of reset, the wait ends
  within 50 core cycles of the release of ``rst_n``.

Bank ports
----------

The bank is placed eight times. Its pins are on its south edge. It is clocked by
``clk`` and its reset is already synchronous.

==================  ===  ===  =====================================================
Port                Dir  W    Meaning
==================  ===  ===  =====================================================
``clk``             in   1
``rst_n``           in   1    synchronous, from the top's reset synchronizer
``scan_en``         in   1
``scan_in``         in   4    four chains
``scan_out``        out  4
``req_valid``       in   1    a request from the top's request stage, registered at the bank's pins
``req_ready``       out  1    registered; the stage sends only while it is high, except fill beat 1
``req_op``          in   2    0 load, 1 store, 2 fill, 3 probe
``req_src``         in   2    0 ld0, 1 ld1, 2 st, 3 L2
``req_set``         in   5
``req_half``        in   1    ``PA[5]``; for a fill, the beat
``req_tag``         in   30
``req_ctx``         in   2
``req_spec``        in   1
``req_nsro``        in   1    for a probe: 1 share, 0 invalidate
``req_state``       in   2    fill MESI state
``req_data``        in   256
``req_be``          in   32
``gang_valid``      in   1    from the request stage, one edge after the command register
``gang_op``         in   2    1 commit, 2 restore, 3 clear, 0 load new SWAR and CWAR
``gang_ctx``        in   2
``cfg_swar``        in   16
``cfg_cwar``        in   16
``cfg_inject``      in   14   the ``clk`` copy of ECC_INJECT, packed as below
``rsp_valid``       out  1    a core or L2 answer at the bank's fixed latency
``rsp_src``         out  2    copy of ``req_src``
``rsp_status``      out  3    store encoding; loads use 0 hit, 1 miss, 2 retry, 5 error
``rsp_conflict``    out  1
``rsp_data``        out  256  read data, or an L2 beat
``alert_valid``     out  1
``alert_ctx``       out  4
``sig_valid``       out  1    a line with read bits left the bank
``sig_line``        out  35   ``{tag, set}`` of that line
``sig_ctx``         out  4    its read bits
``ecc_error``       out  2    bit 0 correctable, bit 1 uncorrectable, one-cycle events
``ecc_line``        out  35   ``{tag, set}`` of the failing word
``busy``            out  1    a sequence is running or starting (plain requests in the pipeline do not count)
``l2_req``          out  1    the sequencer asks for the eviction or probe channel
``l2_chan``         out  1    0 eviction, 1 probe answer
``l2_grant``        in   1    one-cycle grant, both beats reserved in the queue, from the request stage
``l2_valid``        out  1    an L2 beat on ``rsp_data``
``l2_beat``         out  1
``l2_line``         out  35   ``{tag, set}`` of the line
``l2_dirty``        out  1
``l2_hit``          out  1
``l2_state``        out  2
``l2_error``        out  1
==================  ===  ===  =====================================================

``cfg_inject`` carries ``{second_en, second_bit[5:0], first_en, first_bit[5:0]}``,
that is ECC_INJECT bits 14, 13:8, 6 and 5:0.

A request registered at the bank's pins at edge 2 is answered on ``rsp_`` at edge 5,
whatever it is. A fill is issued as two requests in consecutive cycles, beat 0 then
beat 1, and the bank accepts beat 1 whatever its ready. An L2 request is answered once,
at beat 0's slot for a fill, with ``rsp_src`` = 3 and status 0 (taken: the bank will
complete it) or 2 (retry: nothing was done). The top keeps every fill line and probe
until it is taken, and sends a retried one again ahead of later L2 traffic. A probe
that was taken is answered later on the L2 channel.

The sequencer uses ``rsp_data`` for L2 beats only in cycles in which no pipeline
answer leaves, and ``l2_valid`` and ``rsp_valid`` are never high together.

Request stage
-------------

The top has one request register per bank, the request stage, between the bank's
arbiter and its pins. A request is issued into the stage at edge 1 and registered at the
bank's pins at edge 2. The stage is the only driver of the bank's ``req_`` pins, and it
also carries the gang command and ``l2_grant`` to the bank.

The arbitration issues into a stage only while the stage's registered copy of the
bank's ``req_ready`` is high. The copy is the ready of the cycle before, so the
arbitration and the port heads never see a bank output in the cycle in which it leaves
the bank. The stage itself looks at the bank's ``req_ready`` of the current cycle:

======================================  ==========  ==================  ==============================
In the stage                            Bank ready  At the bank's pins  Answer
======================================  ==========  ==================  ==============================
core request, probe or fill beat 0      high        the request         the bank's, at edge 5
core request, probe or fill beat 0      low         nothing             retry from the top, at edge 5
fill beat 1 after beat 0 was sent       any         beat 1              none (given at beat 0's slot)
fill beat 1, beat 0 dropped             any         nothing             none (given at beat 0's slot)
======================================  ==========  ==================  ==============================

Edge 5 is the edge at which the bank's answer is registered at its outputs, so a core
port sees a dropped request answered retry at edge 6, as it would a retry of the bank.
The top's answer carries the request's ``rsp_src``, and for an L2 request status 2.

* Every request issued into a stage is answered exactly once, by the bank or by the
  top, in the same slot. A dropped request has not reached the bank, so a retried store,
  fill or probe has changed nothing.
* Beat 1 of a fill is issued into the stage in the cycle after beat 0 whatever the
  copy of the ready (``l2_force``), and it follows beat 0 to the pins in the next cycle
  or is dropped with it. The L2 interface keeps a fill or probe that was dropped and
  sends it again ahead of later L2 traffic, as it does after a retry of the bank.
* Beat 1 always wins its arbiter. No probe or other request can meet it there, because
  the L2 interface drives beat 1 in the cycle after beat 0 and nothing else in that cycle.
* Up to two requests are dropped each time a bank's ready falls. With the bank's
  registered ``req_ready`` first low in the cycle after edge f, they are the requests
  issued into the stage at edge f and at edge f+1, the second only if the ready is still
  low in the cycle after edge f+1.
* The L2 interface sends an L2 request only after the answer to the one before has come
  back, from the bank or from the stage, so consecutive L2 requests enter the stages at
  least eight edges apart. Fills and probes of one line therefore act in the order in
  which the cache accepted them (a fill counts from its beat 1), also when one of them is
  dropped in its stage or retried by its bank, and answers to probes of one line return
  in request order.
* The gang command and ``l2_grant`` are registered in every stage in every cycle and
  reach the bank one edge later, whatever the ready. They are never dropped. A bank
  therefore sees requests, gang commands and grants in the order and spacing in which
  the top issued them. The channel a grant reserves stays held from the grant until its
  beat 1 is in the queue, so the bank's request, which falls one edge later than without
  the stage, cannot win a second grant.
* ``cfg_swar``, ``cfg_cwar`` and ``cfg_inject`` are not delayed by the stage. SWAR and
  CWAR are stable from three edges before the configuration gang command until it has
  landed, and the stage only moves the command one edge later.
* The gang command register loads only when no store and no L2 request waits in a
  stage or a bank. A store in a stage therefore delays the gang operation until it has
  been answered, by the bank or with the stage's retry, and its alert has reached the
  conflict flags. The load-store unit does not send a gang operation while a store of
  the same context is unanswered, so the store in the stage is always another
  context's.
* Loads pass the stage while a gang operation or a way-allocation write waits and
  executes. A load that leaves the stage in the same cycle as the gang command, or
  later, is ordered after the gang operation, and one that leaves it earlier is ordered
  before it. The same holds for the configuration command (gang op 0) and the allocation
  that a load's lookup uses.
* A core request is compared with the eviction queue when it is issued into the stage.
  The eviction sequence of a line keeps its bank's ready low until after the line's beat
  0 is in the compare, so a request issued before that meets the low ready in the stage
  and is answered retry.
* After a core reset the banks raise their ready at the first edge after the reset
  ends, and the stages see it one edge later. A request accepted in the first cycle after
  the reset therefore reaches its bank two edges later than in steady operation. The
  reset has emptied the cache, so such a load cannot hit, and the load-hit latency is
  not affected.
