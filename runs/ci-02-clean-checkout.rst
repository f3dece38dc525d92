Continuous integration from a clean checkout, bench beside the layout steps
==========================================================================

``bash .ci/run`` ran once on a fresh clone of commit 8da92ad, with ``build/`` a link to
an empty folder and ``HOME`` set to an empty folder; the rest of the environment was the
session's, and pytest was already installed, so its install step did nothing. It started
at 17:26 UTC, after the release runs had ended, with nothing else running. Since record
ci-01, the two bench steps run in the background beside the mutants (the bank's on three
threads, the top's on six), and the other steps run one by one in the foreground.

=================  ============  ===============================================
Step               Result        Seconds in the foreground
=================  ============  ===============================================
lock               passed        1
pytest             passed        10
bank-place         passed        82
bank-equiv         passed        12
floorplan-check    passed        2
early-bank         passed        112
bank-abstract      passed        6
early-top          passed        190
bench-bank         passed        0 (ended in the background: 14 of 14 items,
                                 coverage 3 of 3, at 249 s)
bench-top          passed        0 (15 of 15 items, coverage 3 of 3, at 307 s)
mutants-bank       passed        273 of waiting (its check ended at 686 s)
mutants-top        passed        401 of waiting (its check ended at 1,086 s)
=================  ============  ===============================================

``ci: 12 passed, 0 failed`` in 1,090 s, about 18 minutes, within the aim of about 20
minutes (record ci-01 took 1,936 s). The top's mutants are now the longest step, and
the run ends when they do.
