Release run of 2.0: release_2_0
===============================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit ``69cee6e``, which holds the figures
of route_9 in ``runs/signoff.csv``, beside the checkout, with a copy of route_9's build folder (the
folders of the own scripts and sign-off runs left out). No stage was built again. It took 54 min and ended
with ``signoff: failed: signoff-scripts-flat``, the bus plan's seven differences of route_9, which stand in
``signoff/pending``. Every other step passed.

::

    SIGNOFF PASS zs_part: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS zs_core: 33 passed; not applicable: frozen

``lock``, ``rebuilt``, ``faults`` (7 of 7 and 2 of 2), ``record`` (22 and 23 figures within 2% of route_9),
``levels`` at the top and ``goals`` passed with the release bars.

================================= ===========================================================================
own script                        result
================================= ===========================================================================
check-own                         passed, each damaged input refused
scan flush                        28 chains, 15,641 flops at the top and 6 chains, 3,522 flops in the partition
clock-skew-core                   mean 2.552 ns at the slow corner; skew and OCV 0.320, 0.203, 0.149 ns
check-spares                      both levels pass; a removed spare and a floating input refused
scan-reset-gates, 20 seeds        every seed passed; 67 output buffer writes in 18 seeds in the window
antenna-strict                    0 items on both GDS files (316 s and 576 s)
flat timing                       func +0.298 / +0.030 ns, shift +7.701 / +0.036 ns (setup slow / hold fast)
bus-plan                          7 differences (as route_9)
handoff, handoff-timing           30 files, manifest equal to route_9's; 36 slacks within 0.01 ns
pin table, check-abstract         equal; both levels' abstracts equal to 1.2's
================================= ===========================================================================

The spare tables and maps of this run are ``release_2_0_spares_zs_part.rst`` and ``.png`` and
``release_2_0_spares_zs_core.rst`` and ``.png``. The bench took 11.64 s in the partition's configuration
and 12.26 s in the top's (sign-off's ``rtl_simulation_s``). The documents of 2.0 are written from this run.
``make route-refusals-bad`` and ``make station-drive`` were not run.
