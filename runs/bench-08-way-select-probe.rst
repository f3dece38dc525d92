Way select measured in the banks
================================

The bench printed the way-select figure as the load-hit edge minus 5, so
``make latency-check`` held it to the same condition as the load-hit limit and could not
fail on its own: a select that took two cycles, with a stage removed elsewhere in the
hit path, would still have printed 1.

The bench now measures it inside each of the eight banks, in the runs of
``make bench-sim`` (built with ``BANK_PROBES``): for each lookup, a read of all eight tag
macros for the request in stage 1, it counts the edges from that read to the edge at
which the registered select holds exactly the ways whose word carries the request's tag.
A one-hot value cannot tell two reads of the same way apart, so a lookup counts only
when no other read of its bank touched its ways within 16 edges and the register did not
already hold one of them. A run that had load hits but counted no lookup fails.
``scripts/check_latency.py`` holds ``way_select_edges`` to 1 and fails when no log prints
it. The sign-off command's bench may not reach inside the design, and the netlists have
none of these names, so neither measures the figure.

Runs
----

=========================================================  =========================================
Run                                                        Result
=========================================================  =========================================
``make latency-check``, 12 runs of the patched copy        load hit 6, gang 3, way select 1: PASS
the 11 runs on release 1.0's RTL                           way select 1: PASS
``test=random`` and ``test=version``, seeds 3 to 8         way select 1
RTL copy with the select registered twice                  2 (4 in two runs): FAIL
RTL copy with five stages                                  5: FAIL
bench copy comparing a wrong tag                           no lookup counted: the run fails
=========================================================  =========================================

Counted lookups, of those with a matching tag: workload 52 of 2,392, stage 208 of
1,629, version 3,279 of 8,750, the other runs 30% to 65%. A lookup that the version
state blocks could be credited with a later capture; that errs toward a failure and was
not seen. The broken copies were throwaway copies of the RTL and bench under ``build/``.
``make latency-check`` runs in CI (about 30 s).
