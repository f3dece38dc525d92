Continuous integration of release 1.3
=====================================

``bash .ci/run`` ran on a fresh clone of commit 2c1b1f4, with an empty ``build/`` and
``HOME`` set to an empty folder, from 15:12 UTC beside the release run of record
release-05, and ended at 15:37 with 25 of 25 steps passed and status 0. Since record
ci-04 it runs ``cases-release-1-2``: the three cases of release 1.3's mend on every patch
but that mend, where each must fail for its own reason. ``cases-rtl`` now takes all
thirteen cases on the fully patched copy. The clone had no locked limits beside it, so
``signoff lock`` reported N/A; in the working tree at the same commit it reported LOCK
PASS, 0 of 33 locked files missing or changed.

==================  ============  ===============================================
Step                Result        Seconds in the foreground
==================  ============  ===============================================
lock                passed        1
pytest              passed        17
bank-place          passed        98
bank-equiv          passed        11
bank-equiv-placed   passed        13
floorplan-check     passed        2
early-bank          passed        118
bank-abstract       passed        11
early-top           passed        256
latency-check       passed        28
stuck-rtl           passed        14
stuck-mutant        passed        8
eco-bank-equiv      passed        30
eco-bank-place      passed        96
eco-top-synth       passed        44
uncorr-release      passed        11
uncorr-rtl          passed        20
uncorr-mutant       passed        10
cases-release       passed        11
cases-rtl           passed        11
cases-release-1-2   passed        4
bench-bank          passed        0
bench-top           passed        25
mutants-bank        passed        512
mutants-top         passed        135
==================  ============  ===============================================

The bench and mutant steps run in the background from the start; their figures are the
seconds spent waiting for them at the end. The bank's mutant check caught 27 of 30 (2
others proved equivalent) and 16 of 20 control mutants; its survivors are the six of
record bench-09 and ``answer_dirty_next`` at the probe step (record bench-10). The top's
caught 29 of 30 and 17 of 20, with survivors 15 (``|busy_in``), 94, 96 and 99 (96 and
99: the version store's sequencer write condition stuck at 0 in banks 2 and 4, as
before). The two survivors of the tag-compare step that a first draw kept in banks 1
and 4 were caught once ``partner_tag`` ran in every bank. The run took 25 minutes
beside the release run, over the aim of 20.
