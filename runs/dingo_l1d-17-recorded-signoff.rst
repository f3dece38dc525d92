Whole sign-off of the top with the request stage
================================================

The whole sign-off of the top ran with ``--record`` on the ECO database of record
dingo_l1d-16, run B (``signoff run signoff/dingo_l1d.toml -j 12 --record``), after the
bank's recorded run of record l1d_bank-07. The open items that the ECO database was
expected to clear were taken out of ``signoff/pending`` before it started, and the top's
setup slack, read at -7.8 ps by the sign-off command's timing before the ECO, was left
in.

Before the ECO
--------------

The parasitics check of the sign-off command on the routed top before its ECO (run by
``make top-eco``, folder ``build/dingo_l1d/signoff_pre_eco``) timed it as follows:

======  ======  =============  ============
Mode    Corner  Setup (ps)     Hold (ps)
======  ======  =============  ============
func    SS      -7.8           +13.7
func    FF      +265.1         +0.3
shift   SS      +4,108.4       +37.8
shift   FF      +4,557.7       +5.7
======  ======  =============  ============

The one setup miss runs from bank 7's ``rsp_data`` into the ld0 response queue. The ECO
then sized 201 drivers for slew on these parasitics, most of them span drivers.

Result
------

The whole run had not finished when this record was written. Its checks that had ended
passed: lock, size, structure, design, crossings, equiv, placement, bench (15 of 15),
rtl and coverage.
