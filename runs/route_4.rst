Stations placed as groups, and the plan in the specification
============================================================

Development runs of the top on the routed partition of route_3, with the stations of the long buses
placed by the flow (``e091655`` and ``c1c12b3``). The stages ran one at a time in the working build, and the
top's sign-off ran its timing, placement, routing and antenna groups only (``signoff run --only
timing,placement,routing,antenna``). The bus plan was made from that top and route_3's partition sign-off
run. None of these figures is of record; route_5 gives the clean build.

Why the stations were spread
----------------------------

In route_3 the foot station of the calibration pass-through covered x 1,868 to 2,999 um and y 13 to
1,162 um, and other stations were as spread. The placement was read after the top's first global
placement, before any scan stitching or repair, by running that step alone on route_3's grid database.
The station registers were already spread there (foot station x 1,868 to 2,996, y 9 to 1,159; the three
reset trunk stations within 44 um of each other at x 4,100 to 4,144), so the scan chains, which are
stitched by location afterwards, are not the cause. The placer's own log gives the cause::

    [INFO GPL-0110] Timing-driven: new target density: 0.19717954

Every bit of a station is a chain of two-pin nets (pin, station, station, station, pin). Their total
length is the same for any position along the path, so nothing pulls a station's 65 registers together,
and at a target density of 0.20 the placer spreads them over the free strip like any other cell. Some
landed in the 30 um central channel, one at y 1,159, next to the north pins. The reset trunk is the same
chain of two-pin nets, which the placer left bunched at the east end.

The fix
-------

``flow/tcl/stations.tcl``, sourced by the placement stage of the top, packs each station's registers into
rows at a place computed from the floorplan before global placement and fixes them there (status FIRM).
The foot station lies under the central channel, the middle one halfway down the gap between the output
SRAMs, the last one over the south pins. The configuration bus has its first outbound and last return
stage at the east end, the shared middle stages at the centre and one drop beside each partition's bus
pins. The reset trunk stations stand at even steps from the synchronizer at the east pin to the centre,
and each partition's station beside its reset pin. The stream skids lie halfway between the outer
partitions' stream pins and their queue's SRAM. Repair sizes a register that drives a long wire up by one
site (``sg13g2_sdfrbpq_1`` to ``_2``), so one free site follows each register.

The routing stage also keeps ``adc_strobe`` and ``adc_heartbeat`` on Metal5 in the north margin, where
Metal3 is taken out of the global router's capacity. With the stations fixed, two gcells on the pin edge
of the east output SRAM overflowed by one::

    comment: capacity:22 usage:23 overflow:1
    bbox = (3045.6000, 223.2000) - (3052.8000, 230.4000) on Layer -

The gcell row on that edge loses part of its capacity to the macro, and every write wire of the SRAM
runs along it to its pin. Metal3 there now keeps 90% of its capacity (adjustment 0.1), and global routing
reached overflow 0.

Results
-------

The top's stage lines of the development run::

    place: setup WNS 0.623 ns, TNS 0.000 ns
    place: global route overflow 0 in 0 gcells
    cts: slow setup WNS 0.201 ns, TNS 0.000 ns, hold WNS 0.296 ns, TNS 0.000 ns
    route: global route overflow 0, utilization 78.19%
    route: 0 DRC markers, 0 antenna violations
    finish: slow setup WNS 0.251 ns, TNS 0.000 ns, hold WNS 0.031 ns, TNS 0.000 ns
    finish: fast setup WNS 2.768 ns, TNS 0.000 ns, hold WNS 0.043 ns, TNS 0.000 ns

and its sign-off groups::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... setup_slack_ns=0.26829 hold_slack_ns=0.053481 ...

The calibration pass-through, from the bus plan of each run:

========================== ================================ ==================================
figure                     route_3                          development run
========================== ================================ ==================================
foot station               x 1,868 to 2,999, y 13 to 1,162  x 2,405 to 2,473, y 261 to 325
longest bit                2,844 um                         1,671 um
longest segment            1,664 um                         1,148 um (pins to the foot)
repeaters                  203, at most 5 a bit             209, at most 4 a bit
layers                     Metal4 46%, Metal2 25%,          Metal4 59%, Metal2 26%, Metal3 10%,
                           Metal3 19%, Metal5 8%            TopMetal1 3%, Metal5 3%
hold slack, fast           +0.024 ns                        +0.035 ns
setup slack, slow          +2.330 ns                        +2.295 ns
latency                    3 cycles                         3 cycles
========================== ================================ ==================================

The repeater count did not fall, and a count over the nets of all 65 bits in the routed database shows
why: 65 input buffers at the north pins and 65 output buffers at the south pins (``sg13g2_buf_4``, which
sign-off's electrical check asks for at every switching port), and 79 hold delay cells
(``sg13g2_dlygate4sd3_1``) on the input segment, which hold repair puts beside the north pins at the fast
corner. No bit has a buffer between the stations. The pass-through's latency was checked by the bench and by
``make check-latency``, whose new run drives 256 words through it and finds each one exactly 3 cycles
later on every bit.

``adc_strobe`` and ``adc_heartbeat`` moved from Metal3 (98%) to Metal5 (97%), with 10 repeaters (12 in
route_3) and setup slack +2.691 ns. The configuration bus's longest segment fell from 3,834 um to 2,441 um.

What this left
--------------

The bus plan of the development run listed 22 differences from the plan. Most were station boxes of the
first plan that did not match the packing the flow computes, and repeater and layer figures of the first
plan. The specification's plan was changed to the flow's boxes and to the routed figures where a route was
better or a figure was planned without a layout, each with this run as its reason. Three differences were
routes, and the plan was changed for each:

- The streams of ``u_part1`` and ``u_part2`` end on the queue's fill counters in the band between the
  output SRAMs, beside the merger that reads all four, up to 1,224 um from the partition's pins, not the
  600 um first planned.
- The link port's ``link_ready`` reaches the merger's skid registers up to 1,798 um along the strip. It
  was not in the first plan.
- The streams and scan chains use Metal5 and Metal2 beside the planned Metal3.

Clean build of 044aa44
----------------------

With the clock trunk, the antenna repair and the finish stage's refusal merged, both levels were built
again by ``make signoff`` from a clean clone of ``044aa44`` beside the checkout, with an empty build folder.
Its layouts are the ones route_5 reproduced, and its views were committed (``0aa4e5a``). Its sign-off runs
failed where the configuration was wrong, not the layout::

    FAIL  lock         2 of 3 items passed
            fail against: 1 files that are not locked set timing.port.against, which moves the locked
            budgets: signoff/zs_core.toml
    FAIL  crossings    8 of 9 items passed
            fail unlisted/shift: 7 crossings with no [[crossing]] entry: preset_n (asynchronous) to
            u_apb.u_preset_sync.sync_q (pclk), rst_n (asynchronous) to u_apb.u_core_up_sync.sync_q (pclk), ...

The top's ``scan_en`` had been timed from the ``clk`` pin, with a pin-referenced budget in the unlocked
configuration. It now counts from the mean clock arrival like every other port (``82e2dc8``). With
``scan_en`` free in shift, the synchronizers' functional path is live there too, so the two reset crossings
got shift-mode entries. Both were checked on this build with the sign-off groups concerned (lock, sdc,
crossings, slack, clocks, constrained, exceptions and electrical all passed). Its bus plan found two
differences::

    FAIL: stream of ``u_part1``: no wire on Metal5
    FAIL: calibration pass-through: 17% on other layers

The pass-through's jogs in the north margin had moved to Metal5 (15%), where the routing stage takes
Metal3 out, and the stream of ``u_part1`` used no Metal5 while that of ``u_part2`` did, so the plan
gives the two streams rows of their own (``f131e8b``). Its stricter antenna deck found no item on either
GDS, and its own scripts otherwise passed.

The development run's stations, bus plan and timing are superseded by route_5.
