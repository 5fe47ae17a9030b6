Release notes of the zero-suppression core 1.0
==============================================

``zs_core`` is the zero-suppression core of a 32-channel TPC front-end ASIC in IHP SG13G2. It takes 32
channels of 10-bit samples at 10 MS/s, subtracts a pedestal for each time bin, filters, tracks the
baseline of every channel and keeps only clusters above a threshold, with three pre-samples and two
post-samples. The clusters of four identical channel partitions (``zs_part``, 8 channels each) are merged
with time-frame headers into a 1,024-word output buffer and leave on a 32-bit valid/ready link stream at
120 MHz. Configuration and pedestals are loaded through APB at 20 MHz. The block is a 4:1 strip under the
ADC row with 14 SRAMs. Its ports and registers are given in "Interface of the zero-suppression core",
its structure and budgets in "Specification of the zero-suppression core", and what the chip's
integration needs in "Integration notes".

Release
-------

This note describes release 1.0: the RTL frozen at commit ``9cfe990``, laid out and signed off at both
levels in the release run release_1. That run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit ``03c3e98`` with an empty build folder, so both sign-off runs carry the release bars and
compare their figures with the committed record of route_5. Its layouts equal route_5's. The tables of
this note and of "Integration notes" are written by ``make integration-notes RUN=release_1``.

============================ =====================================================
run of the figures below     release_1 (release bars, own scripts in the same make)
release commit               ``03c3e98``
run of the record            route_5 (commit ``f131e8b``), written again on
                             release_1's build with equal figures
============================ =====================================================

The delivered files are those of ``make handoff`` for both levels: GDS, LEF, Liberty at three corners,
netlist, SPEF at three corners and an SDC for each mode and corner that a plain STA session reads. Each
file is listed with its size and SHA-256 in ``views/manifest.tsv``, and the LEF and Liberty views are
committed under ``views/``.

Signed off
----------

Both levels pass the sign-off command with every check it runs, each against the limits of its sign-off
configuration.

.. begin generated sign-off figures

Run release_1, from the sign-off runs of both levels.

================================== ================== ======================
figure                             ``zs_part``        ``zs_core``
================================== ================== ======================
verdict                            SIGNOFF PASS       SIGNOFF PASS
run with the release bars          yes                yes
checks passed, not applicable      31, 3              32, 2
worst setup slack                  +0.412 ns          +0.324 ns
worst hold slack                   +0.038 ns          +0.084 ns
static drop                        0.078%             0.370%
DRC violations, LVS                0, pass            0, pass
clock-pin slew at typical          44.8 ps            50.8 ps
line and branch coverage           100.00%, 99.59%    100.00%, 99.78%
mutants caught, in control         93.3%, 85.0%       86.7%, 100.0%
bench throughput                   320.01 MS/s        320.01 MS/s
calibration pass-through latency   3 cycles           3 cycles
die                                1190 x 922.32 um   4889.36 x 1287.32 um
placed cells                       18,927             10,265
================================== ================== ======================

.. end generated sign-off figures

The project's own checks cover what the sign-off command does not measure, and passed in the same make
as release_1's sign-off runs:

- flat timing of both levels linked, ``func`` and ``shift`` at the slow and fast corners;
- boundary skew and OCV of the top's clock tree against the 0.4 ns budget;
- every scan chain of both levels shifted flop by flop in a gate-level simulation (28 chains, 15,577
  flops);
- ADC, link and pass-through latencies, unknown values after reset, partition utilization and TopMetal2
  spacing;
- the bus plan against the specification's "Long buses" section and the partition budgets against the
  top's routed paths, with no difference;
- the stricter antenna deck of the kit's notes on both GDS, with no item.

The hand-off files are checked by ``make handoff``: both levels timed from them alone in OpenSTA are
within 10 ps of their sign-off runs in every mode and corner, and the pin table of "Integration notes"
equals the top's LEF.

Not signed off
--------------

- The Liberty views are timing models for the chip's STA. Flat timing from the netlists and SPEF of both
  levels is the reference, and linked flat the top's hold slack in ``shift`` is up to 59 ps below the
  top's sign-off figure, since the flat link also times paths inside the partition and across its
  boundary (``make handoff-timing``). Every flat slack is met.
- At a release of over 10,000 cells the sign-off command runs neither the kit's extra DRC rules nor the
  density check, and the block carries no metal fill. Both are left to the chip's fill and full-chip DRC.
- The LEF views carry no antenna areas (ANTENNAGATEAREA, ANTENNADIFFAREA). The top's antenna check
  therefore does not reach the partition's inputs, and the chip's router cannot judge the nets that it
  routes to the block's pins. The stricter antenna deck reads both levels' GDS instead, with no item.
- The supply up to the TopMetal2 strap ends belongs to the chip. By the split of the static drop limit
  in "Specification of the zero-suppression core" (Power and clock structure), the block takes 2.9% of the
  3%, and the chip grid must hold the strap ends within the remaining 0.1%.

Known limitations
-----------------

- The station registers of the long buses are fixed by the placement stage, and repair never resizes a
  fixed cell, so a station that drives a long wire keeps the smallest scan flip-flop (release_1: the last
  reset station drives 157 fF at a 0.99 ns slew, recovery slack +3.03 ns).
- The ``scan_en`` window counts from the mean clock arrival at the top's registers, so at the ``clk`` pin
  it moves with the corner, as "Integration notes" gives.
- An antenna diode reached by a via at the end of a Metal2 segment can leave an open in the extraction.
  The flow does not prevent it, and the sign-off parasitics check is what finds it (route_2 had one on
  ``scan_en``, release_1 has none).
- The routing refusals are not run in ``make signoff``. On release_1's partition, after the release, the
  routing stage refused a layout without antenna repair on its antenna count alone (21 violations), and
  the DRC, unrouted-net and final-extraction refusals failed their damaged inputs too.
- The top's own logic places as 10,265 cells against a plan of 11,000, and the partition as 18,927
  against 16,000 at ``FIR_TAPS`` = 4. Both counts follow from the frozen RTL, and neither level was padded
  or cut to meet the plan.
- Nine of the 100 mutants drawn over both levels (30 and 20 at each) were left alive in release_1. Two
  need the 16-bit DAMAGED counter to saturate (about 65,500 damaged clusters), and one its bit 7 (128
  damaged clusters). The other six change
  nothing that the interface lets an output show, such as a register without reset that is cleared
  within the minimum reset length, or SRAM writes under ``test_mode`` that only a core reset can follow.
- One coverage exclusion (``zs_apb``, the idle state's wait for a stale acknowledge) holds only for resets
  of at least the minimum length in "Interface of the zero-suppression core" (Clocks and resets), so the
  chip must keep that minimum.
