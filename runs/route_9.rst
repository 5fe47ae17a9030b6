Run of record of 2.0: route_9
=============================

Both levels run from a clean clone of commit ``bf8ad70``, in a folder beside the checkout, with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--record``. The make built both levels of release 2.0 from
the RTL frozen at ``aa0c6d3`` to GDS, with the spare cells and the new clock trunk, signed off the
partition beside the top's build and then the top, and ran every own script. It took 1 h 41 min and ended with both levels ``SIGNOFF PASS`` and
``signoff: failed: signoff-scripts-flat  signoff-scripts-layout``: the bus plan failed as below, and the
layout scripts did not run (Own scripts).

Sign-off
--------

::

    SIGNOFF PASS zs_part: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS zs_core: 32 passed; not applicable: frozen, record

``lock`` passed at both levels, since the clone stood beside the locked limits. ``rebuilt`` passed, so the
views committed from the development build of the same commit's flow were built again exactly, and
``faults`` caught all nine broken copies of the mask.

======================================== ================ ================
figure                                   ``zs_part``      ``zs_core``
======================================== ================ ================
setup slack, func, slow                  +0.366 ns        +0.298 ns
hold slack, func, fast                   +0.033 ns        +0.030 ns
static drop                              0.069%           0.356%
power at the sign-off workload           18.7 mW          92.6 mW
synthesized cells                        14,737           5,482
placed cells at the end, utilization     19,275, 57.42%   10,693, 78.30%
spare cells                              264              187
======================================== ================ ================

Stages
------

=================================== ============================ ============================
stage                               ``zs_part``                  ``zs_core``
=================================== ============================ ============================
floorplan utilization               52.04% (function cells)      77.53%
placement, setup after legalization +0.479 ns, overflow 0        +0.580 ns, overflow 0
clock tree, slow setup / fast hold  +0.276 / +0.081 ns           +0.234 / +0.082 ns
routing, DRC and antennas           0 and 0, 435 s detailed      0 and 0
finish, setup slow / hold fast      +0.366 / +0.033 ns           +0.298 / +0.030 ns
=================================== ============================ ============================

Before the record
-----------------

The development build of the same flow, in the checkout's build folder, found four faults that the run of
record no longer has.

- The routing stage stopped on four fixed spare cells of group 0_4 (``DPL-0004``, "Placed in rows check
  failed"). The stage widens the keep-out beside every SRAM by one site (NW.b1) and moves the cells there,
  and a fixed spare cannot move. The spares now keep that site clear from the start.
- The review of the plans (rows S1 to S5 and T1 to T3 of "Design review") asked for drive-2 gates among the
  spares, a west span of spares from the core's edge (the clock tree's first stages sit beside the west
  pins, 850 um from the westmost group), spare flip-flops judged by use in the scan flush and the
  floorplan check, and an ECO stage that passes over spares. The partition was built again with them.
- The top's global route overflowed by one track in one gcell at the eastern output SRAM's corner, and
  with Metal5 released there, in the next gcell of the same row:

  ::

      violation type: Horizontal congestion
      comment: capacity:20 usage:21 overflow:1
      bbox = (2685.6000, 230.4000) - (2692.8000, 237.6000) on Layer -

  The row along the output SRAMs' pin edge carries their read data, the trunk's arms at double spacing
  and the strip's buses. Metal3 and Metal5 are no longer held back in that row, and the route has no
  overflow.
- The top's detailed routing after the first antenna round spends about ten minutes at 90% of one
  iteration (40 violations) before it ends clean. The routing stage of the top takes about 21 minutes.

Clock trunk and bus plan
------------------------

``make clock-skew-core`` on the final top:

::

    clock_skew: slow func (extracted): partition latency from the view 1.440 to 1.849 ns, middle 1.644 ns
    clock_skew: slow func (extracted): 1497 top registers on clk, insertion delay min 2.435 mean 2.552 max 2.664 ns, spread 0.228 ns
    clock_skew: slow func (extracted): 464 boundary register pairs, worst skew 0.128 + OCV 0.193 = 0.320 ns (limit 0.400)
    clock_skew: typ func (extracted): 464 boundary register pairs, worst skew 0.087 + OCV 0.117 = 0.203 ns (limit 0.400)
    clock_skew: fast func (extracted): 464 boundary register pairs, worst skew 0.068 + OCV 0.081 = 0.149 ns (limit 0.400)

The partition of 2.0 has a view latency 28 ps later in its middle than 1.1's (1.644 against 1.616 ns), so
the trunk of run trunk_1, which gave 2.516 ns on 1.1's partition, gives 2.552 ns here.

``make bus-plan`` finds seven differences from the plan. The strobe and heartbeat to ``u_part0`` and
``u_part1`` run down the central channel to two repeaters that the routing stage's repair placed there
(``wire5865`` at y 665 um and ``wire5866`` at y 480 um, neither in the placed or clock-tree database), and
back up:

::

    FAIL: ``adc_strobe`` and ``adc_heartbeat``: 18% on other layers; longest bit 3,468 um; 3 segments over the limit, the longest 3,468 um to ``u_part0/adc_strobe`` (limit 1,900 um)
    FAIL: core reset to ``u_part0``: 10% on other layers
    FAIL: core reset to ``u_part1``: 12% on other layers
    FAIL: core reset to ``u_part2``: 12% on other layers
    FAIL: core reset to the top logic: 12% on other layers
    FAIL: scan chains of ``u_part3``: 19% on other layers; no wire on Metal5
    FAIL: budget adc_strobe, adc_heartbeat in func: top part 2.103 ns over the top share of 1.80 ns

The global router takes the channel's Metal4, which the top gives to signals in 2.0, in place of the north
margin's Metal5. The cure, keeping the strobe and heartbeat off the channel or placing their repeaters in
the margin, needs the top's routing and finish again and was not run. The miss stands in
``signoff/pending``.

Own scripts
-----------

Flat timing, both levels linked from the sign-off runs' netlists and parasitics:

::

    flat func slow: setup WNS 0.298 ns TNS 0.000 ns, hold WNS 0.211 ns TNS 0.000 ns
    flat func fast: setup WNS 3.119 ns TNS 0.000 ns, hold WNS 0.030 ns TNS 0.000 ns
    flat shift slow: setup WNS 7.701 ns TNS 0.000 ns, hold WNS 0.217 ns TNS 0.000 ns
    flat shift fast: setup WNS 8.086 ns TNS 0.000 ns, hold WNS 0.036 ns TNS 0.000 ns

``make flat-damaged``, ``make handoff`` (30 files, the hand-off timing within 10 ps of sign-off, 36
slacks), the pin table and ``make check-abstract`` (178 and 635 pins equal to 1.2's) passed.

The scripts that read only the layout (check-own, scan flush, clock skew, spares, scan test and reset,
stricter antenna deck) did not run. Their make and the make of the top's sign-off started at the same
moment, both checked the partition's stamps, and each took the other's half-written
``abstract.stamp`` as a change:

::

    mv: cannot stat 'build/zs_part/abstract.stamp.new': No such file or directory
    build/zs_part/abstract.stamp changed
    [ERROR STA-1670] build/zs_part/results/ihp-sg13g2/zs_part/base/6_final.spef line 353227, syntax error

Both rebuilt the partition's views at once, and the layout scripts' make stopped on the SPEF that the other
was copying. The top's sign-off read views rebuilt from the same files and passed. In the release run the
partition's sign-off separates the two makes by its 20 minutes, and there the layout scripts ran (run
record release_2_0). ``make signoff`` now starts the top's sign-off by the command itself, as it does the
partition's, so that only one make checks the stamps; that version has not had a run of record.

Not run
-------

``make route-refusals-bad`` and ``make station-drive`` were not run. The bus plan's cure was not tried.
