Bank ECO logic from the patched synthesis
=========================================

Release 1.2's mends of the bank add 273 flops and change the next state of many more
registers, too much to write the ECO logic by hand as for review finding R4-1 (record
l1d_bank-09). This run tried to take it from the patched synthesis by script: compare
release 1.0's synthesized netlist with the patched one register by register, copy the
fan-in cones of the changed registers and the new flops into release 1.0's routed
bank, and sweep the gates left dead.

Method
------

Both netlists were cut at flop, clock-gate and macro pins and at the ports, and every
end point was compared: 4,096 random patterns first, then one miter of the rest, proved
with ABC's ``iprove`` on AIGER. An end point counted as equal only when the proof said
so. A cone net proved equal to a net of the routed netlist was read from that net
instead of being copied. New flops were built as scan flops, put on the clock net of
the nearest start flop behind the same clock gate, and stitched into the chain after
the nearest start flop.

Results
-------

==============================  ==============  =================  ==================
Patch set                       Changed ends    ECO cells (flops)  Dead cells swept
==============================  ==============  =================  ==================
R4-1 alone                      39              364 (0)            87
every release 1.2 mend          189, 273 new    2,438 (273)        823
==============================  ==============  =================  ==================

For R4-1 alone the changed ends were exactly the 39 of the hand-written ECO. In both
cases release 1.0's netlist with the generated logic was proved equal to the patched
RTL (EQUIVALENT, exit 0), and release 1.0's alone was NOT-EQUIVALENT.

Layout: R4-1 alone routed with 0 violations, but the flow's report read -113.4 ps of
setup and a partial sign-off (slack, electrical) -85.2 ps at SS, ``row2_state[8]`` to
``write_mask_q[0]``, on 15 of 10,844 endpoints; the hand-written logic had reached +7.5
ps after nine tuned runs. With every mend, 1,079 cells were legalized up to 31.7 um (12
rows) from their place in the full bank, the stage's estimate read -539 ps, and detailed
routing ended with 23,191 violations.

Decision
--------

The bank, at 56% in its frozen outline with no spare cells, cannot take 2,400 cells and
273 flops as an ECO. Release 1.2's bank is laid out again by its own flow from the
patched RTL with release 1.0's floorplan, pin, macro and grid scripts (record
l1d_bank-11). The scripts of this trial were not kept in the repository; the
hand-written R4-1 ECO stays in ``eco/`` and ``flow/``, outside the build.
