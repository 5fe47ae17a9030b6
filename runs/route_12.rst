Sign-off of record with the stricter bench: route_12
====================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``7ae6ae0`` in the checkout's build folder, on route_10's
layout. The RTL, flow and views are route_10's, and every stage's stamp matched, so nothing was built
again. The commit adds the bench's stricter checks of ``a956253`` and the faster stepping of ``7ae6ae0``,
and the own checks of run checks_1. The make took 52 minutes and ended with ``signoff: failed:
signoff-scripts-flat``, the bus plan alone.

Sign-off
--------

::

    SIGNOFF PASS zs_part: 31 passed; not applicable: frozen, levels, record
    SIGNOFF OPEN zs_core (not signed off): 31 passed; open: mutants; not applicable: frozen, record

Every figure of the layout equals route_10's, and ``runs/signoff.csv`` was written again unchanged. The
bench's run time, sign-off's ``rtl_simulation_s``, fell below the 40 s aimed at.

=================================== ===================== =====================
figure                              route_10              route_12
=================================== ===================== =====================
bench runs, partition configuration 27.3 s                15.5 s
bench runs, top                     57.5 s                29.3 s
mutants, partition (control)        28 of 30 (18 of 20)   28 of 30 (19 of 20)
mutants, top (control)              25 of 30 (20 of 20)   25 of 30 (20 of 20)
coverage, lines and branches        100%, 100%            100%, 100%
=================================== ===================== =====================

About half of the fall comes from the bench (14% in serial runs of ``7ae6ae0``) and the rest from a quieter
machine: route_10 ran beside other builds. The partition's control survivor of route_10, the readout
ignoring its wait, is caught since ``0b90c2e``. The top's five survivors are those of route_10, in
``signoff/pending``.

Own scripts
-----------

Every own script gave route_10's figures, and the scan test and reset, whose checks changed in checks_1,
passed.

=================================== =======================================================================
own script                          result
=================================== =======================================================================
scan-reset-gates                    20 seeds passed (31 minutes, four at a time); 61 output buffer writes
                                    in 19 seeds in the window, no pedestal or pool write
scan-reset-apb-bad, -stale          the cut request fails ``apb`` and ``registers``; a stale ``pready``
                                    fails ``registers`` with ``preset_n`` high; the rest pass
flat timing                         func +0.214 / +0.043 ns, shift +7.666 / +0.056 ns (setup slow / hold
                                    fast)
clock-skew-core                     mean 2.517 ns at the slow corner; skew and OCV 0.352, 0.229, 0.172 ns
bus-plan                            4 differences, as route_10 (``signoff/pending``)
handoff                             30 files, manifest equal to ``views/manifest.tsv``; hand-off timing
                                    within 0.01 ns of sign-off (36 slacks)
check-abstract, pin table           equal to 1.2's abstract at both levels
antenna-strict                      0 items on both GDS files
=================================== =======================================================================

``make bus-plan FLAT_INPUTS=routed BUS_RUN=route_12`` and ``make integration-notes RUN=route_12`` wrote
``doc/bus_plan.rst``, "Integration notes" and the release notes' figures from this run. Only the run's
name and the partition's control mutants changed in them.
