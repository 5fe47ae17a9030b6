Release run of 1.0
==================

Both levels built from a clean clone of commit ``03c3e98`` in a folder beside the checkout, with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release``. That commit holds route_5's record, so the
sign-off command judged both levels with the release bars and compared their figures with the record.
The one make built both levels to GDS, wrote the views, ran both sign-off runs, every own script and the
hand-off, and ended with ``signoff: all steps passed`` after 80 minutes on 8 threads.

Sign-off
--------

::

    SIGNOFF PASS zs_part: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zs_core: 32 passed; not applicable: frozen, faults

``record`` passed at both levels (22 and 23 figures), and ``lock``, ``goals`` and ``rebuilt`` passed too.
The layouts are those of route_5. KLayout's layout comparison found both hand-off GDS files equal to
route_5's in cells and shapes, and the SPEF files differ only in their ``*DATE`` line. The netlists, LEF
and Liberty views have the checksums of route_5, so the committed views and pictures stand.

======================================== ========================== ==========================
figure                                   ``zs_part``                ``zs_core``
======================================== ========================== ==========================
setup slack, func, slow                  +0.412 ns                  +0.324 ns
hold slack, func, fast                   +0.038 ns                  +0.084 ns
setup slack, shift, slow                 +12.685 ns                 +0.530 ns
static drop                              0.078%                     0.370%
clock-pin slew at typical                44.8 ps                    50.8 ps
placed cells, utilization                18,927, 56.74%             10,265, 78.19%
die area (goal)                          1,097,560.8 um2            6,294,170.9 um2
timed endpoints                          20,321                     9,467
======================================== ========================== ==========================

The command's notes name what it left out. The kit's extra DRC rules are not run at a release of over
10,000 cells, and density is not checked, since the block carries no metal fill. At the top, the
antenna check does not reach the partition's inputs, for want of ANTENNAGATEAREA in the partition's
LEF. The stricter antenna deck below reads both GDS files instead. The top's equivalence and RTL
comparison hold ``scan_en`` and ``test_mode`` at 0, and the scan chains are flushed by the own script.

Own scripts
-----------

``make signoff-scripts`` and ``make handoff`` passed in the same make, each check also failing on its
damaged input.

======================================== =====================================================================
script                                   result
======================================== =====================================================================
own checks (``check-own``)               pass; ADC latency 1 cycle on all 32 channels, 5 to 6 cycles from
                                         the streams to the link, 3 cycles through the pass-through for 256
                                         words; utilization 56.74%; TopMetal2 gaps at least 5.0 um
scan flush                               pass, 6 chains and 3,506 flops in the partition, 28 chains and
                                         15,577 flops at the top
clock skew                               pass at every corner and mode; boundary skew and OCV 0.295 ns slow,
                                         0.182 ns typical, 0.145 ns fast (limit 0.400)
flat timing, func                        setup +0.324 ns slow, hold +0.043 ns fast
flat timing, shift                       setup +0.609 ns slow, hold +0.043 ns fast
bus plan                                 20 buses, 19 stations and 18 budget rows, every planned figure met
stricter antenna deck                    0 items on both GDS
hand-off timing                          36 slacks within 0.01 ns of the sign-off runs, the flat ones met
pin table                                26 rows equal to the top's LEF
======================================== =====================================================================

Record and notes
----------------

``make signoff-part signoff-core SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff_record`` then ran on
the same build and gave ``SIGNOFF PASS`` at both levels (30 and 31 checks). ``runs/signoff.csv`` written
by it equals route_5's. ``make integration-notes RUN=release_1`` and ``make handoff-manifest`` wrote the
tables of the integration notes and the release notes, and ``views/manifest.tsv`` holds the checksums of
this run's hand-off files. ``doc/bus_plan.rst`` changed only in the commit that it names.

Not run in this make: the Verilator assertion build of the bench, which is part of ``make ci``, and
``make route-refusals-bad``. The commands of the latter, with the antenna-only damage of commit
``078d1c4``, then ran on this build's partition, and every refusal fired::

    ERROR: routing left 1564 DRC markers and 0 antenna violations
    ERROR: the repaired routing is not clean
    ERROR: the final extraction misses slew at 4 pins, worst u_pedestal.u_high_memory.u_macro/A_DIN[34] 0.68 against 0.60
    ERROR: routing left 0 DRC markers and 21 antenna violations
