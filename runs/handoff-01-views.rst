Hand-off views from the final databases
=======================================

``make handoff`` builds every view that the cache is handed over with, from the routed
bank and the routed top after its ECO, into ``build/handoff``. This first run read the
top of record dingo_l1d-16, run B, after its ECO, and the bank of record l1d_bank-07. The
top will be routed again, so the views must be built once more from that database
before they are handed over.

Views
-----

Each view comes from its own make rule, and ``make handoff`` runs them all. The layout
sessions run on one thread and write one corner each.

==========================  ==================================  ===========================================  =========
View                        File under ``build/handoff``        Made by                                      Size (MB)
==========================  ==================================  ===========================================  =========
Bank LEF                    ``l1d_bank/l1d_bank.lef``           the bank's ABSTRACT rule, copied             0.12
Bank Liberty SS, FF, TT     ``l1d_bank/l1d_bank_*.lib``         the bank's ABSTRACT rule, copied             2.3 each
Bank budget                 ``l1d_bank/l1d_bank.budget.sdc``    ``scripts/bank_budget.py``                   0.002
Bank netlist                ``l1d_bank/l1d_bank.v``             the bank's routed netlist, copied            4.3
Bank SPEF SS, FF            ``l1d_bank/l1d_bank_*.spef``        the sign-off command's extraction, copied    70.0 each
Top GDS                     ``dingo_l1d/dingo_l1d.gds``         the ECO's GDS with the banks, copied         311.8
Top LEF                     ``dingo_l1d/dingo_l1d.lef``         ``write_abstract_lef`` in the SS session     0.33
Top Liberty SS, FF          ``dingo_l1d/dingo_l1d_*.lib``       ``write_timing_model``, a session a corner   6.0 each
Logical netlist             ``dingo_l1d/dingo_l1d.v``           ``write_verilog`` without fill, decap, tap   11.2
Physical netlist            ``dingo_l1d/dingo_l1d_physical.v``  ``write_verilog -include_pwr_gnd``           51.7
SPEF SS, FF                 ``dingo_l1d/dingo_l1d_*.spef``      the sign-off command's extraction, copied    293.7 each
SDC func, shift             ``dingo_l1d/dingo_l1d.*.sdc``       ``write_sdc`` after both corners are read    0.89, 0.37
South pin order             ``dingo_l1d/*.south_pins.txt``      ``scripts/south_pins.py``                    0.05
Flat timing                 ``flat/flat_{func,shift}_*``        ``make flat-timing``, copied                 0.4 in all
==========================  ==================================  ===========================================  =========

The top's LEF is 860 x 430 um with 2,037 signal pins and the VDD and VSS straps on M9.
The logical netlist holds 74,341 instances (eight of them banks) and equals the flow's
own ``6_final.v`` but for that file's first comment line. The physical netlist adds
13,144 tap cells and 571,586 fill and decap cells. The Liberty views give the top as
one cell of 2,037 pins. Their area is the cells' (142,546 um2), not the outline's, as
it is in the bank's views.

The pin order and the bank budget are committed under ``handoff/``. ``make
handoff-update`` copies the built ones there, and the ``[[rebuilt]]`` entries of both
sign-off configurations make sign-off compare the committed files with the ones just
built.

Bank budget
-----------

The bank's port delays live in ``constraints/l1d_bank.common.tcl`` (section PORT
BUDGET), which the bank was closed and signed off against. The budget is generated
from there: the timer reads ``constraints/l1d_bank.func.sdc`` on the bank's routed
netlist with no clock tree, writes the constraints out, and ``scripts/bank_budget.py``
keeps the clock, the port delays, drivers and loads, one line for each value. It fails
when a port of the bank's abstract lacks a late or early delay, or when a delay counts
from a pin of the layout instead of the clock. The committed file gives 850 ps on
every input and 550 ps on every output, with 0 ps early, as the budget table of the
*Partition budget* document does.

The same figures are restated in the bank's sign-off configuration (``[[timing.port]]``,
which also feeds ``make flat-report``), in the *Partition budget* and in the *Design
plan*. A rebudget changes the constraint file, and those three must follow it.

South pin order
---------------

``scripts/south_pins.py`` reads the PINS section of the top's final DEF, takes the pins
whose shape touches the south edge, sorts them west to east and compares the names with
the south edge of the *Interface specification*'s port tables, as ``scripts/pin_order.py``
orders them. It writes the list only when the two agree. On this top all 1,954 pins are
in that order, ``ld0_req_valid`` at 9.996 um, ``clk`` at 429.996 um and
``probe_rsp_beat`` at 849.996 um.

To show that it fails, the placements of ``st_req_spec`` and ``st_req_ctx[1]`` were
swapped in a copy of the DEF's header and pins (``build/handoff_bad/swapped.def``)::

    south_pins: the south edge differs from the specification at position 671:
    st_req_spec where st_req_ctx[1] belongs (1954 pins placed, 1954 specified)

It exited 1 and wrote nothing. The tests in ``tests/test_south_pins.py`` and
``tests/test_bank_budget.py`` hold both generators to such inputs.

What the sessions needed
------------------------

* With both corners loaded, the written SDC named the slow library on every driving
  cell (``set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``), and the
  FF session stopped on it. The mode SDCs are now written without the library, so that
  each corner takes its own buffer.
* The top's constraints put the driving cell on the clock ports too, and have no switch
  for it as the bank's have. The view sessions leave those two lines out of the written
  functional SDC before the model is written. In this run a slow view written with them
  (``build/so_probe/top``) came out the same as the one without them, table for table.
* A top routed again keeps its net names, so an older extraction would still annotate
  every net and pass the sessions' check for unannotated nets. The hand-off therefore
  refuses an extraction of either level that is older than its routed database. Given
  two empty SPEF files dated the day before, it stopped with
  ``build/handoff_bad/old_SS.spef is older than .../eco/6_final.odb``.
* The timing model leaves out exceptions with ``-through`` or ``-to``, so it may be
  tighter than the top's own timing on those paths.

Runs
----

All runs are in the build folder of a work tree that holds copies of the top's ECO
database and of its sign-off SPEF. The layout was held (``-o`` on the top's ECO GDS and
the bank's final GDS and LEF), the top's SPEF was given as ``HANDOFF_TOP_SPEF`` and
``FLAT_TOP_SPEF``, and the bank's sign-off SPEF of record l1d_bank-07 as
``FLAT_BANK_SPEF``. Folders below are relative to that build folder.

================================================  ========================================  ==========================
Run                                               Folder or log                             Result
================================================  ========================================  ==========================
``make handoff``, first                           ``handoff_run1.log``                      FF Liberty stopped (above)
``make handoff``, second                          ``handoff_run2.log``, ``handoff/``        every view, 5 min 34 s
``make handoff``, with the age check              ``handoff_run3.log``, ``handoff/``        every view, 4 min 38 s
``make handoff``, last, on the committed scripts  ``handoff_run4.log``, ``handoff/``        every view, 5 min 1 s
``make handoff-update``                           ``handoff/`` in the work tree             two files committed
``south_pins.py`` on a swapped DEF                ``handoff_bad/``                          exit 1, as above
SPEF older than the top                           ``handoff_bad/old_spef.log``              make stopped, as above
``signoff run ... --only rebuilt``, bank, last    ``signoff_handoff/l1d_bank.rebuilt``      PASS, 1 of 1
``signoff run ... --only rebuilt``, top, last     ``signoff_handoff/dingo_l1d.rebuilt``     PASS, 1 of 1
``signoff run ... --only lef``, bank and top      ``signoff_handoff/*.lef.out``             refused, exit 2
================================================  ========================================  ==========================

The flat timing within ``make handoff`` gave the figures of the second flat run in the
*Partition budget* again (``build/handoff/flat``, worst slack in ps):

======  ======  ========  ======
Mode    Corner  Setup     Hold
======  ======  ========  ======
func    SS      -7.4      +14.4
func    FF      +244.8    -0.2
shift   SS      +4,108.2  +23.3
shift   FF      +4,557.3  +5.6
======  ======  ========  ======

The setup miss runs from bank 7's ``rsp_data[37]`` into the ld0 response queue, and the
hold miss from ``st_req_addr[26]`` into the store port's head register.

Not checked
-----------

* No sign-off check shows that an abstract is true of its layout. The sign-off command
  has no ``lef`` check for a block (``--only lef`` is refused with exit 2), and its
  ``macros`` check, in a whole run of the top only, compares the bank's LEF with the
  layout that the top was made with. The top's own LEF is checked by nothing.
* ``make flat-report`` was not run inside ``make handoff``, because it fails on the two
  misses above. The reports are handed over as they are.
* The SS and FF SPEF of each level are one extraction: the sign-off command uses one set
  of rules on ASAP7, and its two files are equal.
* The bank's views were copied, not written again here, because the bank's build is
  held. Their stamp equals a fresh hash of the bank's final database, so they are that
  database's views.
* The bank's SPEF is the one that the flat timing read, with every loaded net
  annotated. It comes from the bank's recorded sign-off, outside this build folder.
