Layout of the frozen RTL
========================

Both levels laid out again from synthesis at commit ``9cfe990``, the FIR row gate fix of route_1, with
the same stages and settings (``make finish-part abstract-part finish-core``, six threads for the
partition and four for the top). The run took about 25 minutes to both GDS files. The gate fix added a
few cells, and the floorplan stage sized the partition one row taller.

========================================= ====================== ======================
figure                                    zs_part                zs_core
========================================= ====================== ======================
die                                       1190 x 922.32 um       4889.36 x 1287.32 um
utilization at the floorplan              51.93%                 77.53%
utilization routed                        56.70%                 78.17%
flow setup WNS, slow, extracted           +0.548 ns              +0.169 ns
flow hold WNS, fast, extracted            +0.040 ns              +0.070 ns
global-route overflow, router DRC         0, 0                   0, 0
========================================= ====================== ======================

The partition's sign-off passed 26 checks, with setup +0.561 ns at the slow corner, hold +0.040 ns at
the fast corner, 0 DRC, a clean LVS, 0.078% drop and 18.60 mW. It failed two::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 1 of 19057 loaded nets have no or partial parasitics (unrouted or open?): scan_en
    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 6 pins over; worst u_pedestal.u_low_memory.u_macro/A_DIN[31]
          0.7781 ns (at most 0.5952)

``scan_en`` carries 12 antenna diodes after the routing stage's antenna repair, and the routing stage's
own check found every net routed, so the extraction and the stage disagree on this net. The slew misses
are on the pedestal SRAMs' write data, which the global-route repair left on weak drivers in this
placement. Neither was seen in route_1. Both are flow matters; neither needs an RTL change, so the RTL
freeze stands. They are listed in ``signoff/pending``.

The top's sign-off passed 28 checks, its gate-level simulation (22 runs) and LVS among them, with 0 DRC.
It failed two: one output SRAM pin drives more than its limit, and the level check, which needs a passing
partition run::

    FAIL  electrical   15 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_outbuf.g_pair[0].u_sram.u_macro/B_DOUT[11]
          73.68 fF (at most 64)
    FAIL  levels       0 of 1 items passed
          fail zs_part: build/signoff/zs_part/report.json says FAIL
    SIGNOFF FAIL zs_core (not signed off): 28 passed; failed: electrical, levels

Flat timing of both routed levels (``make flat-timing``): func setup +0.169 ns at the slow corner and hold
+0.029 ns at the fast corner, shift setup +6.476 ns and hold +0.045 ns. It reports 7 loaded drivers
without parasitics, which belong to the partition's ``scan_en`` miss above.

Both sign-off runs were made with ``--record``, and ``runs/signoff.csv`` holds their figures.

Not done in this run: the ECO stage that would fix the two items on the routed database.
