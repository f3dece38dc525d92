Continuous integration from a clean checkout
============================================

``bash .ci/run`` ran once on a fresh clone of commit 4be1a7e with an empty build folder
and an empty ``HOME`` (no other environment than ``PATH``). It installs what it needs,
runs the mutants of both levels in the background on three threads each, and the other
steps one by one.

=================  ============  ========
Step               Result        Seconds
=================  ============  ========
lock               passed        1
pytest             passed        12
bench-bank         passed        396
bench-top          passed        481
bank-place         passed        104
bank-equiv         passed        12
floorplan-check    passed        3
early-bank         passed        177
bank-abstract      passed        17
early-top          passed        385
mutants-bank       passed        in the background
mutants-top        passed        in the background
=================  ============  ========

``ci: 12 passed, 0 failed`` in 1,936 s, about 32 minutes. The steps in the foreground
take about 1,590 s. The top's mutants end last, about six minutes after them. The two
bench steps, which run the eleven bench runs with coverage, take 877 s between them.

The aim of about 20 minutes is not met. Running the two bench steps side by side, as
the mutants already run, is the next thing to try; it was not tried.
