Top ECO: the store port opens after the reload
==============================================

Release 1.2 keeps the store port shut after a core reset until the reload of the
configuration has landed (``eco/store_open-rtl.patch``). On release 1.1's routed top
this is an ECO of three cells, ``flow/dingo_l1d/eco_release_1_2.tcl``: an inverter of the
gang control's reload flop (``u_gang_ctl.alloc_loaded``, which shows only QN) and two
AND gates, one between ``st_req_valid`` and every load of that port's net, one ahead of
the output buffer of ``st_req_ready``. The cells are placed at the centre of the cells
that they join with every start cell locked, and only their nets may be buffered.

A first mend took the stores held for the reload out of the arbiters' age check. It
changes the select of all eight arbiters, which after synthesis is spread over cells
that the ports' logic shares, so its ECO would have meant copying the fan-in of every
request-stage register behind them. The port's rule gives the same outcome at the ports
with three cells.

Trial
-----

On release 1.1's routed top of this machine's ``make top-budget``, with release 1.0's
bank views. The stage removed the fill (569,607 cells), added the three cells, routed
6 nets again and ended with 0 violations, in 12 s at 8 threads.

==========================================================  ==========  ==========
Path, SS, the router's own extraction, port delays from     Release     With the
the registers' mean clock arrival                           1.1         ECO
==========================================================  ==========  ==========
``u_core_reset`` synchronizer to ``st_req_ready``            +131.2 ps   +120.1 ps
``st_req_valid`` to ``u_st_port.head_local``                 +121.8 ps   +83.8 ps
``u_gang_ctl.alloc_loaded`` to the store port's registers    none        +404.6 ps
==========================================================  ==========  ==========

The sign-off command's frozen check against release 1.1's final DEF (keep ports, pins,
pin order, outline, clock tree and placement) passed 6 of 6 items and counted 3 cells
added, 0 removed, 0 resized, 0 moved and 36 nets rerouted; the top's ECO configuration
takes these as its goals (``signoff/dingo_l1d_bank_eco.toml``, rerouted nets at most 50).

The routed top's netlist (taps and scan outputs left out) was proved equal to the
patched RTL, the banks as black boxes and ``scan_en`` held at 0: EQUIVALENT in 16 s.
Release 1.1's routed netlist against the same RTL is NOT-EQUIVALENT at ``st_req_ready``,
so the proof sees the change. ``make eco-top-equiv`` runs this proof in the flow.

With release 1.2's bank
-----------------------

The first partial sign-off of the ECO'd top with release 1.2's bank (``--only
frozen,slack,electrical``) failed electrical: 22 pins over the slew limit in each mode,
worst ``g_bank[2].u_bank/gang_ctx[1]`` at 387.3 ps against the bank pin's 275.8 ps, and
``st_req_valid`` meeting logic with no buffer. Release 1.2's bank reaches ``gang_ctx[1]``
through a longer wire to its input buffer (16.6 fF at the pin, 2.2 fF in release 1.0's
bank), and ``cfg_inject[0]`` and ``scan_out[0]`` of the south banks read slow too. The
valid gate had gone onto the port net itself, since the walk to the port's buffer did not
allow for the port's own terminal.

The ECO now puts its valid gate behind the port's buffer, and gives every bank pin whose
slew on the router's extraction is over 85% of its limit (the bank's Liberty limit for an
input, 320 ps for an output) a BUFx4 next to it: 11 pins (``gang_ctx[1]`` and
``cfg_inject[0]`` of banks 0 to 3, ``scan_out[0]`` of banks 0, 2 and 3). A first cut at a
flat 230 ps caught 6,304 pins and was dropped.

====================================  =================  =====================
Partial sign-off of the top           first ECO          with the pin buffers
====================================  =================  =====================
frozen                                pass, 3 added      pass, 14 added, 0
                                      (release 1.0       moved or resized, 46
                                      bank)              nets rerouted
electrical                            FAIL, 22 pins      pass, 13 of 13
slack, setup SS / hold FF             +6.0 / +8.8 ps     +6.0 / +8.8 ps
====================================  =================  =====================

The top's configuration takes 14 cells added and at most 60 nets rerouted as its goals.
The routed netlist with both changes is still proved equal to the patched RTL
(``make eco-top-equiv``, EQUIVALENT).

What was not run
----------------

No whole sign-off of the top with the ECO had run when this record was written.
