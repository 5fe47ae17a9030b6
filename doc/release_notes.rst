Release notes of the zero-suppression core 1.2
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

Release 1.2 adds a per-channel mask, CHANNEL_MASK ("Interface of the zero-suppression core", Registers), as
a functional ECO on the routed databases of release 1.1. Both levels keep 1.1's outline, pins, ports, pin
order, placement and clock trees, so a chip floorplan and its routes to the block made for 1.1 stay
valid. ``rtl/`` holds the RTL of 1.1, and the change is the patch ``eco/rtl.patch``, with the bench's in
``eco/tb.patch`` ("Specification of the zero-suppression core", Channel mask ECO).

Its run of record, route_8, was made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``8d106d6`` with an empty build folder. That make builds 1.1 from its RTL to GDS, signs it off, then
builds the ECO of each level from 1.1's routed database and signs off the four configurations ``zs_part``,
``zs_core``, ``zs_part_eco`` and ``zs_core_eco``, with every own script on the ECO'd design. The release
run, release_1_2, was made by ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``7f74fbe``, which holds that record, with route_8's build folder. Release 1.2 is commit
``7f74fbe``. Release 1.1 (commit ``5f3a898``) is built again, and signed off, by every such make,
and release 1.0 is commit ``03c3e98``. The tables of this note and of "Integration notes" are written by
``make integration-notes`` from release_1_2.

============================ =====================================================
run of the figures below     release_1_2 (release bars, own scripts in the same make)
run of record                route_8, from commit ``8d106d6``
release commit               ``7f74fbe``
============================ =====================================================

Changes from 1.1
----------------

- Channel mask. CHANNEL_MASK, at word 11 (``0x2C``) of each partition page, masks a partition's channels
  one bit each. A masked channel's samples are never above, so a noisy or dead channel no longer fills its
  partition's descriptor queue and pool, and THRESHOLD stays where the other channels need it. The mask is
  a shadow register: it comes into use at a commit, at the same sample for all 32 channels, is refused
  with ``pslverr`` while a commit is pending, and is reset by ``rst_n`` alone. The top's refusal of shadow
  writes now covers word 11. ID is unchanged, and software tells 1.2 from 1.1 by writing CHANNEL_MASK and
  reading it back.
- The ECO. Each level's patched RTL is synthesized with 1.1's settings, and the fan-in cones of the
  registers that it changes are copied into 1.1's routed database, back to the nets that the database
  already holds. The 16 new flip-flops of the partition are scan flip-flops on its chain 2 (601
  flip-flops). Only new cells are placed, every cell of 1.1 held, and the changed nets are routed again.

  ========================================= ======================== ========================
  figure (sign-off, release_1_2)            ``zs_part``              ``zs_core``
  ========================================= ======================== ========================
  cells added (goal at most)                118 (200)                20 (50)
  cells removed, resized                    6, 0                     17, 0
  cells moved (goal at most)                0 (10)                   0 (10)
  nets rerouted                             386                      85
  setup slack, func, slow, 1.1 then 1.2     +0.412, +0.411 ns        +0.467, +0.466 ns
  hold slack, func, fast, 1.1 then 1.2      +0.038, +0.035 ns        +0.036, +0.036 ns
  placed cells, utilization                 19,047, 56.91%           10,389, 78.23%
  ========================================= ======================== ========================

- Hand-off corrections (rows H8 to H12 of "Design review", Review of release 1.1):

  - ``preset_n`` must be low with ``rst_n`` while ``test_mode`` falls (H8). Without it a request left
    pending on the APB side by the last scan pattern holds every later APB access to the core without
    ``pready``. ``make scan-reset-hang`` shows that case, and ``make scan-reset-gates`` now reads every
    register page and loads the pedestals after the reset, each transfer ending within 40 ``pclk`` cycles.
  - The shift tester windows are given at the pins, from the same run as the integration notes (H9).
  - The "every corner" column of the integration notes gives the union of the corners' windows for an
    output (H10), and the generator refuses the intersection that 1.1 printed.
  - The SRAM writes between the fall of ``test_mode`` and the reset are counted over 20 seeds (H11).
  - Stale figures are corrected (H12): the integration notes name their run, the specification gives the
    top's drop and supply margin of 1.1, and releases are named by commit.

Changes from 1.0 to 1.1
-----------------------

Release 1.0 was read as a chip team would receive it, and six faults were found that would send the
hand-off back. Five are fixed at their cause and one stays open, each with its row (H1 to H6) in "Design
review" (Review of release 1.0). The RTL is unchanged, apart from simulation checks that stop at a scan
shift.

- Scan timing (H1). ``shift`` now times ``clk`` and ``pclk`` as the tester runs them, in phase with both
  pulsed in every shift and capture cycle, setup and hold, with no exception between them. ``scan_en`` has
  the tester's 10 ns like every other input, where 1.0 allowed it 0.7 ns after the mean clock arrival, so
  that no single tester edge served both corners. "Integration notes" gives one window at the pin that holds
  at every corner.
- Clock distribution (H2) is not changed and stays open. ``make clock-skew-core`` now reports every stage
  from the pin to a partition port at each corner, and "Known limitations" gives where the insertion goes
  and why the trial of a wide, shorter trunk and H was not released.
- Antenna data (H3). Both LEF views carry the gate, diffusion, partial metal and partial cut areas of every
  pin, written from the routed databases, and the top's flow and sign-off read the annotated partition.
- Supply hand-off (H4). "Integration notes" gives each level's measured drop and limit, the current at
  each strap end and the supply pins of the LEF, and counts the block's 3% from the strap ends. 1.0 asked
  the chip to hold the strap ends within 0.1% of the supply.
- Scan test and reset (H5). The bench run ``test=resets`` and the gate-level run ``make
  scan-reset-gates`` shift random data with ``test_mode`` high, then reset, and check that no SRAM enable
  is raised while ``test_mode`` is high and that all partitions leave reset in one cycle.
- Station drive (H6). Each station register is sized for its planned load before it is fixed, and
  155 of 588 take ``sg13g2_sdfrbpq_2``. The slowest station output is 1.655 ns at the slow corner,
  against 1.808 ns in 1.0, and the last reset station switches in 0.232 ns (0.993 ns).
- The GDS files and the hand-off SPEF carry no date, so a rebuild reproduces ``views/manifest.tsv``.
  route_7 and release_1_1 reproduced route_6's manifest, every file's size and SHA-256.
- The plan of the long buses gives the causes of three differences that route_6 showed (H7): the core
  reset rises to the band on Metal2, a pass-through bit may carry a delay cell where its stations sit on
  different halves of the top's register tree, and the link's ready path reaches a read-data select
  beside the western output SRAM (planned to 2,700 um).

The delivered files are those of ``make handoff`` for both levels: GDS, LEF, Liberty at three corners,
netlist, SPEF at three corners and an SDC for each mode and corner that a plain STA session reads. Each
file is listed with its size and SHA-256 in ``views/manifest.tsv``, and the LEF and Liberty views are
committed under ``views/``.

Signed off
----------

Both levels pass the sign-off command with every check it runs, each against the limits of its sign-off
configuration. The table gives the ECO's configurations, ``zs_part_eco`` and ``zs_core_eco``, which the
hand-off is built from. 1.1's configurations passed in the same make, with 30 and 31 checks.

.. begin generated sign-off figures

Run release_1_2, from the sign-off runs of both levels.

================================== ================== ======================
figure                             ``zs_part``        ``zs_core``
================================== ================== ======================
verdict                            SIGNOFF PASS       SIGNOFF PASS
run with the release bars          yes                yes
checks passed, not applicable      32, 2              33, 1
worst setup slack                  +0.411 ns          +0.466 ns
worst hold slack                   +0.035 ns          +0.036 ns
static drop                        0.078%             0.446%
DRC violations, LVS                0, pass            0, pass
clock-pin slew at typical          44.8 ps            46.7 ps
line and branch coverage           100.00%, 100.00%   100.00%, 100.00%
mutants caught, in control         93.3%, 90.0%       86.7%, 100.0%
bench throughput                   320.01 MS/s        320.01 MS/s
calibration pass-through latency   3 cycles           3 cycles
die                                1190 x 922.32 um   4889.36 x 1287.32 um
placed cells                       19,047             10,389
================================== ================== ======================

.. end generated sign-off figures

The project's own checks cover what the sign-off command does not measure, and passed in the same make
as release_1_2's sign-off runs, on the ECO'd design:

- flat timing of both levels linked, ``func`` and ``shift`` at the slow and fast corners;
- boundary skew and OCV of the top's clock tree against the 0.4 ns budget;
- every scan chain of both levels shifted flop by flop in a gate-level simulation (28 chains, 15,641
  flops);
- ADC, link and pass-through latencies, unknown values after reset, partition utilization and TopMetal2
  spacing;
- the bus plan against the specification's "Long buses" section and the partition budgets against the
  top's routed paths, with no difference;
- a scan test with random data followed by reset on the routed netlists of both levels;
- the stricter antenna deck of the kit's notes on both GDS, with no item.

The hand-off files are checked by ``make handoff``: both levels timed from them alone in OpenSTA are
within 10 ps of their sign-off runs in every mode and corner, and the pin table of "Integration notes"
equals the top's LEF.

Not signed off
--------------

- The Liberty views are timing models for the chip's STA. Flat timing from the netlists and SPEF of both
  levels is the reference, and linked flat it also times paths inside the partition and across its
  boundary, which neither sign-off run does (``make handoff-timing``). Every flat slack is met.
- At a release of over 10,000 cells the sign-off command runs neither the kit's extra DRC rules nor the
  density check, and the block carries no metal fill. Both are left to the chip's fill and full-chip DRC.
- The supply up to the TopMetal2 strap ends belongs to the chip. The block's static drop of 3% is counted
  from the strap ends, and "Integration notes" gives the current that each strap end carries.

Known limitations
-----------------

- The mean clock insertion at the top's registers at the slow corner is 3.285 ns, 39% of the period,
  above the 2.5 ns aimed at. The partition's own tree takes 1.62 ns of it (the middle of its view's 1.39 to
  1.85 ns), and the top's trunk, arms and branches, eight ``buf_16`` stages on default-rule Metal3 and
  Metal5, 1.66 ns to a partition port. A trial with the H over the output SRAMs on Metal5, five stages to
  a port and a rule of double width and spacing routed without DRC and reached 2.441 ns, but it sent 16
  calibration inputs around the channel west of ``u_part1``, and with that corrected its finish stage
  missed hold by 29 ps (run record route_7). It is not part of 1.1, and the ECO of 1.2 keeps 1.1's clock
  trees.
- For up to five ``clk`` cycles after ``test_mode`` falls, the partitions and the top run on the data that
  the scan test left in them, before the reset that the stations carry reaches them, because the reset
  synchronizer's output is forced inactive while ``test_mode`` is high. A write to a pedestal, pool or
  output buffer SRAM in those cycles is possible. Over 20 seeds of ``make scan-reset-gates`` on the routed
  databases of release_1_2, the output buffer was written 52 times in 17 seeds, and no pedestal or pool
  write was seen. The reset empties the pool and the output buffer, and "Interface of the zero-suppression
  core" asks for the pedestals to be loaded again after a scan test.
- After a scan test ``preset_n`` must be low together with ``rst_n`` while ``test_mode`` falls, which the
  documents of 1.1 did not ask for. Without it the APB side keeps the state of the last pattern, and a
  request left pending there holds every later APB access to the core without ``pready`` ("Integration
  notes", Resets and test mode).
- An antenna diode reached by a via at the end of a Metal2 segment can leave an open in the extraction.
  The flow does not prevent it, and the sign-off parasitics check is what finds it (route_2 had one on
  ``scan_en``).
- The routing refusals are not run in ``make signoff``. They ran on release_1's partition, whose layout
  1.1 keeps, and each damaged input was refused.
- The top's own logic ends as 10,390 cells against a plan of 11,000, and the partition as 18,927
  against 16,000 at ``FIR_TAPS`` = 4. Both counts follow from the frozen RTL, and neither level was padded
  or cut to meet the plan.
- Eight of the 100 mutants drawn over both levels (30 and 20 at each) are left alive in release_1_2, as in release_1_1 and
  in 1.0 less the DAMAGED counter's bit 7, which ``test=damage`` catches. Two need the 16-bit DAMAGED
  counter to saturate (about 65,500 damaged clusters). The other six change nothing that the interface lets
  an output show, such as a register without reset that is cleared within the minimum reset length, or
  writes to the output buffer under ``test_mode``, which the reset after a scan test empties before any word
  is read.
- One coverage exclusion (``zs_apb``, the idle state's wait for a stale acknowledge) holds only for resets
  of at least the minimum length in "Interface of the zero-suppression core" (Clocks and resets), so the
  chip must keep that minimum.
