Release run of 1.2
==================

All four configurations run from a clean clone of commit ``7f74fbe``, which holds route_8's record, in a
folder beside the checkout, by ``make signoff SIGNOFF_FLAGS=--release``. The build folder was a copy of
route_8's. The make found 1.1's stages up to date and redid the ECO's synthesis and patch, since the
bench patch had gained the hot-channel test, found both patches equal to route_8's and every layout
stage up to date, ran the sign-off of 1.1 at both levels, wrote the ECO'd views again, ran the sign-off of the ECO at both levels with the release bars, every own script on
the ECO'd design and the hand-off. It ended with ``signoff: all steps passed`` after 35 minutes.

Sign-off
--------

::

    SIGNOFF PASS zs_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS zs_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS zs_part_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS zs_core_eco: 33 passed; not applicable: faults

``record`` passed at all four configurations against route_8's record, and ``lock``, ``goals``,
``frozen``, ``rebuilt`` and, at the tops, ``levels`` passed wherever they apply. The ECO's layouts are
route_8's, and the hand-off manifest of this run equals route_8's.

======================================== ================ ================ ================ ================
figure                                   ``zs_part``      ``zs_core``      ``zs_part_eco``  ``zs_core_eco``
======================================== ================ ================ ================ ================
setup slack, func, slow                  +0.412 ns        +0.467 ns        +0.411 ns        +0.466 ns
hold slack, func, fast                   +0.038 ns        +0.036 ns        +0.035 ns        +0.036 ns
static drop                              0.078%           0.445%           0.078%           0.446%
power at the sign-off workload           18.6 mW          92.1 mW          18.7 mW          92.6 mW
placed cells, utilization                18,927, 56.74%   10,390, 78.23%   19,047, 56.91%   10,389, 78.23%
cells added, removed, moved              --               --               118, 6, 0        20, 17, 0
nets rerouted                            --               --               386              85
======================================== ================ ================ ================ ================

Own scripts on the ECO'd design
-------------------------------

Every own script ran on the ECO'd databases and passed, and each damaged input failed as it must:

- flat timing of both levels linked: func +0.480 ns setup at the slow corner and +0.032 ns hold at the
  fast one, shift +7.672 ns setup;
- boundary skew and OCV 0.093 + 0.193 = 0.286 ns at the slow corner, 0.214 ns typical, 0.163 ns fast;
- the scan flush of 28 chains and 15,641 flip-flops, the partition's chain 2 at 601 with the 16 new
  flip-flops;
- the scan test then reset over 20 seeds with ``preset_n`` low with ``rst_n``: 8,344 APB transfers a
  seed, each ending within 8 ``pclk`` cycles, every register page read with word 11 at 0 and every
  pedestal loaded; between the fall of ``test_mode`` and each reset, 52 output buffer writes in 17 seeds
  and no pedestal or pool write; with ``preset_n`` held high the stale request hangs the first core
  access, as it must;
- ``check-own`` (X after reset, latencies, utilization, TopMetal2 spacing), the bus plan with every planned
  figure met, the stricter antenna deck with no item on either GDS, the LEF antenna annotation, the
  hand-off timing from the hand-off files and the pin table.

What was not run
----------------

- ``make route-refusals-bad`` and ``make station-drive`` are not part of ``make signoff`` and were not run.
  The top's station registers are those of 1.1.
- The routing refusals and the wide-rule clock trial were not run again; the clock trees are 1.1's.
