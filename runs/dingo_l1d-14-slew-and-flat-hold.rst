Slew misses after the ECO, and the flat hold miss at evict_ready
================================================================

The ECO database of record 10 left nine pins over the 320 ps slew limit at SS in the
sign-off run ``dingo_l1d.eco2``, and flat timing showed a hold miss of -12.3 ps at FF
from ``evict_ready`` into the evict queue, where the top's own sign-off passes. Both come
from a difference between what the flow times and what sign-off times.

Slew
----

We timed the ECO database with sign-off's parasitics (``parasitics/SS.spef`` of
``dingo_l1d.eco2``) in a session of our own, which reads the same nine pins within
0.5 ps, and then looked at each net in the layout (``build/counts/probe/slew_signoff.log``):

===============================  ==========  =====================  =========  =======
Pin                              Slew (ps)   Driver                 Wire (um)  Wire fF
===============================  ==========  =====================  =========  =======
``output2011/A`` and the net's   404.1       ``SDFHx1``, answer     122        23.7
other three pins                             queue head, bit 70
``north_span54287/A``            370.9       ``BUFx6f_R``           211        49.6
``north_span54387/A``            365.2       ``BUFx6f_R``           202        48.9
``north_span50921/A``            339.9       ``BUFx6f_R``           204        50.0
``north_span54447/A``            332.5       ``BUFx6f_R``           185        47.5
``north_span53003/A``            322.6       ``BUFx5_L``            178        45.8
===============================  ==========  =====================  =========  =======

* ``output2011/A``. The answer queue's head register drives the port buffer of
  ``probe_rsp_data`` 90 um away at the die edge, mostly on M6. The flow maps every
  register to ``SDFHx1`` and keeps the scan flops on its dont-use list, so the repair
  could not size it, and the ECO only looked at span nets.
* Span ends. Each span is a 175 um M7 wire across the south row with no row to break
  it. The ECO judged them on the router's own extraction, which gives these wires 15%
  less resistance than sign-off's (2,950 against 3,468 ohm on ``north_span54290``), and
  timed from the session the far end of that span reads 264 ps against sign-off's
  371 ps. The ECO's threshold of 200 ps stood in for that gap and missed these five.
  The two worst, at x = 589 and 594 um, also leave M7 for 34 and 25 um of M2, M4 and
  M6 near their ends, where a clean span (``north_span45270``) has under 1 um off M7.

Fix
---

``flow/dingo_l1d/eco.tcl`` now reads the sign-off command's SS parasitics of its source
database (``ECO_SPEF``) and sizes every driver of a pin over 300 ps, spans or not, to the
smallest larger size of its own kind and threshold that brings its net under 300 ps
(``BUFx6f``, ``BUFx12f``, ``BUFx16f``, ``BUFx24``; ``SDFHx2`` to ``SDFHx4``). Without
``ECO_SPEF`` it falls back to its own extraction. The scan turn of the ECO now sees a
chain that is already turned and leaves it, so the ECO can run again on its own output.
The libraries are read before the database, because read after it a driver sized to a
low-threshold ``BUFx6f`` read no slew and was taken as met.

We ran the ECO on the ECO database with sign-off's parasitics (``build/counts/eco``,
``6_0_eco.log``). It sized 34 drivers, the answer queue's register to ``SDFHx2`` and 33
span drivers: 14 to ``BUFx6f``, 16 to ``BUFx12f``, one to ``BUFx16f`` and two to
``BUFx24``. Detailed routing of the touched nets ended with no violation. The result was
written as DEF, extracted as the sign-off command extracts (OpenROAD, the same via
resistances, ``build/counts/eco/check/extract.tcl``) and timed at each corner
(``build/counts/eco/check/slew_*.log``, and ``before_*.log`` for the ECO database with
sign-off's own SPEF):

=========================  =========  =========  =========  =========  =========
Pin or figure              Before SS  Before FF  After SS   After TT   After FF
=========================  =========  =========  =========  =========  =========
``output2011/A`` (ps)      404.1      191.5      259.9      193.1      161.8
``north_span54287/A``      370.9      325.9      342.4      335.3      331.9
``north_span54387/A``      365.2      321.1      316.6      309.7      306.3
``north_span50921/A``      339.9      294.9      121.3      116.6      114.7
``north_span54447/A``      332.5      288.9      277.7      263.8      256.7
``north_span53003/A``      322.6      285.4      296.5      276.6      265.9
Pins over 320 ps           9          2          1          1          1
Setup WNS (ps)             -312.4     0.0        -312.4     0.0        0.0
Setup TNS (ns)             -170.0     0.0        -169.3     0.0        0.0
Worst hold (ps)            40.6       5.0        40.6       23.9       5.1
=========================  =========  =========  =========  =========  =========

Our session reads setup 12 ps worse and FF hold 3.6 ps worse than the sign-off command
does on the same database (-300.0 and +8.6 ps), before and after alike.

The sign-off command's electrical check on the new database (``signoff run --only
electrical``, out ``build/counts/signoff_eco_slew``, with ``final`` set to
``build/counts/eco/final``) passes all twelve slew and capacitance items, in both modes
at every corner. Its only failing item is the pending list, whose electrical row now
fails nothing and has to go::

    FAIL  electrical   13 of 14 items passed, 979 s
            fail pending/*: nothing fails under the pending row dingo_l1d:electrical: remove the row

Its worst slew is ``north_span54387/A`` at 308.9 ps (SS), 302.0 ps (TT) and 298.7 ps (FF).
Its own extraction reads ``north_span54287/A`` at 303.9 ps at SS and ``output2011/A`` at
230.7 ps, where ours read 342.4 and 259.9 ps. The two extractions run the same command
on the same DEF but disagree by up to 38 ps on these nets, and why was not found.

In our extraction ``north_span54287`` stays over the limit with the largest buffer. Its
wire, rerouted with the new driver, still has 16 um of M2 and 18 um of M6 beside 174 um
of M7, and at FF, where the driver is fast, it reads about 330 ps, so there the wire
itself is the cause. Why the router leaves M7 near the ends of this span was not looked
into.

Flat hold at evict_ready
------------------------

Flat timing read the top's own ``6_final.spef`` and the bank's sign-off SPEF. We ran it
on the ECO top with sign-off's SPEFs at both levels as well. The two extractions agree on
this path within 0.4 ps, and the miss stays:

=================================================  ===========  ============  ==========
Run (``build/counts/flat/...``)                    Reference    Capture       Hold at FF
                                                   (ps, early)  (ps, late)    (ps)
=================================================  ===========  ============  ==========
``own``: top's 6_final.spef, bank sign-off's       438.1        565.0         -12.3
``signoff``: sign-off's SPEF at both levels         445.3        573.0         -12.7
``signoff_ref``: as above, top's own reference     466.0        573.0         +8.0
Sign-off of the top alone (``func/FF/hold.rpt``)   465.8        572.9         +10.8
=================================================  ===========  ============  ==========

The input delays of the top count from the register nearest the mean clock arrival,
which the sign-off command's SDC helper picks when the constraints are read. It leaves
macros out, so at the top alone the mean is that of the top's own registers. Flat, the
banks' 31,000 registers join the mean and the helper picks another register, whose early
arrival at FF is 20.5 ps sooner. Every input of the top then reaches its registers 20 ps
early, and ``evict_ready`` into ``u_l2_if.u_evict_queue.out_data[143]`` is the one that
shows it.

``flow/scripts/flat_timing.tcl`` now reads the top's constraints with the banks as their
timing views, writes them out with the reference pins resolved (``flat_*_*.sdc`` beside
each report), relinks with the bank's netlist and reads the written constraints. The
miss goes, and the flat hold of the top at FF is +8.0 ps, 2.8 ps under sign-off's.
``scripts/flat.mk`` now reads the sign-off command's SPEF of each level at each corner by
default (``FLAT_SIGNOFF``, ``build/signoff``), passes each corner's bank view, and lets
``FLAT_BUILD`` be set. A session stops if any loaded net has no parasitics, which a
sign-off folder of another layout would cause: the sign-off run of record 09 against the
ECO netlist, for example.

The extraction does matter elsewhere. The worst flat setup path at SS, into bank 5,
reads -294.1 ps with the top's own SPEF and -318.4 ps with sign-off's.

=================  ===========  ===========  ===========  ===========
Paths, func (ps)   SS setup     SS hold      FF setup     FF hold
=================  ===========  ===========  ===========  ===========
own, design        -294.1       3.3          146.0        -12.3
signoff, design    -318.4       0.7          141.4        -12.7
signoff_ref,       -318.4       26.0         171.4        8.0
design
signoff_ref, top   -137.8       40.6         171.4        8.0
=================  ===========  ===========  ===========  ===========

``make flat-report`` still fails on the known setup misses into the banks and on the
banks' clock arrival (banks 4 to 7 up to 58.5 ps ahead of the top at FF), as before.

Unchecked and open
------------------

* ``north_span54287`` passes sign-off's check by 16 ps but misses by 22.4 ps in our
  extraction, and the difference between the two extractions was not found.
* The sign-off run read the new DEF with the GDS of the ECO database beside it, which
  the electrical check does not read. No other check ran on the new database.
* The make recipe of the ECO does not pass ``ECO_SPEF`` yet, so in the flow the ECO
  still uses its own extraction. It should name the sign-off command's SS SPEF of the
  source database.
* The flat runs here read the bank of record l1d_bank-05 and the ECO top. They were not
  repeated on the flow's default sign-off folder, which holds run E and fails the new
  annotation check against the ECO netlist.
