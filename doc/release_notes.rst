Release notes of the zero-suppression core 2.1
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

Release 2.1 is a full-layer revision of 2.0 that mends four faults of its function. Each partition's
descriptor queue has 64 entries, the member for the last slot of a block is kept when no block is free, the
merger counts waiting frame headers in 64 bits, and the APB side takes the core reset through a two-flop
synchronizer. The block's abstract is that of 1.2: the top's and the partition's outline, port list, pin
shapes, layers and pin order are unchanged (``make check-abstract``), so a chip floorplan and its routes to
the block made for 1.1 to 2.0 stay valid. ID reads ``0x5A530003`` ("Interface of the zero-suppression
core", Registers).

The layout was built in run route_10 by ``make signoff SIGNOFF_FLAGS=--record`` at commit ``64bceb7`` in
the checkout's build folder, and route_11 built it again from a clean clone with an empty build folder: the
final GDS, DEF and netlists of both levels and the partition's views are equal byte for byte. The run of
record, route_12, signed off the same layout at commit ``7ae6ae0``, with the bench's stricter checks, and
gave route_10's figures. The release run, release_2_1, was made by ``make signoff SIGNOFF_FLAGS=--release``
from a clean clone of commit ``e63aae6`` with route_10's build folder. The partition passes the release bars,
and the top fails them on ``mutants`` alone. Release 2.0 is commit ``69cee6e``, 1.2 ``7f74fbe`` (rebuilt
with its ECO by ``make signoff`` from a clean clone of that commit), 1.1 ``5f3a898`` and 1.0 ``03c3e98``.
The tables of this note and of "Integration notes" are written by ``make integration-notes`` from route_12.

Changes from 2.0
----------------

Each mend has a test in the bench that failed on 2.0's RTL and passes on 2.1's.

- Descriptor queue (``test=burst,hotspot``). Each partition's queue has 64 entries, one for each block, since
  a cluster holds a block of its own for as long as it holds a descriptor. With 16 entries a partition lost
  clusters at 22% occupancy when its short clusters closed while the readout was busy with long ones. The
  two loss cases "no free descriptor" are gone, and the pool alone decides what is lost.
- Last slot of a block (``test=damage,blockend``). A member for the last slot of its block is stored when no
  block is free. The cluster is closed whole if the run ends there, continues if a block has been freed by
  the next member, and is damaged only when that member finds none ("Interface of the zero-suppression
  core", Clusters). 2.0 dropped the member and damaged the cluster.
- Frame headers (``test=pedestal,headerwait``). The merger counts waiting headers in 64 bits, where 2.0's
  16-bit count lost 65,536 headers once that many waited behind a held link.
- APB bridge and core reset (``test=corereset,apbreset,apbcut``, and a crossing fault of sign-off). The APB
  side sees ``rst_n`` two ``pclk`` edges late in both directions, through a two-flop synchronizer, so no
  decision of the bridge depends on a fall that its flops see at different times. In 2.0 such a split could
  leave the request flag set in the idle state, send an unrequested write to the core and leave every later
  access without ``pready``. The window in which an access ends with ``pslverr`` moves accordingly
  ("Interface of the zero-suppression core", APB transfers).
- After a scan test, ``preset_n`` must still be low with ``rst_n`` while ``test_mode`` falls. A request or a
  wait for the core that the last pattern leaves on the APB side now ends with the core reset, where in 2.0
  it could hold every later access without ``pready``. A ``pready`` left high still ends the first transfer
  at once with the pattern's read data when ``preset_n`` stays high (``make scan-reset-stale``).
- The interface gives where the edges of the resets, heartbeats and strobes are counted, the merger's order
  of clusters and headers around a held link, which addresses reach the core, when a cluster closes and
  the pedestal read's timing.
- Size. The queue and its read multiplexer take about 140,000 um2 in each partition. The outline of 1.2 is
  kept, so the partition's utilization rises from 57.42% to 73.42% after routing (65.25% of function cells
  and macros at the floorplan, against the 52% of 2.0).

The chip team takes again every hand-off file of both levels: GDS, LEF (the same geometry, new antenna
areas), Liberty at three corners, netlists, SPEF and the stand-alone SDC. ``views/manifest.tsv`` gives the
size and SHA-256 of each file.

Signed off
----------

The partition passes the sign-off command with every check it runs, against the limits of its sign-off
configuration, with the release bars. The top passes every check but ``mutants`` (Not signed off).

.. begin generated sign-off figures

Run route_12, from the sign-off runs of both levels.

================================== ================== ======================
figure                             ``zs_part``        ``zs_core``
================================== ================== ======================
verdict                            SIGNOFF PASS       SIGNOFF OPEN
run with the release bars          no                 no
checks passed, not applicable      31, 3              31, 2
worst setup slack                  +0.214 ns          +0.339 ns
worst hold slack                   +0.053 ns          +0.043 ns
static drop                        0.094%             0.372%
DRC violations, LVS                0, pass            0, pass
clock-pin slew at typical          75.1 ps            46.4 ps
line and branch coverage           100.00%, 100.00%   100.00%, 100.00%
mutants caught, in control         93.3%, 95.0%       83.3%, 100.0%
bench throughput                   320.01 MS/s        320.01 MS/s
calibration pass-through latency   3 cycles           3 cycles
die                                1190 x 922.32 um   4889.36 x 1287.32 um
placed cells                       26,254             11,115
================================== ================== ======================

.. end generated sign-off figures

The project's own checks cover what the sign-off command does not measure, and ran in the same make as
release_2_1's sign-off runs: flat timing of both levels linked in ``func`` and ``shift`` at the slow and
fast corners, the boundary skew and OCV of the top's clock tree, every scan chain shifted flop by flop,
the scan test followed by reset on the routed netlists, the latencies, unknown values after reset,
utilization and TopMetal2 spacing, the spare cells, the stricter antenna deck, the bus plan and the
abstract against 1.2's. The hand-off files are checked by ``make handoff``. Each check's result is in
"TPC zero-suppression core" (Targets and results).

Not signed off
--------------

- Mutants at the top. The top's benches catch 25 of the 30 mutants drawn, against the 26 that sign-off
  asks for, so ``zs_core`` does not pass the release bars. The survivor that 2.0 did not have is bit 63 of
  the 64-bit count of waiting frame headers, which only 2^63 waiting headers reach. The DAMAGED saturation
  mutant of ``u_part0``, which a test could in principle catch, needs over 65,535 damaged clusters in one
  partition, and the quickest stimulus tried made one in about four sample periods. The others are seen
  only at SRAM pins or in a register arm that nothing reads ("TPC zero-suppression core", Open items).
  The sign-off command's equivalence proofs end without a result at the top, so the pending row starts
  with ``tool:``. ``make mutant-proofs`` proves that the register arm changes no output under any
  inputs, and that the extra reads of ``u_part1``'s pool change none with ``test_mode`` at 0.
- The bus plan. The top's routed database differs from the specification's "Long buses" plan on four
  items. The strobe and heartbeat have 29% of their length on other layers and a top part of 1.870 ns in
  ``func``, over the budget's top share of 1.80 ns, and the stream of ``u_part1`` and the scan chains of
  ``u_part3`` route partly on other layers. Flat timing across both levels is met, but the partition's
  budget for the strobe and heartbeat is not held at the top.
- The mean clock insertion of the top's registers is 2.517 ns at the slow corner, over the 2.5 ns aimed at.
- The partition's utilization is 65.25% at the floorplan against the 52% planned, since the descriptor
  queue adds about 142,000 um2 and the outline of 1.2 is kept.
- The Liberty views are timing models for the chip's STA. Flat timing from the netlists and SPEF of both
  levels is the reference (``make handoff-timing``).
- At a release of over 10,000 cells the sign-off command runs neither the kit's extra DRC rules nor the
  density check, and the block carries no metal fill. Both are left to the chip's fill and full-chip DRC.
- The supply up to the TopMetal2 strap ends belongs to the chip. The block's static drop of 3% is counted
  from the strap ends.

Known limitations
-----------------

- Clock trunk. The partition's own tree takes the middle of its view's latency, 1.65 ns at the slow
  corner, and the trunk 0.85 to 0.87 ns to a port, so the top's registers, balanced to the partitions',
  sit at 2.517 ns. Three trunk designs missed 2.5 ns (run record trunk_1). Inner pins of the trunk (the
  arms' inverter inputs) switch with up to 0.21 ns of slew at the slow corner, where the clock pins of
  registers, SRAMs and partitions stay within 150 ps at typical.
- The readout waits for the write of a held member until its channel's next strobe, so a 56-sample part
  that closes while its channel finds no free block sends its last word only after that strobe.
- For up to five ``clk`` cycles after ``test_mode`` falls, the partitions and the top run on the data that
  the scan test left in them, before the reset that the stations carry reaches them. A write to a pedestal,
  pool or output buffer SRAM in those cycles is possible. The reset empties the pool and the output buffer,
  and "Interface of the zero-suppression core" asks for the pedestals to be loaded again after a scan test,
  with ``preset_n`` low together with ``rst_n`` while ``test_mode`` falls.
- Spare cells. A spare taken by a later ECO fails ``make check-spares`` until that ECO lists it, and the
  cells in the channels between the partitions and in the north margin are outside the spares' bound.
- An antenna diode reached by a via at the end of a Metal2 segment can leave an open in the extraction.
  The flow does not prevent it, and the sign-off parasitics check is what finds it.
- The routing refusals are not run in ``make signoff``. They ran on 2.1's routed partition (run checks_1).
- One coverage exclusion (``zs_apb``, the idle state's wait for a stale acknowledge). The branch is reached
  only by an acknowledge that comes after the APB side gave up a request on a core reset, and the bridge's
  view of ``rst_n``, two ``pclk`` edges late in both directions, is then still low, for every reset of at
  least the minimum length in "Interface of the zero-suppression core" (Clocks and resets).

Changes from 1.2 to 2.0
-----------------------

- Function. CHANNEL_MASK is part of the RTL and the bench (``test=mask,hotmask``), with the function of
  1.2. ID reads ``0x5A530002`` where 1.0 to 1.2 read ``0x5A530001``. The interface now says that the shadow
  range is words 0 to 11, so a write to COEFF k at or above ``FIR_TAPS`` is refused while a commit is
  pending, and counts the 16 cycles of the pending flag from the edge that samples the heartbeat at the pins.
  The bench tests the open review rows M7 to M9 and that count (``test=commit,maskcommit``), and the nine
  broken copies of the mask are sign-off faults that the bench must catch.
- Spare cells. Each partition holds 24 groups and the top 17, each a scan flip-flop, a mux2, two nand2, a
  nor2, an a21oi and two inverters with their tie cells, placed before clock tree synthesis with every
  input tied and every output open ("Specification of the zero-suppression core", Spare cells). The
  integration notes give the table. Spare flip-flops take no clock and are on no chain, so the chains and
  the clock trees carry the function alone.
- Clock trunk. The top's trunk and H are ``sg13g2_inv_16`` stages every 1,300 um on Metal5 at twice the
  default spacing, with ``sg13g2_buf_16`` taps, five stages to a partition port where 1.2 had eight
  ``buf_16`` stages, and the top gives all of Metal4 to signals. The partition ports are at 0.85 to 0.88 ns
  at the slow corner (1.67 ns in 1.2).

Changes from 1.1 to 1.2
-----------------------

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
    ``pready``. A check of 1.2's tree showed that case, and ``make scan-reset-gates`` now reads every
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

