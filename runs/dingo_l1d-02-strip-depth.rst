Strip depth and bank keep-out
=============================

The global route of the first real placement overflowed M2, M4 and M6 in the middle of
the 75 um strip and along the whole channel between the bank rows (11.0% of the die over
capacity). We deepened the strip to 90 um, which gives the east-west buses 20% more
tracks, and widened the outline to 860 x 430 um to keep it 2:1. The banks and channels are
unchanged and the two end margins take the extra width (48 um each). The full adder was
also barred from synthesis in this pair of runs, which removed the hash paths from the
top of the list.

The deeper strip cleared the strip itself but not the channel between the rows, where
repair buffers had been placed. We then kept rows 6 um away from every bank side instead
of 2 um above and below. That closes the channel between the rows to cells, so the north
banks' buses have its tracks to themselves, and leaves a lane for pin access under the
south row.

Trial global route after the keep-out change::

    M2   3796600   924591   24.35%   2 / 0 / 1661
    M4   3479039  1025265   29.47%   3 / 0 / 4537
    M6   2397546   790509   32.97%   2 / 0 / 3390
    congestion: worst gcell (334.0, 35.3)-(336.3, 37.6) um at 107%, 0.2% of the die over 100%

=====================  ==============  ==============  ==============
Figure                 75 um strip     90 um strip     90 um, 6 um
                                                       keep-out
=====================  ==============  ==============  ==============
Stage reached          placement       placement       placement
WNS (ps, SS)           -1,677.5        -1,010.1        -1,113.2
TNS (ps, SS)           -2,873,140.1    -2,394,443.1    -1,057,296.1
Hold WNS (ps, FF)      +5.6            +2.9            +2.3
Overflow (GRT tracks)  424,844         256,191         10,827
Die over capacity      11.0%           3.9%            0.2%
DRC count              not routed      not routed      not routed
Design area (um2)      246,348         246,176         244,782
=====================  ==============  ==============  ==============

Inputs: the same top RTL and real bank views as the second run of the first record, the
flow constraints, and the floorplan changes above. The last two runs used a scratch copy
of the synthesis script with the full adder barred, which the team's script later took as
an option. The worst slack went up slightly in the last run because the worst path moved
to another request bus. Nothing was routed in detail.
