First bank placement
====================

The first placement of the bank with the real RTL, scan flops and the flow constraints
missed setup by 98 ps at the slow corner, with a total of -170.8 ns, so over at least 1,700
endpoints. A total that large against a worst slack under 0.1 ns points at one wide net
rather than at logic, and the scan enable is the only input that reaches every flop.
We gave it a setup exception in the flow constraints, with its reason beside it, and
placed again. The worst slack came to -1.7 ps, with the same placement settings.

The exception is only in the flow constraints, which leave the scan enable free so that
the shift paths get hold repair. The scan enable changes between shift and capture
with the clock at the shift rate, so it has no setup check at the functional period.
Its hold check stays. The sign-off modes hold it by case analysis.

Placed timing of the two runs (placed report, slow corner)::

    worst slack max -98.0
    worst slack min 6.7
    tns max -170827.3

    worst slack max -1.7
    worst slack min 3.1
    tns max -1.7

=====================  ==================  ==================
Figure                 Before              After
=====================  ==================  ==================
Stage reached          placement           placement
WNS (ps, SS)           -98.0               -1.7
TNS (ps, SS)           -170,827.3          -1.7
Hold WNS (ps)          +6.7                +3.1
Overflow               not routed          not routed
DRC count              not routed          not routed
Design area (um2)      16,483 (57%)        16,475 (57%)
=====================  ==================  ==================

Inputs: the bank RTL of the first full bank, four scan chains of 958 flops, the flow
constraints without and then with the scan enable exception, and the placement settings
of the bank's configuration (density 0.60, timing and routability driven).

Unchecked: the path report of the first run was overwritten by the second, so the
attribution to the scan enable rests on the size of the total and on the fix, not on a
kept report. Both runs used RTL that has since changed.
