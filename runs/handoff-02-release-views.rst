Hand-off views of release 1.0
=============================

``make handoff`` ran in the folder of the release run (record release-01), at commit
053a632, 15:45 to 15:48 UTC, after ``make signoff`` had ended. It read the bank at its
sign-off and the top after its ECO, both rebuilt from a clean checkout in that run, and
the sign-off command's extraction of both levels from their recorded runs. Nothing was
rebuilt before the views: every stage's inputs were unchanged. The rules are those of
record handoff-01; each layout session runs on one thread and loads one corner.

==========================  ==================================  =========
View                        File under ``build/handoff``        Size (MB)
==========================  ==================================  =========
Bank LEF                    ``l1d_bank/l1d_bank.lef``           0.12
Bank Liberty SS, FF, TT     ``l1d_bank/l1d_bank_*.lib``         2.3 each
Bank budget                 ``l1d_bank/l1d_bank.budget.sdc``    0.003
Bank netlist                ``l1d_bank/l1d_bank.v``             4.3
Bank SPEF SS, FF            ``l1d_bank/l1d_bank_*.spef``        70.3 each
Top GDS                     ``dingo_l1d/dingo_l1d.gds``         278.5
Top LEF                     ``dingo_l1d/dingo_l1d.lef``         0.33
Top Liberty SS, FF          ``dingo_l1d/dingo_l1d_*.lib``       5.9, 6.0
Logical netlist             ``dingo_l1d/dingo_l1d.v``           11.0
Physical netlist            ``dingo_l1d/dingo_l1d_physical.v``  51.3
SPEF SS, FF                 ``dingo_l1d/dingo_l1d_*.spef``      242.9 each
SDC func, shift             ``dingo_l1d/dingo_l1d.*.sdc``       0.86, 0.37
South pin order             ``dingo_l1d/*.south_pins.txt``      0.05
Flat timing                 ``flat/flat_{func,shift}_{ss,ff}``  0.4 in all
==========================  ==================================  =========

The top's LEF is 860 x 430 um with 2,037 signal pins and the VDD and VSS straps. The
logical netlist holds 71,391 instances, the 71,383 placed cells and the eight banks; the
physical netlist holds 655,208 with taps, fill and decap. The top's Liberty gives an
area of 142,304 um2 (the cells', as in handoff-01).

Each Liberty view was written in a session with one corner loaded. The mean of the first
200 rising-delay tables is 459 ps in the bank's SS view, 313 ps in TT and 221 ps in FF,
and 601 ps and 332 ps in the top's SS and FF views, so no fast view carries the slow
corner's delays.

The committed pin order (``handoff/dingo_l1d.south_pins.txt``) and bank budget
(``handoff/l1d_bank.budget.sdc``) equal the built ones byte for byte (``cmp``), and the
``rebuilt`` check of both recorded sign-off runs and both release runs passed on them.
The flat timing reports are those of the own checks of record release-01.
