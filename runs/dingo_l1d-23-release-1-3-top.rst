Top of release 1.3: the ECO with the new bank
=============================================

Release 1.3 changes only the bank (records bench-10, l1d_bank-12). The top is release
1.1's routed top with the ECO of ``flow/dingo_l1d/eco_release_1_2.tcl``: the store port
gated by the reload flop, and a BUFx4 beside every bank pin whose slew on the router's
extraction is over 85% of its limit. The script reads the limits from the bank's slow
Liberty view, so the pins that it buffers follow the bank that it is given.

Trial
-----

On this machine's ``make top-budget`` (release 1.1's routed top, rebuilt; the layout
flow's own report read -51.2 ps of setup, as in record release-02) with the bank of
record l1d_bank-12, ``make eco-top eco-top-equiv`` at commit 4da9141.

With release 1.3's bank the script buffers 15 pins, all gang inputs of the south banks:
``gang_ctx[1]``, ``gang_op[0]``, ``gang_op[1]`` and ``gang_valid`` of banks 0, 2 and 3,
and ``gang_ctx[1]``, ``gang_op[0]`` and ``gang_valid`` of bank 1. With release 1.2's
bank it buffered 11 (``gang_ctx[1]`` and ``cfg_inject[0]`` of banks 0 to 3,
``scan_out[0]`` of banks 0, 2 and 3). The stage added 18 cells, routed 36 nets again and
ended with 0 violations.

====================================  =====================  =====================
Partial sign-off of the top           release 1.2's bank     release 1.3's bank
(``--only frozen,slack,electrical``)  (record dingo_l1d-22)
====================================  =====================  =====================
frozen against release 1.1's top      pass, 14 added, 0      pass, 18 added, 0
                                      moved or resized, 46   moved, resized or
                                      nets rerouted          removed, 53 nets
                                                             rerouted
electrical                            pass, 13 of 13         pass, 13 of 13
slack, setup SS / hold FF             +6.0 / +8.8 ps         +6.0 / +8.8 ps
====================================  =====================  =====================

The top's configuration (``signoff/dingo_l1d_bank_eco.toml``) now takes 18 added cells
as its goal, with none moved or resized and at most 60 nets rerouted. The routed top's
netlist, taps and scan outputs left out, is proved equal to the patched RTL with the
banks as black boxes and ``scan_en`` held at 0 (``make eco-top-equiv``, EQUIVALENT).

Not checked
-----------

* The top's worst slacks did not change with the bank's 5 ps later clock insertion.
  The paths behind them were not read; flat timing in the release run checks the bank
  pins in every placement.
