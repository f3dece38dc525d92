Continuous integration of release 1.2 with the six mends
=========================================================

``bash .ci/run`` ran on a fresh clone of commit 52ee227, with ``build/`` a link to an
empty folder and ``HOME`` set to an empty folder, from 06:24 UTC beside the release run
of record release-04 (up to twelve threads), and ended at 06:57 with 24 of 24 steps
passed. Since record ci-03 it proves the placed bank's netlist (``bank-equiv-placed``),
runs the way-select probe and the latency check (``latency-check``), places release
1.2's bank and proves its netlists and checks its floorplan (``eco-bank-place``),
synthesizes the patched top and proves it (``eco-top-synth``), and runs the bench cases
of the six mends on release 1.0, where each must fail, and on the patched copy
(``cases-release``, ``cases-rtl``). The spliced proof of the R4-1 layout ECO left CI
with that ECO.

==================  ============  ===============================================
Step                Result        Seconds in the foreground
==================  ============  ===============================================
lock                passed        1
pytest              passed        10
bank-place          passed        65
bank-equiv          passed        8
bank-equiv-placed   passed        9
floorplan-check     passed        1
early-bank          passed        116
bank-abstract       passed        8
early-top           passed        307
latency-check       passed        75
stuck-rtl           passed        26
stuck-mutant        passed        16
eco-bank-equiv      passed        84
eco-bank-place      passed        227
eco-top-synth       passed        69
uncorr-release      passed        12
uncorr-rtl          passed        26
uncorr-mutant       passed        16
cases-release       passed        10
cases-rtl           passed        10
bench-bank          passed        0
bench-top           passed        21
mutants-bank        passed        797
mutants-top         passed        61
==================  ============  ===============================================

The bench and mutant steps run in the background from the start; their figures are the
seconds spent waiting for them at the end. The bank's mutant check caught 16 of 20
control mutants and 28 of 30 in all, the top's passed with survivors 15, 93, 95 and 98
(95 and 98: the version store's sequencer write condition stuck at 0 in banks 2 and 4,
not yet killed by a case). The run took about 40 minutes beside the release run, over
the aim of 20; alone, its steps add up to about 25.
