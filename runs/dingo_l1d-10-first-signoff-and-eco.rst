First whole sign-off of the top, and the ECO that follows it
===========================================================

The routed top of record 09, run E, went through a whole ``signoff run`` in both modes,
with the banks' own sign-off power (74.08 mW each) and the supply bumps of the
integration notes as the IR sources. The run took 2 hours 20 minutes, most of it in
DRC over 740 windows.

Sign-off of run E
-----------------

==============  ==============  ============================================================
Check           Result          Cause
==============  ==============  ============================================================
structure       4 of 6          unread address and APB bits and zero line-offset outputs not
                                yet listed
crossings       1 of 2          the 100 crossings not yet listed
equiv, rtl      5 of 6          seven banks' ``scan_in[0]`` driven by a top flop, where the
                                RTL has the scan input port
electrical      7 of 13         ten span ends over the 320 ps slew limit at SS
                                (``north_span55049/A`` 418 ps)
slack           31 of 33        setup -300 ps at SS, 2,199 of 21,703 endpoints; two L2
                                outputs 12.6 ps over their budget
ir              0 of 2          VDD 4.27% and VSS 5.36% against 2.0%
exceptions      2 of 3          the bound from ``apb_presetn`` to ``clk`` matches no path
drc             3 of 7          10,407 markers in the supply grid's via stacks, in 740 of
                                3,698 windows: V6.S.1-2-3 7,776, M6.W.2 1,400, M7.W.2 722,
                                V7.M7.EN.1 509
levels          0 of 1          the bank's report said FAIL, from its run on the unfinished
                                bench
record          error           the run was made without ``--record``
others          pass            lock, size, design, placement, bench, coverage, grid,
                                macros, gatesim, power, parasitics, corners, mutants,
                                lvs, clocks, constrained, sdc, routing
==============  ==============  ============================================================

The verdict and the figures of the run::

    SIGNOFF FAIL dingo_l1d (not signed off): 19 passed; failed: equiv, rtl, structure,
    crossings, ir, drc, slack, electrical, exceptions, levels, record
    power_mw=605.76 setup_slack_ns=-0.300005 hold_slack_ns=0.008782 clock_latency_ns=0.823
    clock_skew_ns=0.089 port_skew_ns=0.015 ir_drop_pct=5.356 drc_violations=10407
    router_violations=0 placed_cells=69348 all_levels_cells=197979 mutants_percent=96.7

The worst setup path::

    fail setup/func/SS: -0.30001 ns (at least 0), u_l2_if.send_state[0]$_DFFE_PP_/QN to
    g_bank[5].u_bank/req_data[1]; 2199 of 21703 endpoints miss, by 163.6 ns in all

The DRC markers that the report names lie in the via stacks of the supply grid. Where
the M9 straps meet the banks' M6 straps, and where the top's M5 straps meet its M8
straps, the stacked vias leave M6 and M7 pads as wide as the upper strap (1.6 um), over
the 0.64 um that M6 and M7 allow, and V6 cuts closer than 45 nm. A grid with narrow M7
straps between M6 and M8 (the sign-off command's notes on closing, section asap7) is the
fix. It changes the grid, and was not tried in this run.

The IR figures come from the banks' supply pins. The top's own cells see at most
11.6 mV on VDD (1.7%) and 30.8 mV on VSS (4.4%) in ``ir/NET.voltage.csv``, against
29.9 and 37.5 mV at the banks. Each bank draws 106 mA through the via stacks under the
1.6 um M9 straps, which stand 20 um apart.

Fixes
-----

* structure and crossings: the sign-off configuration lists the ignored address bits,
  the unused APB write bits and the zero line-offset bits, each with its rule from the
  interface specification, and the five crossing schemes of the handshakes and resets.
  Both pass on the routed top.
* exceptions: the dead bound from ``apb_presetn`` is removed from the constraints, and
  the scan ports in functional mode are bounded by half the shift period.
* rtl, equiv and electrical: a scripted ECO on the routed database
  (``flow/dingo_l1d/eco.tcl``, ``make top-eco``), described below.

ECO
---

The ECO works on run E's routed and filled database and routes only what it changes:

* Each of chains 0 to 6 is turned round on its own wires. The scan input port feeds
  the bank again, the bank's chain and the second half of the strip follow, and the
  first half of the strip comes last, ahead of the scan output. The hold buffers
  behind each scan input go, because neither sign-off mode checks hold on the scan
  inputs, and BUFx4 repeaters stand at most 120 um apart on the three new connections
  of each chain.
* Twelve span drivers are sized back to BUFx6f. They were found by a full extraction in
  the ECO session with the slew limit taken at 200 ps, because sign-off read 418 ps
  where that extraction reads 290 ps.

A first form of the ECO moved buffers that also drove functional loads onto the scan
input, which the routed timing report showed as ``scan_in[3]`` reaching ``g_bank[4]``'s
``req_data``; the walk now stops at the first buffer that drives anything besides the
scan path. A second form kept the hold buffers, and the bank's path from its scan
input then missed the functional mode's bound by 400 ps.

Detailed routing of the changed nets ended with no violation. On the ECO's database:

=============  ======================  ======================================================
Check          Run E                   After the ECO (``--only``, out ``dingo_l1d.eco2``)
=============  ======================  ======================================================
rtl, equiv     5 of 6                  pass
structure      4 of 6                  pass (configuration)
crossings      1 of 2                  pass (configuration)
electrical     10 pins over at SS      9 pins over at SS, worst ``output2011/A`` 405 ps; two
                                       span ends still over at TT (341 ps)
slack          -300 ps, 2,199 ends     -300 ps, 2,203 ends; the two L2 outputs 12.5 ps over
grid, routing  pass                    pass
exceptions     2 of 3                  pass (constraints)
clocks, sdc,   pass                    pass
constrained
placement,     pass                    pass
corners,
parasitics
=============  ======================  ======================================================

The slew misses that are left sit on the answer queue's path to ``probe_rsp_data`` and
on two span ends that the ECO's own extraction read under its 200 ps threshold.

Unchecked and open
------------------

* No whole sign-off has run on the ECO's database. The checks that the ECO touches ran
  on it with ``--only``, and DRC, LVS, IR, power, bench, gatesim, coverage and mutants
  stand from the run on E.
* Top setup misses by about 300 ps on the request paths to the far banks, and the IR
  drop at the banks' pins is over twice its share.
