Continuous integration of release 1.2 from a clean checkout
===========================================================

``bash .ci/run`` ran on a fresh clone of commit 5e1379b, with ``build/`` a link to an
empty folder and ``HOME`` set to an empty folder; the rest of the environment was the
session's. It started at 06:54 UTC, beside the layout of release 1.1's top in the
release run of record release-03 (four threads), and ended at 07:09. Since record ci-02
it makes the patched copy of release 1.2 first, runs the bench, coverage and mutants on
the release's configurations, proves the ECO logic and runs the two-bit stuck word
cases on release 1.0 (which must fail) and on the ECO.

A first start, ten seconds earlier, was stopped by hand because it ran with an emptied
environment; some of its processes lived on and wrote into the same build folder, and
its mutant steps failed on files that the other run had removed. Its log was discarded
and the run below began in an emptied folder once they had ended.

=================  ============  ===============================================
Step               Result        Seconds in the foreground
=================  ============  ===============================================
lock               passed        1
pytest             passed        7
bank-place         passed        42
bank-equiv         passed        5
floorplan-check    passed        1
early-bank         passed        75
bank-abstract      passed        6
early-top          passed        165
stuck-rtl          passed        9
stuck-mutant       passed        5
eco-bank-equiv     passed        66
uncorr-release     passed        8 (119 of 212 points fail on release 1.0)
uncorr-rtl         passed        14
bench-bank         passed        0 (ended in the background: 15 of 15 items,
                                 coverage 3 of 3)
bench-top          passed        0 (16 of 16 items, coverage 3 of 3)
mutants-bank       passed        229 of waiting (28 of 30, 16 of 20)
mutants-top        passed        295 of waiting (its check ended at 924 s)
=================  ============  ===============================================

``ci: 17 passed, 0 failed`` in 928 s, within the aim of about 20 minutes. The top's
mutants check names survivor 15, the mutant that drops ``|busy_in`` from the gang
control's wait, and survivor 93 of the control draw; the bank's survivors are those of
release 1.0. Commit 9b3c8f8 and later add ``uncorr-mutant`` (about 10 s, run alone:
passes, record bench-06), which this run did not have.
