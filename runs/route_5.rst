Stations, budgets and scan enable closed, and the sign-off of record
===================================================================

Both levels built from a clean clone of commit ``f131e8b`` in a folder beside the checkout, with an empty
build folder, by ``make signoff``. The layouts carry the placed stations of route_4, the shortened clock
trunk, the antenna repair that allows for the cells' own wiring, the finish stage that refuses a missed
limit, and the shift mode in which ``scan_en`` is timed. The locked limits now include the outline as a
goal on ``die_area_um2`` at both levels.

The first invocation was ``make signoff SIGNOFF_FLAGS="--record --release"``. It built both levels to GDS
in 41 minutes (the partition in 17), and the sign-off command then refused the flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its own scripts then failed for want of the sign-off runs, and the make was stopped. ``make signoff
SIGNOFF_FLAGS=--record`` was run next in the same clone, on the build folder that the first invocation
had filled. Every layout stage found its inputs unchanged and was not run again, and the views, both
sign-off runs, the own scripts and the hand-off views followed. The release run, with the release bars
and this record committed, has not been made.

Sign-off
--------

::

    SIGNOFF PASS zs_part: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS zs_core: 31 passed; not applicable: frozen, faults, record

``lock`` and ``goals`` passed at both levels, and ``rebuilt`` found the committed LEF and Liberty views of
``views/`` equal to the ones the run built. ``runs/signoff.csv`` is this run's record.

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
                                         (at most 1,097,600)        (at most 6,294,200)
timed endpoints                          20,321                     9,467
======================================== ========================== ==========================

Against route_3 the top lost 0.104 ns of setup. Its worst path is the read of the west output SRAM, from
its clock to read data (``B_DOUT[14]``) into its read register beside the pin edge, at +0.324 ns. The partition's setup went from +0.545 to +0.412 ns because its ``scan_out`` budget is tighter
(output delay 6.30 ns, was 5.60). The timed endpoints grew at both levels because ``scan_en`` and the
functional ports are now timed in shift.

Own scripts
-----------

``make signoff-scripts`` passed in the same make, each check also failing on its damaged input as it must.

======================================== =====================================================================
script                                   result
======================================== =====================================================================
own checks (``check-own``)               pass; latencies 1 cycle from the ADC pins on all 32 channels, 5 to 6
                                         cycles from the streams to the link, 3 cycles through the
                                         pass-through on all 65 bits
scan flush                               pass, 28 chains, 15,577 flops at the top, 6 chains, 3,506 flops in
                                         the partition
clock skew                               pass at every corner and mode; boundary skew and OCV 0.295 ns slow,
                                         0.182 ns typical, 0.145 ns fast (limit 0.400)
flat timing, func                        setup +0.324 ns slow, hold +0.043 ns fast
flat timing, shift                       setup +0.609 ns slow (``scan_en`` into the APB chain), hold
                                         +0.043 ns fast
bus plan                                 20 buses, 19 stations and 18 budget rows, every planned figure met
stricter antenna deck                    0 items on both GDS (route_3's top: 20 items on two nets)
======================================== =====================================================================

The top's clock, from the skew measurement:

========== ================================ ================================ ==========================
corner     top registers (ns)               top and partition registers      boundary skew and OCV
========== ================================ ================================ ==========================
slow       3.149 to 3.317, spread 0.168     2.972 to 3.451                   0.295 ns
typical    2.026 to 2.126, spread 0.100     1.926 to 2.265                   0.182 ns
fast       1.398 to 1.469, spread 0.072     1.333 to 1.596                   0.145 ns
========== ================================ ================================ ==========================

At the slow corner route_3's top registers saw ``clk`` at 3.91 to 4.29 ns. The trunk and H now use
``sg13g2_buf_16`` every 900 um, eight stages from the pin to a partition port where there were fifteen
``sg13g2_buf_8``, since the cells and not the wires made up 2.36 of the 2.53 ns to the port.

The calibration pass-through, from the bus plans of both runs:

========================== ================================ ==================================
figure                     route_3                          route_5
========================== ================================ ==================================
foot station               x 1,868 to 2,999, y 13 to 1,162  x 2,413 to 2,465, y 263 to 323
longest bit                2,844 um                         1,663 um
longest segment            1,664 um                         1,136 um (pins to the foot)
repeaters                  203, at most 5 a bit             207, at most 4 a bit
hold slack, fast           +0.024 ns                        +0.071 ns
latency                    3 cycles                         3 cycles
========================== ================================ ==================================

Release bars
------------

Once this record was committed (``822759a``), the clone was brought to that commit, which changes only
documents and records, and ``signoff run --release`` was run on both levels on route_5's build::

    SIGNOFF PASS zs_part: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zs_core: 32 passed; not applicable: frozen, faults

``record`` passed at both levels against the committed figures (22 and 23 items). Among the command's
notes: the kit's extra DRC rules and the density check were not run for a release of over 10,000 cells,
and the antenna check does not reach the partition's inputs at the top, for want of ANTENNAGATEAREA in its
LEF (the stricter deck above covers the GDS).

What is still open
------------------

The release run of record: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of a commit that
holds this record, with an empty build folder, so that the release bars and the own scripts run in one
make. The release-bar runs above used route_5's build, not a new one.
