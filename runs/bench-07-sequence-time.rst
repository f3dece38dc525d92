Longest busy time of a bank sequence
====================================

The *Interface specification* (section Timing) gives the longest time for which one
sequence keeps its bank's ``req_ready`` low while the L2 takes every eviction and probe
answer at once, so that a user can tell a slow answer from a hang. The figure is derived
from release 1.0's RTL, step by step through the sequencer and the eviction channel, and
a directed simulation reached it.

Eviction channel
----------------

A bank asks for the channel with ``l2_req`` and reads its line only after ``l2_grant``.
Grants go round robin on a registered copy of the requests, and the pointer moves past
the bank granted, so each other bank has at most one line ahead of a waiting bank. A
grant needs the channel free and at most one beat in the queue; with ``evict_ready``
held high the queue never holds more than one beat. Each line takes a slot of 9 cycles
from its grant to the next: the request stage and the bank register the grant (2), the
bank reads the line and sends beat 0 (3), beat 1 reaches the pins and the interface's
beat stage (2), the channel frees (1) and the next grant follows (1). A grant wait is
therefore 5 + 9n cycles with n, 0 to 7, the lines ahead.

Worst case
----------

A version creation for a Normal line outside the context's ways, with dirty victims in
both the c-way and the s-way, each behind one line of each of the other seven banks:

===========================================  ======  ==============================================
Step                                         Cycles  Why
===========================================  ======  ==============================================
drain                                        5       stages 1 to 3 empty; a fill's beat 1 can enter
                                                     one edge after the ready falls
plan c-way and s-way                         2
first victim: start to evict                 6       tag read, capture, partner check
first victim: grant wait                     68      5 + 7 x 9
first victim: beats and invalidation         4
next victim                                  1
second victim: start to evict                6
second victim: grant wait                    68      5 + 7 x 9
second victim: beats and invalidation        4
copy: read both halves, write both ways      4       ready rises as the step returns to idle
total                                        168
===========================================  ======  ==============================================

In general T = d + 27 + W1 + W2, with the drain d from 1 to 5 and each grant wait W
from 5 to 68; with no other traffic T is 38. A version creation meets no ECC step.
Fills with a victim (about 86 cycles), probes (about 85) and scrub sequences (about 118
with a scrub in each way) are shorter; those are derived only. Nothing else in the
sequencer waits without bound while ``evict_ready`` is high. A probe sequence also
waits for ``probe_rsp_ready``.

Simulation
----------

A directed bench on ``dingo_l1d``, outside the project's testbench, filled sets 1 and 2
of every bank with dirty lines and sent a speculative store of context 0 to bank 7's
line in way 7, while banks 0 to 6 ran one-victim version creations timed to ask on the
same edges and a fill stretched the drain. It reached 168 cycles, with grants every 9
cycles, 38 with no other traffic and 101 with one full wait; no run of a sweep of 1,080
timing variations went above 168. The same bench on the copy patched for review finding
R4-1 gave 168; it was not run with release 1.2's later mends. That bench is not kept in
the repository, so the figure rests on the derivation above.
