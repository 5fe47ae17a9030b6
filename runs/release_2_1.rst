Release run of 2.1: release_2_1
===============================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit ``e63aae6``, which holds route_10's
figures in ``runs/signoff.csv`` and the bench of 2.1, beside the checkout, with a copy of route_10's build
folder (its sign-off folders left out). No stage was built again. It took 55 min and ended with
``signoff: failed: signoff-core signoff-scripts-flat scan-reset signoff-scripts-layout``.

::

    SIGNOFF PASS zs_part: 32 passed; not applicable: frozen, levels
    SIGNOFF FAIL zs_core (not signed off): 32 passed; failed: mutants; not applicable: frozen

``record`` passed at both levels (22 and 23 figures within 2% of route_10), ``faults`` caught 7 of 7 and 3
of 3, and ``rebuilt`` found the committed views equal to the ones built. The top fails the release bars on
``mutants`` alone, 25 of 30 caught, whose row in ``signoff/pending`` the release bars do not accept. In the
partition the bench of ``0b90c2e`` now catches the readout's wait (19 of 20 control mutants).

================================= ===========================================================================
own script                        result
================================= ===========================================================================
scan-reset-gates, 20 seeds        every seed passed; 61 output buffer writes in 19 seeds in the window, no
                                  pedestal or pool write
scan-reset-hang                   failed: with the APB side loaded idle with its request flag set and
                                  ``preset_n`` high, all 8,344 transfers ended within 8 pclk cycles, since
                                  2.1 clears the flag in APB_IDLE (``signoff/pending``)
bus-plan                          4 differences, as route_10
handoff                           30 files, manifest equal to route_10's, GDS and SPEF included
check-abstract                    both levels' abstracts equal to 1.2's
every other own script            passed, with route_10's figures
================================= ===========================================================================

The bench took 20.23 s in the partition's configuration and 47.07 s at the top (sign-off's
``rtl_simulation_s``). ``make route-refusals-bad`` and ``make station-drive`` were not run.
