Release bars with the stricter bench: release_2_1b
==================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit ``7ae6ae0``, beside the checkout, with
a copy of route_10's build folder (its sign-off folders left out). The commit holds the RTL, flow and views of
2.1, the bench of route_12 and the own checks of checks_1. No stage was built again. It took 39 min and
ended with ``signoff: failed: signoff-core signoff-scripts-flat``.

::

    SIGNOFF PASS zs_part: 32 passed; not applicable: frozen, levels
    SIGNOFF FAIL zs_core (not signed off): 32 passed; failed: mutants; not applicable: frozen

``record`` passed at both levels (22 and 23 figures within 2% of ``runs/signoff.csv``), ``rebuilt`` found the
committed views equal to the ones built, and ``faults`` caught 7 of 7 and 3 of 3. The top fails the release
bars on ``mutants`` alone, 25 of 30 caught, whose row in ``signoff/pending`` the release bars do not accept.
The partition's benches catch 28 of 30 and 19 of 20 in control. The bench runs took 15.0 s in the partition's
configuration and 28.2 s at the top.

================================= ===========================================================================
own script                        result
================================= ===========================================================================
scan-reset-gates, 20 seeds        every seed passed; 61 output buffer writes in 19 seeds in the window, no
                                  pedestal or pool write
scan-reset-apb-bad, -stale        as checks_1
bus-plan                          4 differences, as route_10
flat timing                       func +0.214 / +0.043 ns, shift +7.666 / +0.056 ns (setup slow / hold fast)
handoff                           30 files, manifest equal to ``views/manifest.tsv``, GDS and SPEF included
check-abstract                    both levels' abstracts equal to 1.2's
every other own script            passed, with route_10's figures
================================= ===========================================================================
