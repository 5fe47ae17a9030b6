Release run of 1.1
==================

Both levels run from a clean clone of commit ``5f3a898``, which holds route_7's record, in a folder beside
the checkout, by ``make signoff SIGNOFF_FLAGS=--release``. The build folder was a copy of route_7's, whose
stages the make found up to date, so it wrote the views again and ran both sign-off runs with the release
bars, every own script and the hand-off. It ended with ``signoff: all steps passed``.

Sign-off
--------

::

    SIGNOFF PASS zs_part: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zs_core: 32 passed; not applicable: frozen, faults

``record`` passed at both levels against route_7's record, and ``lock``, ``goals``, ``rebuilt`` and, at the
top, ``levels`` passed too. The layouts are route_6's, built again in route_7: both GDS files, the
netlists and the LEF and Liberty views have route_6's checksums, and the hand-off manifest of this run
equals ``views/manifest.tsv``.

======================================== ========================== ==========================
figure                                   ``zs_part``                ``zs_core``
======================================== ========================== ==========================
setup slack, func, slow                  +0.412 ns                  +0.467 ns
hold slack, func, fast                   +0.038 ns                  +0.036 ns
static drop                              0.078%                     0.445%
power at the sign-off workload           18.6 mW                    92.1 mW
placed cells, utilization                18,927, 56.74%             10,390, 78.23%
======================================== ========================== ==========================

The command's notes name what it left out. The kit's extra DRC rules are not run at a release of over
10,000 cells, and density is not checked, since the block carries no metal fill.

Own scripts
-----------

``make signoff-scripts`` and ``make handoff`` passed in the same make, each check also failing on its
damaged input.

======================================== =====================================================================
script                                   result
======================================== =====================================================================
``check-own``                            pass, each damaged input refused
``scan-flush``                           28 chains and 15,577 flops at the top, 6 and 3,506 in the partition
``scan-reset-gates``                     pass; the damaged partition fails on the macro enables
``clock-skew-core``                      boundary skew and OCV 0.281 ns slow, 0.210 typical, 0.161 fast
``flat-timing``                          func +0.483 / +0.030 ns, shift +7.672 / +0.030 ns (setup slow /
                                         hold fast)
``bus-plan``                             20 buses, 19 stations and 18 budget rows, every planned figure met
``antenna-strict``                       0 items at both levels; the partition without diodes fails
``lef-antenna-bad``                      the case annotated, six damaged inputs refused
``handoff-timing``                       36 slacks within 10 ps of both sign-off runs, flat ones met
``pin-table``                            the table equals the top's LEF; the damaged LEF is refused
======================================== =====================================================================

Open
----

- Row H2 of the design review, the top's clock tree (run record route_7).
