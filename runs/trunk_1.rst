Clock trunk of the top: trunk_1
===============================

Trials of a faster trunk and H for ``zs_core``, run on the release 1.1 top's placed database with the release
1.1 partition's views, which keep the outline, pins and abstract of release 2.0. Each trial ran the top's
clock stage, and where it was kept, the routing and finish stages, from the stage scripts at four threads
(``openroad -exit -threads 4``), each in a folder of its own. ``make clock-skew-core`` measured the routed and
finished databases. Synthesis, placement and the partition were not run again. The kept design puts the
top's registers at a mean of 2.516 ns at the slow corner, from 3.285 ns, which is still above the target of
2.5 ns.

Cause of the old figure
-----------------------

The released trunk takes eight sg13g2_buf_16 stages from the ``clk`` pin to a port on default-rule Metal3
and Metal5. Its finished database gives these stages at the slow corner.

============== ============ =========== ========== ========= =========
stage          cell         span (um)   delay (ns) slew (ns) arrival
============== ============ =========== ========== ========= =========
clk_trunk_0    buf_16       888         0.148      0.056     0.148
clk_trunk_1    buf_16       900         0.165      0.072     0.314
clk_trunk_2    buf_16       901         0.212      0.092     0.526
clk_trunk_3    buf_16       1,226       0.319      0.156     0.845
clk_arm_west_0 buf_16       611         0.247      0.076     1.092
clk_arm_west_1 buf_16       1,226       0.219      0.111     1.311
clk_branch_0_0 buf_16       93          0.195      0.036     1.506
clk_tap_0      buf_8        42          0.158      0.108     1.665
============== ============ =========== ========== ========= =========

The ports arrive at 1.66 to 1.67 ns. The balance puts the top's registers at their port's arrival plus the
middle of the partition's register latency in its view (1.386 to 1.846 ns, middle 1.616 ns), so the mean
of 3.285 ns is the port plus 1.616 ns. A buf_16 takes 0.08 ns at no load at the slow corner. The
extraction gives the trunk's Metal5 0.35 to 0.43 ohm/um and each via stack from Metal1 to Metal5 80 ohm,
so 900 um adds 0.05 to 0.1 ns of wire and slew to the next stage. The trunk's fourth stage drives
both arms over 1,226 um and reaches 0.156 ns of slew.

The trial of ``ab36676`` reported 2.441 ns on its finished database. Its finish stage had split four of the
17 trunk and H nets in the extraction (``clk_trunk_0_out``, ``clk_trunk_1_out``, ``clk_arm_east_1_out``,
``pclk_trunk_0_out``). In the DEF ``clk_trunk_0_out`` stops 24 um short of its load's via stack on Metal5,
and the timer then sees no resistance between driver and load. The same script on that trial's routed
database, whose networks are whole, gives the ports at 1.009 to 1.039 ns and a mean of 2.646 ns::

    clock_skew: slow func (extracted): 1497 top registers on clk, insertion delay min 2.507 mean 2.646 max 2.768 ns, spread 0.262 ns

Trials
------

Every figure is at the slow corner. The clock stage gives the ports and the branch means on its own trial
route. The routed figures are from ``make clock-skew-core`` on the routing stage's database.

===== ============================================ ================= ================= ==========
trial design                                       ports, clock      top registers,    mean,
                                                   stage (ns)        clock stage (ns)  routed (ns)
===== ============================================ ================= ================= ==========
1     ``ab36676`` with all of Metal4 at the top:   1.005 to 1.054    2.537 to 2.666    not routed
      buf_16 every 1,300 um, buf_8 taps, double
      width and spacing from Metal4 up
2     trial 1 with buf_16 taps and four times      0.989 to 1.007    2.551 to 2.653    not routed
      the width on Metal5
3     inv_16 trunk and arms, buf_16 taps, double   0.835 to 0.853    2.397 to 2.501    2.485
      width and spacing, all of Metal4 above the
      strip only
4     trial 3 at the default rule                  0.920 to 0.941    2.497 to 2.608    not routed
5     trial 3 at the default width and double      0.833 to 0.851    2.396 to 2.500    2.518
      spacing, all of Metal4 at the top
===== ============================================ ================= ================= ==========

Trial 1 was dropped. Its clock stage's trial route stalled in the detailed router's fourth iteration for
more than six minutes, so the trial route now stops after its third. The routing stage stalled in the same
iteration at 4.1 GB and was stopped::

    [INFO DRT-0195] Start 3rd guides tiles iteration.
        Completing 20% with 79 violations.

Trial 2 was dropped. Four times the width left the trunk's extracted resistance where it was (723.9 ohm on
``clk_trunk_0_out`` against 723.4 ohm), and the taps gained 0.02 to 0.05 ns.

Trial 3 replaced the trunk's and arms' buffers with inverters, four of them from the pin to an arm end so
that the top chains and the taps see the clock's own polarity. On the clock stage's trial route an
inverter's own delay was 0.07 to 0.10 ns, where a buf_16 on the same wire took 0.13 to 0.17 ns. It routed
with no DRC and reached 2.485 ns on its routed database. The finish stage passed its own checks but split
six trunk and H nets, as in ``ab36676``. Detailed routing alone, run again on the routed database, does the
same: it reads the wires in with 109 violations, clears them in four iterations and leaves the six nets
split. Its global route also sent 46 calibration input nets over 1,500 um (see Calibration inputs). It was
dropped.

Trial 4 kept the inverters at the default rule. At the same resistance the extracted capacitance of
``clk_arm_west_0_out`` rose from 112 to 196 fF and that of ``clk_arm_east_0_out`` from 119 to 152 fF, and
the ports moved from 0.84 to 0.93 ns, so the spacing, not the width, is what the wide rule gave. It was
dropped.

Trial 5 is kept. Its rule keeps the default width with twice the spacing from Metal4 up, and its wires came
through the finish stage whole. The global route held all of Metal4 at the top.

Kept design
-----------

Trial 5, measured on its finished database by ``make clock-skew-core`` in all six sessions, which passed:

====== ================ ================ ======== ================ ===============
corner partition ports  top registers,   spread   partition        boundary skew
                        mean             (ns)     registers        and OCV
====== ================ ================ ======== ================ ===============
slow   0.848 to 0.877   2.516 ns         0.234    2.234 to 2.723   0.336 ns
typ    0.618 to 0.635   1.658 ns         0.137    1.498 to 1.838   0.203 ns
fast   0.476 to 0.488   1.181 ns         0.083    1.079 to 1.337   0.154 ns
====== ================ ================ ======== ================ ===============

The committed ``scripts/clock_skew.tcl`` gives the same figures, and ``make clock-skew-core-bad`` fails on
its damaged branch with 1.105 ns of boundary skew and OCV, as it must. The worst clock-pin slew at the
typical corner is 70 ps, at ``u_part1/clk``. The mean misses the target
by 16 ps. The ``u_part1`` branch, 511 of the 1,497 registers, ends 0.080 ns later than its target::

    clock_skew: slow func (extracted): u_part1 port 0.854 ns, registers 2.240 to 2.700 ns, 511 top registers on its branch at mean 2.550 ns, offset +0.080 ns

In the clock stage that branch was 0.050 ns late at the slow corner and 0.023 ns early at the fast corner.
A delay buffer is worth 0.098 and 0.042 ns there, so one fewer would have left it 0.065 ns early at the fast
corner, and the balance kept it. The other three branches end within 0.043 ns.

Stages to ``u_part0`` at the slow corner:

============== ============ =========== ========== ========= =========
stage          cell         span (um)   delay (ns) slew (ns) arrival
============== ============ =========== ========== ========= =========
clk_trunk_0    inv_16       1,282       0.123      0.065     0.123
clk_trunk_1    inv_16       1,241       0.148      0.096     0.271
clk_arm_west_0 inv_16       1,176       0.190      0.111     0.461
clk_arm_west_1 inv_16       1,137       0.175      0.106     0.635
clk_tap_0      buf_16       81          0.204      0.068     0.840
============== ============ =========== ========== ========= =========

Here a stage's delay runs from the previous stage's output and includes the wire to it.

========================================= ======================= =======================
figure                                    released tree           trial 5
========================================= ======================= =======================
stages from the pin to a port             8                       5
top registers, mean, slow                 3.285 ns                2.516 ns
boundary skew and OCV, slow / typ / fast  0.281 / 0.210 / 0.161   0.336 / 0.203 / 0.154
global route overflow                     0                       0
detailed routing                          0 DRC                   0 DRC, 0 antenna
finish stage, setup / hold                +0.480 / +0.036 ns      +0.408 / +0.088 ns
slew, capacitance and fanout misses       0                       0
========================================= ======================= =======================

::

    route: 0 DRC markers, 0 antenna violations
    finish: final extraction setup WNS 0.408 ns (slow), hold WNS 0.088 ns (fast), 0 slew, 0 capacitance and 0 fanout misses

The finish stage needed one repair round. The hold miss of 29 ps and the SRAM output's capacitance miss of
the ``ab36676`` rebuild did not recur.

Calibration inputs
------------------

Global routes of the clock stage's database, counted as calibration input nets (pins, input buffers and hold
cells up to the first station) with guides over 1,500 um:

======================================== =====================
database and Metal4                      nets over 1,500 um
======================================== =====================
released tree, 15% held back             4
trial 3, 15% held back                   15
trial 3, 15% held back in the strip only 46
trial 3, all of Metal4                   0
======================================== =====================

The strip needs Metal4's whole capacity, so the top keeps all of it. Traced along the finished wires,
trial 5 leaves two calibration inputs over 1,500 um (``cal_in`` to ``cal_foot_data[7]`` and ``[10]``, 3,451
and 3,342 um), where the released layout leaves 15.

Bus plan
--------

``scripts/bus_plan.tcl`` and ``scripts/bus_plan.py`` ran on trial 5's finished database, after
``scripts/flat_timing.tcl`` on its netlist and parasitics with the partition's own, in both modes at the slow
and the fast corner. The plan's document was written beside the trial and ``doc/bus_plan.rst`` was left as it
is.

========== ========== ================ =============== ==============
mode       corner     setup WNS (ns)   hold WNS (ns)   TNS (ns)
========== ========== ================ =============== ==============
func       slow       +0.408           +0.195          0
func       fast       +3.274           +0.040          0
shift      slow       +7.684           +0.195          0
shift      fast       +8.079           +0.040          0
========== ========== ================ =============== ==============

The calibration pass-through meets its plan, 1,363 to 1,667 um a bit against 1,700 um, with its 209
repeaters between x 2,350 and 2,482 um. Every budget row passes. Two buses differ from the plan on their
layers::

    FAIL: stream of ``u_part1``: 10% on other layers
    FAIL: scan chains of ``u_part3``: 17% on other layers
    bus plan: 2 differences from the plan

The stream of ``u_part1`` takes 9% Metal5 and 1% Metal4 beside its planned Metal3 and Metal2, and the scan
chains of ``u_part3`` 17% Metal4. The released layout met the plan on both, so the cause lies in the whole of
Metal4 at the top or in the new trunk. No route was run to tell the two apart.

Not run
-------

- Synthesis, placement, the partition and the release 2.0 RTL. The trials ran on release 1.1's placed top.
- Sign-off, ``make check-tm2`` and the antenna and scan scripts. No wide metal was added, so TopMetal2's
  spacing was not rechecked.
- ``make bus-plan`` itself, which reads the sign-off runs. Its scripts were run by hand as above.
- A clean build from an empty folder, and any thread count other than four.
- The split wires were found in the extraction and were not checked as opens in the layout.
- Any repair of the two bus-plan differences.
