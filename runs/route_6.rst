Run of record of 1.1: tester-clocked shift, annotated views, sized stations
===========================================================================

Both levels built from a clean clone of commit ``5298081`` in a folder beside the checkout, with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--record``. Against route_5 the run carries the shift mode in
which ``clk`` and ``pclk`` are timed in phase and ``scan_en`` has the tester's 10 ns, the antenna areas in
both LEF views, the station registers sized for their planned load, the scan test and reset runs, GDS and
SPEF without dates, and the RTL's simulation checks that stop at a scan shift. The top's clock tree is
route_5's. The make ended with ``signoff: failed: signoff-scripts handoff``: the bus plan
differs on three buses, and the damaged input of the pin table check was no longer damaged (below).

Sign-off
--------

::

    SIGNOFF PASS zs_part: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS zs_core: 31 passed; not applicable: frozen, faults, record

``lock``, ``goals`` and ``rebuilt`` passed at both levels and ``levels`` at the top, and ``runs/signoff.csv`` is this run's record
(20 and 21 figures). Against route_5's record the top's setup slack rose from +0.324 to +0.467 ns, its hold
slack fell from +0.084 to +0.036 ns, its drop rose from 0.370% to 0.445%, and its exceptions fell from 16
to 12 with the shift mode's crossings gone. The partition's figures are unchanged.

======================================== ========================== ==========================
figure                                   ``zs_part``                ``zs_core``
======================================== ========================== ==========================
setup slack, func, slow                  +0.412 ns                  +0.467 ns
hold slack, func, fast                   +0.038 ns                  +0.036 ns
setup slack, shift, slow                 +12.685 ns                 +7.672 ns
hold slack, shift, fast                  +0.038 ns                  +0.048 ns
static drop                              0.078%                     0.445%
power at the sign-off workload           18.6 mW                    92.1 mW
clock-pin slew at typical                44.8 ps                    46.7 ps
cells, utilization                       18,927, 56.74%             10,390, 78.23%
line and branch coverage                 100%, 100%                 100%, 100%
mutants caught, in control               28 of 30, 18 of 20         26 of 30, 20 of 20
======================================== ========================== ==========================

The partition's layout is release_1's: its netlist and Liberty views have release_1's checksums, and
KLayout's layout comparison found its GDS equal in cells and shapes. The top's netlist equals that of the
development build from which the committed views were written, and ``rebuilt`` found every view equal.

Clock tree
----------

The trunk and H stay as in route_5, eight ``buf_16`` stages from the pin to a partition port. The stage
table of ``make clock-skew-core`` (slow corner, to ``u_part0``) shows where the insertion goes::

    clk_trunk_0     buf_16  0.148 ns  slew 0.056 ns  span  888 um
    clk_trunk_1     buf_16  0.165 ns  slew 0.072 ns  span  900 um
    clk_trunk_2     buf_16  0.212 ns  slew 0.092 ns  span  901 um
    clk_trunk_3     buf_16  0.319 ns  slew 0.156 ns  span 1226 um  (drives both arms)
    clk_arm_west_0  buf_16  0.247 ns  slew 0.076 ns  span  611 um
    clk_arm_west_1  buf_16  0.219 ns  slew 0.111 ns  span 1226 um
    clk_branch_0_0  buf_16  0.195 ns  slew 0.036 ns  span   93 um
    clk_tap_0       buf_8   0.158 ns  slew 0.108 ns  span   42 um  (port at 1.665 ns)

The partition's own tree adds 1.39 to 1.85 ns behind its port, so the top's registers, balanced to the
partition's, sit at 3.182 to 3.345 ns. Trials of a shorter, wider tree were run on the top's placed database
of this flow to their global route, with these results at the slow corner:

============================================================== ============== ============ ===================
trial                                                          ports (ns)     top branches routing stage
============================================================== ============== ============ ===================
route_5's tree (this run)                                      1.66 to 1.67   3.18 to 3.35 routed, 0 DRC
trunk at the pin's height, H in the strip's fourth row, three  1.04 to 1.15   2.64 to 2.70 4 gcells over at the
stages and taps, 2W2S from Metal4, clock nets held to Metal4+                               gate
H 25 um inside the output SRAMs                                0.82 to 1.06   2.27 to 2.65 3 gcells over
H at the pin's height over the SRAMs                           0.85 to 1.12   2.29 to 2.70 6 to 11 gcells over
H in the sixth row, 2W2S from Metal3, no layer limit           0.99 to 1.07   2.57 to 2.66 detailed router stalled
H in the sixth row, 2W from Metal4, 2S from Metal3             0.98 to 1.07   2.56 to 2.65 detailed router stalled
H in the sixth row, 2W2S from Metal4 only                      1.15 to 1.29   2.77 to 2.88 2 gcells over
============================================================== ============== ============ ===================

Port arrivals and the mean arrival of each branch's top registers are from each trial's extracted trial
route in the tree stage. A stalled
detailed router stayed over ten minutes in its third iteration at one completion step, at 1.5 of 4 threads,
and was stopped. With the clock nets above the leaves held to Metal4 and up, the wide wires ran 90% on
Metal5, and without the limit the router took Metal3 for most of them. The gcells over capacity lay beside
the output SRAMs' north corners and in the stations' rows. None of the trials reached a routed layout within
this run's session, so the tree is route_5's and row H2 of the design review stays open.

Own scripts
-----------

======================================== =====================================================================
script                                   result
======================================== =====================================================================
``check-own``                            passed, each damaged input refused (a GDS without ENDLIB among them)
``scan-flush``                           28 chains, 15,577 flops, every chain flushed
``scan-reset-gates``                     passed: no macro enable with ``test_mode`` high, every partition and
                                         the top out of reset 7 cycles after ``rst_n`` rises, counters equal,
                                         first link word the frame-0 header; the damaged partition fails
``clock-skew-core``                      boundary skew and OCV 0.281 ns slow, 0.210 typical, 0.161 fast
``flat-timing``                          func +0.483 / +0.030 ns, shift +7.672 / +0.030 ns (setup slow /
                                         hold fast)
``bus-plan``                             failed: three buses differ from the plan (Open)
``flat-damaged``                         every damaged input refused
``antenna-strict``                       0 items at both levels; the partition without diodes fails
``lef-antenna-bad``                      the case annotated, six damaged inputs refused
``handoff-timing``                       36 slacks within 10 ps of both sign-off runs, flat ones met
``pin-table``                            the table equals the top's LEF; ``pin-table-bad`` failed, because
                                         its damage moved an antenna line's layer, not the pin's
======================================== =====================================================================

``pin-table-bad`` is corrected at commit ``60f6775`` to move the pin's own layer line, and refuses the
damaged LEF there.

Open
----

- The bus plan: the core reset to ``u_part1``, ``u_part2`` and the top logic has 11% of its wire on
  layers other than Metal3 and Metal5 (limit 10%); one calibration bit has 5 repeaters (plan 4), hold
  cells of the fast corner included; the link port's ready path runs 2,510 um from ``link_ready`` through
  logic in the strip's band to ``u_merge.link_data[2]``, 50 um from its pin (plan 1,900 um). The causes
  are not found.
- The clock tree (row H2): see above.
- After this run the flow SDC of the top gives hold between ``clk`` and ``pclk`` as a minimum delay of
  zero (commit ``60f6775``), since their func periods have no common period and OpenSTA warned of it in
  ``check-sdc``. The layout of this record was built before that change, so the next record is built anew.
- No release run was made.
