Run of record of 1.1: route_6's layout against the corrected bus plan
======================================================================

Both levels built from a clean clone of commit ``574abfa`` in a folder beside the checkout, with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--record``. Its sources are route_6's with two
changes: the top's flow SDC gives hold between ``clk`` and ``pclk`` as a minimum delay of zero
(``60f6775``), and the specification's plan of the long buses gives the causes of route_6's three
differences (``574abfa``). Neither changes the layout. The make ended with ``signoff: all steps passed``.

Sign-off
--------

::

    SIGNOFF PASS zs_part: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS zs_core: 31 passed; not applicable: frozen, faults, record

``lock``, ``goals`` and ``rebuilt`` passed at both levels and ``levels`` at the top. The record that the
run wrote, ``runs/signoff.csv``, is equal to route_6's byte for byte, and so are both GDS files, the
netlists and the LEF and Liberty views. The figures of route_6 therefore stand for this run:

======================================== ========================== ==========================
figure                                   ``zs_part``                ``zs_core``
======================================== ========================== ==========================
setup slack, func, slow                  +0.412 ns                  +0.467 ns
hold slack, func, fast                   +0.038 ns                  +0.036 ns
static drop                              0.078%                     0.445%
power at the sign-off workload           18.6 mW                    92.1 mW
cells                                    18,927                     10,390
======================================== ========================== ==========================

Own scripts
-----------

Every own script passed in the same make, with the same figures as route_6 where route_6 had them.

======================================== =====================================================================
script                                   result
======================================== =====================================================================
``check-own``                            passed, each damaged input refused
``scan-flush``                           28 chains, 15,577 flops, every chain flushed
``scan-reset-gates``                     passed; the damaged partition fails on the macro enables
``clock-skew-core``                      boundary skew and OCV 0.281 ns slow, 0.210 typical, 0.161 fast
``flat-timing``                          func +0.483 / +0.030 ns, shift +7.672 / +0.030 ns (setup slow /
                                         hold fast)
``bus-plan``                             every planned figure met, 20 buses, 19 stations, 18 budget rows
``flat-damaged``                         every damaged input refused
``antenna-strict``                       0 items at both levels; the partition without diodes fails
``lef-antenna-bad``                      the case annotated, six damaged inputs refused
``handoff-timing``                       36 slacks within 10 ps of both sign-off runs, flat ones met
``pin-table``                            the table equals the top's LEF; the damaged LEF is refused
======================================== =====================================================================

The hand-off manifest of this run lists the same 30 files with the same sizes and SHA-256 as route_6's in
``views/manifest.tsv``.

Bus plan
--------

route_6 differed from the plan on three buses, and each cause is now in the specification (Long buses,
review row H7):

- The core reset rises 190 um from the synchronizer beside the east pins to the trunk stations in the
  band. Metal3 and Metal5 run horizontally, so the rise takes Metal2, which now belongs to the plan.
- The pass-through's stations stand where the east and west halves of the top's register tree meet.
  ``cal_mid_data[14]`` is clocked at 1.364 ns from the east half and ``cal_out_data[14]`` at 1.535 ns from
  the west half at the fast corner, and hold repair put a delay cell between them. A bit may now carry
  two buffers and three delay cells (5), and the bus 260 repeaters.
- The ready path of bit 2 runs from the pin (2,482, 6) up to the skid control in the band, out to the
  select at (1,521, 85), past the western output SRAM's side, and back to ``u_merge.link_data[2]`` at
  (2,491, 47). The plan allows 2,700 um for a select up to 300 um beyond that side.

``make bus-plan`` then met every planned figure, 20 buses and 19 stations.

Clock tree trial
----------------

Row H2 stays open. The trial of commit ``ab36676`` ran the trunk at the ``clk`` pin's height (y 165 um) to
the gap between the output SRAMs, and the H bar over the SRAMs on Metal5 in the gcell row that their straps
leave free (y 180 to 187.2 um), with a ``buf_16`` every 1,300 um at most, five stages to a port, a rule of
double width and spacing from Metal4 up, and the clock nets above the leaves held to Metal4 and up in the
routing stage. Earlier trials with the bar in the band had left 2 to 6 gcells over capacity beside the
SRAMs' corners, where the wide wire met the stations' buses.

========================================== =================== ==================== ====================
figure, slow corner unless named           route_6 (released)  trial, eight threads trial, Metal4 full
========================================== =================== ==================== ====================
partition ports                            1.66 to 1.67 ns     0.78 to 0.85 ns      not measured
top registers, mean                        3.285 ns            2.441 ns             not measured
boundary skew and OCV, slow / typ / fast   0.281 / 0.210 /     0.340 / 0.247 /      not measured
                                           0.161 ns            0.185 ns
detailed routing                           0 DRC               0 DRC                0 DRC
finish stage, setup / hold                 +0.480 / +0.036 ns  +0.166 / +0.045 ns   refused: hold
                                                                                    -0.029 ns, 1 cap miss
calibration inputs off the central channel 0                   16 of 65, up to      0
                                                               3,542 um
========================================== =================== ==================== ====================

The trial was built at eight threads, where the flow runs at four, and its bus traces showed 16
calibration inputs routed through the channel west of ``u_part1``: the global router took them along the
north margin to x 1,231 um, down that channel and back along the band, and the routing stage's repair put
a repeater at (1,400, 1,278). Global routes of the trial's tree database with and without the clock layer
limit, the wide rule, the margin's hold cells or clock net types all left 13 to 17 of the 165 input nets
(pins, hold cells, input buffers) with routes over 1,500 um, where route_6's tree database left 4. With Metal4's capacity at the top left at its full value
(adjustment 0 instead of 0.15), all 65 stayed there. Rebuilt so at four threads, the finish stage refused
the layout: ``cal_in_data[5]`` had lost its hold cells and missed hold by 29 ps at the fast corner, and
``u_outbuf.g_pair[0].u_sram.u_macro/B_DOUT[10]`` drove 0.07 pF against its 0.06 pF limit. The trial was
reverted (``67e5745``), and the release keeps route_6's tree.

Open
----

- The clock tree (row H2), as above.
