Specification of the zero-suppression core
==========================================

The zero-suppression core of the 32-channel TPC front-end ASIC removes pedestals, filters, tracks the
baseline of every channel and keeps only clusters of samples above a threshold. It is built in IHP SG13G2 at
120 MHz and lies as a 4:1 strip under the ADC row. Four identical channel partitions ``zs_part`` serve
8 channels each. The top ``zs_core`` merges their cluster streams with time-frame headers into a 1,024-word
output buffer and drives a 32-bit valid/ready stream to the link block. What is seen at the ports and
registers is given in "Interface of the zero-suppression core". This document gives the structure, the
floorplan, the clocking and the budgets, and derives the main sizes and margins. It follows the plan in
"Architecture of the TPC zero-suppression core" and the requirements in "Requirements of the TPC
zero-suppression core", and its review is kept in "Design review".

Levels
------

==================== ============ ===================== ================ ============================================
level                module       instances             planned cells    macros
==================== ============ ===================== ================ ============================================
channel partition    ``zs_part``  ``u_part0`` to        16,000 each      2 x RM_IHPSG13_1P_256x48_c2_bm_bist,
                                  ``u_part3``                            1 x RM_IHPSG13_2P_512x16_c2_bm_bist
top                  ``zs_core``  one                   11,000 own       2 x RM_IHPSG13_2P_512x32_c2_bm_bist
==================== ============ ===================== ================ ============================================

The planned counts are those of release 1.0. In release 2.1 the partition's descriptor queue of 64 entries
brings it to 20,005 cells after synthesis and 26,254 placed (run route_10), and the top's 64-bit count of
waiting frame headers brings the top to 6,033 after synthesis. The partition is hardened once and placed
four times, west to east. Its parameter ``FIR_TAPS`` (4 to 8) is set once in ``zs_part`` and overridden
nowhere. The sign-off configurations are ``signoff/zs_part.toml`` and ``signoff/zs_core.toml``.

Clocks, resets and modes
------------------------

======== ======== ================ ================= ================================================
clock    port     period in func   period in shift   domain
======== ======== ================ ================= ================================================
``clk``  ``clk``  8.333 ns         40 ns             partitions, output buffer, merger, core side of
                                                     the APB bridge, configuration bus, pass-through
``pclk`` ``pclk`` 50 ns            40 ns             APB side of the bridge
======== ======== ================ ================= ================================================

The two clocks are asynchronous. The only crossings are inside the APB bridge: a four-phase request and
acknowledge through two-flop synchronizers, with address, data and response held in registers while the
handshake is up, and the core reset, which the APB side takes as data through a two-flop synchronizer, so
that every flop of the bridge sees it change at the same ``pclk`` edge. In ``func`` each
crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``.

``rst_n`` enters a reset synchronizer at the east end of the strip. Three shared reset stations and one
station per destination carry it to the four partitions and to the top logic, and each destination
registers it once more before ``test_mode`` forces it inactive. All partitions and the top therefore leave
reset in the same cycle, which keeps the sample index and frame number equal across the 32 channels.
``link_valid`` and ``cal_out_valid`` are cleared synchronously from a separate two-flop synchronizer of
``rst_n``, so they fall just after a clock edge.

The modes are ``func`` and ``shift``. In ``func`` the test inputs are held at 0, because ``scan_en`` is low
outside test and ``test_mode`` selects the test configuration. ``test_mode`` is held at 1 in ``shift``,
because it is set before the first shift and never changes during a test. ``scan_en`` is left free, so the
shift, the move of ``scan_en`` to capture and back, and the capture pulse are all timed at 40 ns, with every
functional port and register path.

A tester clocks the block in ``shift`` as follows.

* ``clk`` and ``pclk`` run at 40 ns (25 MHz) with the same phase: both rise at the start of the period, and
  their pins are driven from one tester edge.
* In a shift cycle and in a capture cycle both clocks pulse once. A capture cycle is a cycle with
  ``scan_en`` low between shift cycles, and it is not pulsed on one clock alone.
* Every input pin, ``scan_en`` included, changes 3.12 to 11.50 ns after the clock edge at the pins, and every
  output pin is strobed 33.44 to 41.36 ns after the edge that launched its value, so up to 1.36 ns after the
  next edge. These windows hold at every corner in run release_1_2, as in release_1_1 ("Integration notes", Port timing).
* ``rst_n`` and ``preset_n`` are held high through shift and capture. After the test both are driven low,
  ``test_mode`` falls while they are low, and each stays low for its minimum time after that.

Paths between ``clk`` and ``pclk`` are therefore timed in ``shift`` as within one clock, setup and hold,
and the top's tree balances ``pclk`` to ``clk``. Only the resets keep their functional bounds of one core
period in both modes. Every port delay, ``scan_en``'s too, counts from the mean clock arrival at the
registers, so its window at the ``clk`` pin moves with the insertion delay. The integration notes give one
window at the pin that holds at every corner.

Each level has an SDC for each mode under ``constraints/`` and a flow SDC. The flow SDC times every port at
the core period except ``scan_en`` and ``test_mode``, which keep the input delay of ``scan_en`` in the
shift mode (20 ns at the partition and 10 ns at the top, from the mean clock arrival) and are bounded by
``set_max_delay`` to the shift period of 40 ns. The timer adds the clock latency to the bound and takes off
the uncertainty, so their paths see the required time of the shift mode and repair sizes their trees to
their budgets without treating them as core-period paths. The top's flow SDC keeps hold between ``clk`` and
``pclk`` on their common edge, as in ``shift``, so repair mends it.

Channel partition
-----------------

Each partition captures its 80 ADC bits, the strobe and the heartbeat in its first register, one cycle after
the pins, for all 32 channels alike. In the 12-cycle sample period channels 0 to 7 pass each unit in 8
consecutive cycles and 4 cycles stay idle. Every unit keeps one state row per channel, read and written once
per period, and the clock of each row bank is gated by a wrapper of ``sg13g2_slgcp_1``.

================== ================== ==============================================================
unit               module             function
================== ================== ==============================================================
input              ``zs_capture``     first register, sample index and frame, apply flag, slot
                                      sequencer
pedestal           ``zs_pedestal``    one read of both 256x48 SRAMs per strobe, subtraction, pedestal
                                      accesses in free SRAM cycles
FIR                ``zs_fir``         ``FIR_TAPS`` parallel 12x12 multipliers, history rows in flops
detection          ``zs_baseline``    threshold against the committed baseline, membership
                                      look-ahead of three samples, baseline with three pending updates
cluster store      ``zs_cluster``     block pool in the 512x16 SRAM, descriptor queue of 64
readout            ``zs_readout``     cluster reads along the block chain, packing of three levels a
                                      word
configuration      ``zs_part_regs``   shadow registers, counters, pedestal access
================== ================== ==============================================================

Membership needs the three samples after a pre-sample, so ``zs_baseline`` delays the levels by three samples
and hands ``zs_cluster`` one member flag per sample. The same look-ahead decides each pending baseline update:
the update of sample n-3 is committed or discarded when sample n is processed, within the period, before the
channel's next sample.

The cluster store writes each member once, in its channel's slot, so the SRAM's write port never sees more
than 8 writes a period. Every cluster starts in a block of its own. A channel takes a new block when it
writes the last slot of its block and stores the new block number beside that level, which gives the readout
the chain without a table. The readout frees a block after reading its last slot, or the cluster's last
sample. When no block is free for the member in the last slot, the row holds that member instead of writing
it, and writes it with the link in the channel's slot of the next period, once it is known whether the run
goes on and whether a block has been freed by then. From then on to the end of the run each sample writes the
member held before it, so the port still sees one write a channel a period. The readout waits before a
read of a held member or of the slot being written in that cycle. Only the last sample of a 56-sample part
can be read before it is written, and the wait lasts until the channel's next strobe. The stated loss-free
burst follows from the pool size: 8 channels closing 56-sample clusters hold 7 full blocks each plus the
first block of the continued part, which is exactly the 64 blocks, and the readout frees a block every 9
cycles or faster while each channel needs a new one only every 8 periods. Starting every cluster in a fresh
block costs the unused end of each cluster's last block. Clusters that shared blocks were tried first in
unit simulation and lost samples in this burst whenever a channel's write offset was 3 or more when it
began, because the blocks then ran out before the readout could free any.

A cluster takes its descriptor with its first stored sample, and that sample's block stays with the cluster
until the readout has taken the descriptor and read the block. Blocks are never shared between clusters,
so the clusters that hold descriptors hold as many different blocks at least, and at most 64 descriptors
exist at any time. The queue has 64 entries, so a new cluster never finds the queue full while a block is
free and the pool alone decides what is lost. A smaller queue would have to bound how many short
clusters close while the readout is busy with long ones, which depends on how the load is spread over the
channels and the partitions. The 64 entries of 35 bits in scan flops, with their read multiplexer, take
about 140,000 um2, where 16 entries took 36,000 um2.

Top
---

============================ ================ ==========================================================
unit                         module           function
============================ ================ ==========================================================
stream stations              ``zs_station``   skid buffers on the streams of ``u_part0`` and ``u_part3``
output buffer                ``zs_outbuf``    four 256-word queues in two 512x32 two-port SRAMs
merger                       ``zs_merge``     round-robin of complete clusters, frame headers, link port
APB bridge                   ``zs_apb``       APB slave, handshake into the core domain, COMMIT, FRAME
configuration bus            ``zs_cfgbus``    pipelined broadcast with equal depth to every partition
pass-through                 ``zs_calpipe``   three stations of the calibration bus
============================ ================ ==========================================================

The merger counts the frame headers that wait for the link in 64 bits. Heartbeats come at most once every
12 cycles, so the count would need 2^64 x 100 ns, over 50,000 years of a held link, to wrap, and no stall
that the interface allows loses a header. The count's zero flag is kept in a register of its own beside it,
so the wide compare stays out of the merger's issue path.

Floorplan
---------

The front-end channel pitch sets the die width, so the block is a strip under the ADC row. The four
partitions lie side by side, R0 and north-aligned, with 30 um channels between them. The top logic and the
two output SRAMs form a strip along the south edge, with the SRAMs at the centre on either side of the link
pins. The ADC bus enters on the north edge at channel pitch above the partition that takes it, the link
stream and the calibration outputs leave at the south centre, APB, resets and scan are on the east edge and
the clocks on the west edge.

Inside the partition data flows from north to south. The pedestal SRAMs form a facing pair at the south-west,
the cluster SRAM lies at the south-east with its pins up, and the stream, configuration, clock, reset and scan
ports are on the south edge. The partition width is 1,190 um, set by the channel pitch. Its height of
922.32 um (242 rows) is that of release 1.2, which the top's floorplan and the partition's abstract keep,
and standard cells and macros fill 65% of its core at the floorplan.

Power and clock structure
-------------------------

The partition uses Metal1 to Metal5 for signals. Its grid has Metal1 rails, Metal5 straps crossing the SRAMs'
Metal4 supply pins and TopMetal1 straps, which are the partition's supply pins. The top adds TopMetal1 for
signals in the channels and the strip, and TopMetal2 carries power only, in straps over the whole die that join
the partitions' TopMetal1 pins. The supply enters at the TopMetal2 strap ends on the east and west edges. The
static drop limit of 3% is shared as 1.5% in the partition and 1.4% at the top, and 0.1% is held in reserve.
Each share is counted from the supply pins of its level, so the block's 3% is counted from the strap ends and
the chip's grid up to the strap ends lies outside it.

================ ============================ ========================= =====================================
layer            width                        pitch of one net          use
================ ============================ ========================= =====================================
Metal1           0.44 um                      one row (3.78 um)         rails, both levels
Metal5           2 um                         20 um                     straps over the SRAMs, both levels
TopMetal1        4 um                         50 um                     partition supply pins, top straps
TopMetal2        28 um, 9 a net               140 um                    top straps, ends are the supply pins
TopMetal2        4 um, 1 a net                one pair                  north margin above the partitions
================ ============================ ========================= =====================================

In run release_1_1 the sign-off workload (the bench run ``test=workload`` in ``func`` at the typical corner)
draws 18.6 mW in each partition and 92.1 mW in the block, of which 17.8 mW is the top's own logic and SRAMs.
The grid is checked against this power taken at the slow corner's 1.08 V, which gives 17.2 mA in a partition
and 85.3 mA on each net of the block. Dividing the typical corner's power by the lowest supply overstates the
current by 11% against the sign-off analysis, which draws it at 1.2 V. At 1.08 V the shares are 16.2 mV in
the partition, 15.1 mV at the top and 32.4 mV for the block.

In the partition a Metal1 rail runs 50 um between two TopMetal1 straps of its net and carries about
0.06 uA/um, and each rail-to-strap via stack takes about 3 uA through some 21 ohm. Rails and stacks stay
below 0.1 mV.

At the top the TopMetal2 straps run the whole 4,889 um and are fed from both ends. If every point draws alike,
the drop at the centre is I * Rs * L / (8 * W), with W the total strap width of one net and Rs the TopMetal2
sheet resistance of 0.0145 ohm that the sign-off analysis uses. Nine straps of 28 um (W = 252 um) give
0.0853 A * 0.0145 ohm * 4,889 um / (8 * 252 um) = 3.0 mV, a fifth of the top's share. The straps were sized
for an early estimate of 400 mW (333 mA at 1.2 V), and 85.3 mA would need only 63 um to stay within the
12 mV allotted to TopMetal2 then, so the straps are four times as wide as the current needs.

The sign-off analysis of each level gives the drop from its supply pins held at 1.2 V. Scaled by 1.2/1.08 to
the currents above, run release_1_1 leaves the following margins.

=================== ============== ============================== ============================ =============
level               share, 1.08 V  measured in release_1_1, 1.2 V scaled to 1.08 V             margin
=================== ============== ============================== ============================ =============
``zs_part``         16.2 mV        0.94 mV (0.078%)               1.04 mV                      15.2 mV
``zs_core``         15.1 mV        5.34 mV (0.445%)               5.93 mV                      9.2 mV
block, both levels  32.4 mV        6.28 mV or less                6.98 mV or less              25.4 mV
=================== ============== ============================== ============================ =============

The worst point of the top lies in the north margin near the centre (x 2,386 um, y 1,258 um), which the
4 um margin straps feed, so the estimate for the main straps does not cover it. The top's analysis takes each
partition's power at a single node at the partition's centre, and the partition's analysis holds its
TopMetal1 pins at the supply. The partition's TopMetal1 straps between two TopMetal2 straps of their net
(140 um) are therefore counted by neither level. At about 0.8 uA/um on a 4 um strap their drop is near
0.01 mV.

The ``clk`` pin is on the west edge at the height of the strip (y 165 um). The trunk runs at that height to
the gap between the output SRAMs and rises there to the bar of an H at y 183.6 um, the gcell row over the
SRAMs that their Metal5 straps leave free. The H is meant to be centred on the mean x of the four
partition clock ports (2,541 um), but that point lies on the eastern output SRAM, so both arm inverters
stand in the gap west of it (x 2,492 um) and the arms are 1,170 um to the west and 1,269 um to the east.
The ports of ``u_part2`` and ``u_part3`` therefore arrive 23 to 29 ps after those of ``u_part0`` and
``u_part1`` at the slow corner (run trunk_1), which the balance of the top's registers absorbs. The trunk, arms and
branches run horizontally on Metal5 and rise on Metal4, at the default width and twice the default spacing
from Metal4 up. An sg13g2_inv_16 is placed at the pin and at x 1,283 um on the trunk, at the centre for
each arm and at each arm's end for its two branches. Each port is driven by an sg13g2_buf_16 tap in the
band below it, or beside the SRAM where the port lies over one, so a port is five stages from the pin, four
of them inverting.

The top's own registers hang on the arm end of the partition that they face, through chains of
sg13g2_buf_8 and the leaf trees. Delay buffers at the head of each chain bring the mean arrival of the
branch's registers to the port's arrival plus the middle of the earliest and latest register arrival in the
partition's timing view (1.616 ns at the slow corner). The count is set on a trial route that the clock
stage extracts, at the slow and the fast corner together. ``pclk`` runs from the west edge along the strip
to the APB logic at the east end with an sg13g2_buf_16 every 1,300 um, and delay buffers bring the APB
registers to the mean of the registers on ``clk``.

The insertion delay from the ``clk`` pin below is from run trunk_1, measured by ``make clock-skew-core`` on
extracted parasitics midway between early and late arrival, which also gives every stage from the pin to a
partition port. A partition register is taken at its port's arrival plus the earliest to latest register
arrival in the partition's timing view.

====== ================ ================ ======== ================ ======== ====================
corner partition ports  top registers    spread   partition        spread   boundary skew and
                                                  registers                 OCV
====== ================ ================ ======== ================ ======== ====================
slow   0.85 to 0.88 ns  2.38 to 2.62 ns  0.23 ns  2.23 to 2.72 ns  0.49 ns  0.34 ns
typ    0.62 to 0.64 ns  1.58 to 1.72 ns  0.14 ns  1.50 to 1.84 ns  0.34 ns  0.20 ns
fast   0.48 to 0.49 ns  1.13 to 1.22 ns  0.08 ns  1.08 to 1.34 ns  0.26 ns  0.15 ns
====== ================ ================ ======== ================ ======== ====================

The mean insertion of the top's registers is 2.516 ns at the slow corner, above the target of 2.5 ns. The
``u_part1`` branch holds 511 of the 1,497 top registers and ends 0.080 ns later than its target at the slow
corner. A delay buffer is worth 0.098 ns there and 0.042 ns at the fast corner, and one fewer on that branch
would have left it 0.065 ns early at the fast corner, so the balance kept it. In route_12, the run of
record of release 2.1, whose partition view puts the middle of its register latency at 1.652 ns, the top's
1,546 registers sit at 2.388 to 2.665 ns, mean 2.517 ns, the ``u_part1`` branch (535 registers) ends
0.075 ns late, and boundary skew and OCV are 0.352, 0.229 and 0.172 ns at the slow, typical and fast
corners.

Long buses
----------

Every top bus longer than 500 um has a planned route, and the longer ones are cut by register stations so
that each register-to-register segment fits in one ``clk`` cycle. The plan is derived from the floorplan.
The die is 4,889.36 x 1,287.32 um, and the partitions ``u_part0`` to ``u_part3`` lie at x 20.2, 1,239.8,
2,459.5 and 3,679.2 (each 1,190 um wide) and y 330.0 to 1,252.3. The central channel between ``u_part1`` and
``u_part2`` is at x 2,429.8 to 2,459.5, and the output SRAMs are at x 1,692.2 to 2,377.6 and 2,511.7 to
3,197.2, y 3.8 to 223.6. The ``cal_in_*`` pins and the strobe and heartbeat pins are on the north edge at
x 2,380 to 2,446, ``cal_out_*`` and the link pins on the south edge at x 2,397 to 2,492, and APB, ``rst_n``
and scan on the east edge at x 4,888. The south-edge ports of partition N (stream, clock, reset,
configuration and scan) lie near x 700 + 1,219.7 N, and its strobe and heartbeat ports near x 615 + 1,219.7 N
on its north edge.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 8 8 8 8 12

   * - bus
     - route
     - layers
     - longest bit (um)
     - longest segment (um)
     - repeaters a bus
     - repeaters a bit
     - latency (cycles)
   * - ``adc_strobe`` and ``adc_heartbeat``
     - north margin (y 1,252 to 1,287) on horizontal Metal5 with Metal2 drops to each partition, repeaters in
       the margin rows
     - Metal5, Metal2
     - 1,900
     - 1,900
     - 12
     - 4
     - 1
   * - calibration pass-through
     - north margin to the central channel, down the channel on Metal2 and Metal4, then the strip to the
       south pins, with jogs on Metal5 in the north margin and on Metal3 in the strip
     - Metal2, Metal4, Metal5, Metal3
     - 1,700
     - 300
     - 260
     - 5
     - 3
   * - streams of ``u_part0`` and ``u_part3``
     - strip band above the output SRAMs on horizontal Metal3 and Metal5, Metal2 drops
     - Metal3, Metal5, Metal2
     - 1,800
     - 1,100
     - \-
     - 4
     - 2 out, 1 ready
   * - stream of ``u_part1``
     - strip band, down to the queue's fill counters between the output SRAMs
     - Metal3, Metal2
     - 1,300
     - 1,300
     - \-
     - 4
     - 1 out, 1 ready
   * - stream of ``u_part2``
     - strip band, down to the queue's fill counters between the output SRAMs
     - Metal3, Metal5, Metal2
     - 1,300
     - 1,300
     - \-
     - 4
     - 1 out, 1 ready
   * - configuration bus
     - strip from the APB logic at the east end to the centre, then to each partition, and back the same way
     - Metal3, Metal5
     - 5,000
     - 2,500
     - \-
     - 6
     - 4 out, 4 return, equal
   * - core reset
     - strip from the synchronizer at the east end through the trunk stations to the centre, then to each
       partition and to the top logic, rising on Metal2 from the synchronizer to the band
     - Metal3, Metal5, Metal2
     - 4,600
     - 2,400
     - \-
     - 5
     - equal
   * - scan chains
     - strip from the east pins to each partition's south-edge ports
     - Metal3, Metal5, Metal2
     - 4,600
     - 4,600
     - \-
     - 10
     - 1 in, 0 out
   * - link port
     - output registers of the merger beside the south pins, and ``link_ready`` along the strip to the
       merger's skid registers and to the read-data select beside the output SRAMs
     - Metal3, Metal5, Metal2
     - 2,700
     - 2,700
     - \-
     - 6
     - 0 out, 1 ready

A bit is measured pin to pin along the cells of its path, and a segment from a pin or register output to the
next register or pin. Latency counts the registers from one end of the bus to the other, including the
register that takes the data at a partition or in the strip. A latency marked equal must be the same for
every partition, and for the reset also for the top logic. Layers other than the planned ones may carry at
most 10% of a bus's wire. A dash sets no repeater limit. Every switching pin has a buffer beside it, which
counts as a repeater, and hold repair adds delay cells on the input segments. The pass-through's stations
stand at the centre, where the top registers' east and west clock trees meet, so two stations of one bit can
be clocked from different halves, 0.17 ns apart at the fast corner (route_6), and hold repair can add a
delay cell on that segment too. A pass-through bit then has two buffers and up to three delay cells.

The core reset rises about 190 um from the synchronizer beside the east pins to the trunk stations in the
band. Metal3 and Metal5 run horizontally, so that rise and each station's pin drops take the vertical
Metal2. The link's ready path reaches the select between the skid entries and the read data, which the
placement puts near the output SRAMs' data pins. Bits 0 to 15 of the western SRAM leave its north edge at
x 1,694 to 1,969, under the band that the stations fill, and route_6 placed the select of bit 2 past the
SRAM's western side (x 1,521). With the select up to 300 um west of that side (x 1,390), the path runs
about 280 um up from the pin to the skid control in the band, 1,090 um west, 1,100 um back east to the
output registers and 230 um down, or 2,700 um.

The centre of each of a station's registers must lie inside its box, given in um from the die's south-west
corner. Where a station has a segment limit of its own, it replaces the bus's limit for the segments that end
at the station. Synthesis names a register that drives an output after that output, so the pin station of the
pass-through and the east return stage of the configuration bus are listed under both names.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 14 12 10

   * - station
     - bus
     - registers
     - x (um)
     - y (um)
     - longest segment to it (um)
   * - channel foot
     - calibration pass-through
     - ``u_calpipe.cal_foot_*``
     - 2,404.7 to 2,484.7
     - 248.0 to 328.0
     - 1,200
   * - mid-strip
     - calibration pass-through
     - ``u_calpipe.cal_mid_*``
     - 2,404.7 to 2,484.7
     - 73.7 to 153.7
     - \-
   * - beside the pins
     - calibration pass-through
     - ``u_calpipe.cal_pin_*``, ``u_calpipe.cal_out_*``
     - 2,388.3 to 2,468.3
     - 3.8 to 83.8
     - \-
   * - skid of ``u_part0``
     - streams of ``u_part0`` and ``u_part3``
     - ``u_station0.*``
     - 1,150.6 to 1,250.6
     - 248.0 to 328.0
     - \-
   * - skid of ``u_part3``
     - streams of ``u_part0`` and ``u_part3``
     - ``u_station3.*``
     - 3,732.6 to 3,832.6
     - 248.0 to 328.0
     - \-
   * - east
     - configuration bus
     - ``u_cfgbus.down1_*``, ``u_cfgbus.up3_*``, ``u_cfgbus.ack*``, ``u_cfgbus.rdata*``
     - 4,745.4 to 4,845.4
     - 130.0 to 190.0
     - \-
   * - centre
     - configuration bus
     - ``u_cfgbus.down2_*``, ``u_cfgbus.up2_*``, ``u_cfgbus.answer_q*``
     - 2,484.7 to 2,584.7
     - 268.0 to 328.0
     - \-
   * - drop of ``u_part0``
     - configuration bus
     - ``u_cfgbus.g_drop[0].*``
     - 685.8 to 785.8
     - 268.0 to 328.0
     - \-
   * - drop of ``u_part1``
     - configuration bus
     - ``u_cfgbus.g_drop[1].*``
     - 1,905.5 to 2,005.5
     - 268.0 to 328.0
     - \-
   * - drop of ``u_part2``
     - configuration bus
     - ``u_cfgbus.g_drop[2].*``
     - 3,125.2 to 3,225.2
     - 268.0 to 328.0
     - \-
   * - drop of ``u_part3``
     - configuration bus
     - ``u_cfgbus.g_drop[3].*``
     - 4,344.9 to 4,444.9
     - 268.0 to 328.0
     - \-
   * - synchronizer
     - core reset
     - ``u_reset_sync.*``
     - 4,819.0 to 4,839.0
     - 62.7 to 82.7
     - \-
   * - trunk 1
     - core reset
     - ``reset_trunk1_n*``
     - 4,054.2 to 4,074.2
     - 248.0 to 268.0
     - \-
   * - trunk 2
     - core reset
     - ``reset_trunk2_n*``
     - 3,289.5 to 3,309.5
     - 248.0 to 268.0
     - \-
   * - centre
     - core reset
     - ``reset_trunk3_n*``, ``reset_top_n*``, ``reset_top_local_n*``
     - 2,514.7 to 2,554.7
     - 248.0 to 268.0
     - \-
   * - reset of ``u_part0``
     - core reset
     - ``reset_part_n[0]*``
     - 703.8 to 723.8
     - 308.0 to 328.0
     - \-
   * - reset of ``u_part1``
     - core reset
     - ``reset_part_n[1]*``
     - 1,923.4 to 1,943.4
     - 308.0 to 328.0
     - \-
   * - reset of ``u_part2``
     - core reset
     - ``reset_part_n[2]*``
     - 3,143.1 to 3,163.1
     - 308.0 to 328.0
     - \-
   * - reset of ``u_part3``
     - core reset
     - ``reset_part_n[3]*``
     - 4,362.8 to 4,382.8
     - 308.0 to 328.0
     - \-

The longest bits follow from the stations. The strobe and heartbeat reach ``u_part0`` from the pins about
1,830 um to the west, plus the drops. The pass-through runs about 1,000 um from the pins to the channel's
foot and about 140 um between the later stations, and the longest bit is 1,300 um of vertical run and up to
400 um of jogs to the pins at either end. A stream of ``u_part3`` runs up to 800 um from its ports to the
station and up to 1,100 um on to its queue. The configuration bus and the reset cross the strip twice, out
to the centre and back to the farthest partition, about 2,300 um and 1,900 um, and with the stubs to the
east end about 4,400 um. The scan chains of ``u_part0`` run 4,190 um west and 330 um down.

The first plan was changed where the layout of run route_4, the first with placed stations, gave a better
or a necessary route. The streams of ``u_part1`` and ``u_part2`` end on the queue's fill counters, which lie
between the output SRAMs beside the merger that reads all four, up to 1,224 um from the partition pins,
not 600 um. ``link_ready`` reaches the merger's skid registers up to 1,798 um along the strip and was not
planned. The streams and the scan chains took Metal5 and Metal2 beside Metal3 (up to 30% of a stream's
wire) except the stream of ``u_part1``, which uses no Metal5, and the pass-through took Metal5 for its jogs
in the north margin, where Metal3 is taken out of the router's capacity, and Metal3 for those in the strip. The configuration bus's longest segment is 2,441 um, from
the east stage to the centre. The station boxes are the ones the flow packs the registers into, which it
computes from the floorplan.

Budgets
-------

A path across the partition boundary is shared between the levels. Its total is the period less the setup
uncertainty (0.25 ns) and an allowance for skew and 5% OCV, which is 0.4 ns on the two clock branches of a
path between registers and 0.2 ns on the single branch of a path between a top pin and a partition
register. A path to or from a top pin also gives up the pin's delay in the top's SDC, which is 3.0 ns at
the ADC pins and 3.3 ns at ``scan_out`` in ``func``, and in ``shift`` the tester's 10 ns at every pin. A partition port's delay in its own
SDC is the period less the uncertainty less the partition's share, rounded to 10 ps. Every group of
``zs_part`` ports has a row for each mode in which it is timed. ``test_mode`` is held in both modes, and
``scan_in`` and ``scan_en`` are held in ``func``, so they have no row there.

=================================================== ===== ========== ============== ==================== =============
path                                                mode  total (ns) top share (ns) partition share (ns) partition SDC
=================================================== ===== ========== ============== ==================== =============
adc_data                                            func  4.88       1.00           3.88                 input 4.20
adc_strobe, adc_heartbeat                           func  4.88       1.80           3.08                 input 5.00
stream_data, stream_valid                           func  7.68       5.20           2.48                 output 5.60
stream_ready                                        func  7.68       4.20           3.48                 input 4.60
cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_apply  func  7.68       4.20           3.48                 input 4.60
cfg_ack, cfg_rdata                                  func  7.68       5.20           2.48                 output 5.60
rst_n                                               func  7.68       4.20           3.48                 input 4.60
scan_out                                            func  4.58       2.80           1.78                 output 6.30
adc_data                                            shift 29.55      9.80           19.75                input 20.00
adc_strobe, adc_heartbeat                           shift 29.55      9.80           19.75                input 20.00
stream_data, stream_valid                           shift 39.35      19.60          19.75                output 20.00
stream_ready                                        shift 39.35      19.60          19.75                input 20.00
cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_apply  shift 39.35      19.60          19.75                input 20.00
cfg_ack, cfg_rdata                                  shift 39.35      19.60          19.75                output 20.00
rst_n                                               shift 39.35      19.60          19.75                input 20.00
scan_in                                             shift 29.55      9.80           19.75                input 20.00
scan_out                                            shift 29.55      9.80           19.75                output 20.00
scan_en                                             shift 29.55      9.80           19.75                input 20.00
=================================================== ===== ========== ============== ==================== =============

In ``func`` each top share covers the longest routed top path of its group with at least 0.24 ns to spare,
and the partition takes the rest. ``scan_out`` is the tightest row. Its path runs from the partition pin
over up to 4.5 mm of the strip to the east pins, 2.49 ns for ``u_part0``, which leaves 1.78 ns to the
partition. In ``shift`` the partition takes 19.75 ns of every path, a port delay of 20.00 ns, and the top
the rest. For ``scan_en`` that is 10 ns from the tester, 9.80 ns for the top's tree across the strip, about
4.4 mm to ``u_part0``, and 19.75 ns for the partition's tree to every scan flip-flop and clock gate.

The longest paths of each group at the slow corner on the routed layouts of run route_3 are given below.
The top's use is measured with both levels linked flat, from the top pin or the mean clock arrival to the
first partition cell, or from the last partition cell to the top pin or register. The partition's use is
measured in the partition alone against its own mean clock arrival. Both are the same in the two modes.

=================================================== =============== =====================
path                                                top used (ns)   partition used (ns)
=================================================== =============== =====================
adc_data                                            0.76            1.52
adc_strobe, adc_heartbeat                           0.65            1.42
stream_data, stream_valid                           3.94            1.05
stream_ready                                        2.39            2.83
cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_apply  2.75            1.98
cfg_ack, cfg_rdata                                  2.41            0.86
rst_n                                               0.83            1.17
scan_out                                            2.49            1.53
scan_in                                             2.35            1.57
scan_en                                             3.17            7.07
=================================================== =============== =====================

The ADC's top path holds a hold-fix delay cell of the top (0.60 ns on ``adc_data[159]`` to ``u_part1``),
which the top share of 1.00 ns covers.

Scan
----

Every flip-flop of the function is on a chain, and spare flip-flops are on none (see Spare cells). Chains
stay inside one clock domain and one level, hold at most 1,000
flip-flops and end on no synchronizer's first stage. Each partition has six chains, each with its own
top-level ``scan_in`` and ``scan_out`` pin, and the top has three core-clock chains and one APB-clock chain.

Spare cells
-----------

Both levels hold groups of spare cells, so that a later fix of the logic can be made in the metal layers
alone. A group serves the changes that this design is most likely to need: a register bit with its input
select (a new configuration bit, or a stage on a late path), a gated term (an enable or a mask on an
existing condition) and an inverted select. Every group contains the following cells.

==================== ====== ============================ ===============================================
cell                 count  use                          inputs
==================== ====== ============================ ===============================================
sg13g2_sdfrbpq_1     1      register bit                 RESET_B tied high, CLK, D, SCD and SCE tied low
sg13g2_mux2_1        1      input select                 tied low
sg13g2_nand2_2       2      gated term                   tied high
sg13g2_nor2_2        1      gated term                   tied low
sg13g2_a21oi_2       1      gated term with an OR        tied high
sg13g2_inv_1         2      inverted select              tied low
sg13g2_tielo         2      ties of the group
sg13g2_tiehi         1      ties of the group
==================== ====== ============================ ===============================================

A group holds 11 cells on 38.4 um of row (145.2 um2). The flip-flop is the scan flip-flop that every
register of the design uses. Liberty limits a tie cell to a fanout of 8, so the 19 inputs of a group take
two tie-low cells and one tie-high, and no tie net leaves its group. Every output is left open.

The clock of a spare flip-flop is tied low, so it loads no clock net and the tree builder never sees it.
Its reset is tied inactive and its scan enable and scan input low, so it is on no chain, and the chain
lengths and the timing of the scan ports are those of the function. A change that takes a spare
flip-flop connects CLK to the nearest leaf net of the tree that has fewer than 8 sinks, because Liberty's
fanout limit binds the clock nets too, and that lies on the same branch, gated or not, as the registers
that the bit joins. It connects RESET_B to their reset net, which ``test_mode`` holds inactive, and
stitches SCD and SCE into the nearest chain of its clock. Many scan-enable and reset nets already carry
the 8 loads that Liberty allows, so SCE and RESET_B are taken from a net of that chain with a load to spare,
or through a spare inverter pair of the group. The chain stitching skips every spare, and the floorplan
check and the scan flush skip a spare flip-flop only while its clock is tied, so a flip-flop taken into use
must be on a chain.

Distance bound
~~~~~~~~~~~~~~

A spare must reach the cell that it serves without a buffer, since a metal-only change has no other cell
to add. At the 0.173 fF/um that the station drive plans with, 350 um of wire is 61 fF, which with one
input pin stays under the 62 fF at which sg13g2_sdfrbpq_1 and sg13g2_inv_1 give 0.40 ns of slew at the
slow corner. The gates with two or three inputs in series are taken at drive 2, since at drive 1 the nor2
and a21oi reach 0.80 and 0.82 ns there. At drive 2 the nand2, nor2 and a21oi give 0.32, 0.42 and 0.43 ns
(OpenSTA, slow Liberty, 62 fF and a 0.2 ns input slew). Every standard cell of the function therefore lies
within 350 um of a spare of each kind, measured Manhattan between cell centres.

The partition has a grid of 6 by 4 groups over its core, at a pitch of 196.7 by 228.7 um, so a cell lies
at most (196.7 + 228.7) / 2 = 212.7 um from the nearest centre. Centres that fall on an SRAM move to the
nearest free sites at its edge.

The top's logic lies in the south strip, 326.2 um high between the core's south edge and the partitions,
from the west edge, where the clock tree's first stages sit beside the pins, to the east edge. Over the output SRAMs only a band of 104.5 um is
left. The strip is cut into spans west of the SRAMs, over each SRAM, between them and east of them, and
each span has one row of groups at its band's middle. For a band of height h the groups are spaced at
most 2 x (350 - 10 - h / 2) um apart, where 10 um is left for the spread of a group around its centre.

=================== ============ ============= ======== ============ ======================
span                width (um)   band (um)     groups   pitch (um)   farthest cell (um)
=================== ============ ============= ======== ============ ======================
west                1,689.0      326.2         5        337.8        332.0
each SRAM           685.5        104.5         2        342.7        223.6
gap between SRAMs   134.1        326.2         1        134.1        230.2
east                1,688.2      326.2         5        337.6        331.9
=================== ============ ============= ======== ============ ======================

Each stream station gets a further group at its centroid. The APB bridge lies at the east end, its
centroid 42 um from the last east group. The merger is spread along the strip on both sides of the SRAMs,
and every one of its cells is within the bound like any other. The channels between the partitions and the
north margin over them hold only port buffers and repeaters of the ADC fan-out, the strobe and heartbeat and
the calibration bus (577 cells in release 2.1), get no spares and are not covered by the bound. A change
there is a change of wiring, for which the spares of the strip's nearest group serve at a longer reach.

================ ======== ============ ================= ======= ===============
level            groups   spare cells  standard cells    share   farthest cell
================ ======== ============ ================= ======= ===============
``zs_part``      24       264          26,254            1.01%   219.1 um
``zs_core``      17       187          11,115            1.68%   331.3 um
================ ======== ============ ================= ======= ===============

The figures are those of ``make check-spares`` on the final databases of release 2.1 (the standard cells
count every placed cell but fill). The flow's plan for the partition, 65% at the floorplan, is the share
of the core that function cells and macros take; spares, fill and decaps are not counted in it, and
``make check-util`` prints the spares' share (0.36% of the core) beside it.

Placement
~~~~~~~~~

``flow/tcl/spares.tcl`` places the groups in the placement stage, before global placement. Each cell goes
to the free site nearest its group's centre, where the free sites of a row are those that placed cells,
macros and placement blockages (which hold the macro halos) leave, and is fixed (FIRM), so the placer
spreads the function around it and no later stage moves it. Beside an SRAM the free sites start one site
past the halo, because the routing stage widens the keep-out there by a site and cannot move a fixed
cell out of it. Cells are named ``spare_GROUP_KIND`` and tie
nets ``spare_GROUP_TIE_net``. Gates, tie cells and tie nets are marked dont_touch, so that repair neither
removes, sizes nor buffers them. The flip-flops are not marked, because clock tree synthesis stops on a
marked register (ODB-0370). An unclocked flip-flop with an open output is on no timing path, so repair has
no reason to change it.

``make check-spares`` reads the final database of each level and fails unless every group is complete
and of the planned kinds, placed in the core, every input tied within its group, every output open,
every tie within its fanout and the distance bound met. It writes a table and a map of each level.

RTL freeze
----------

Release 2.1's RTL is frozen at commit ``1cd0886``. It is the RTL of release 2.0 (frozen at ``aa0c6d3``)
with four mends: the descriptor queue of 64 entries and the held member of a block's last slot in
``zs_cluster`` and ``zs_readout``, the 64-bit count of waiting frame headers in ``zs_merge``, and the core
reset taken through a two-flop synchronizer on the APB side of ``zs_apb``, with ID ``0x5A530003``
("Interface of the zero-suppression core", Registers). Release 2.0 is the RTL of release 1.1 (frozen at
``9cfe990``) with the channel mask of release 1.2, which 1.2 carried as patches on 1.1's layout (see
Functional ECO). A later RTL change needs a reason from a report, a review or a failing test, and is listed
with it in the run records. The checks that the RTL keeps for simulation (``ifndef SYNTHESIS``) in
``zs_cluster``, ``zs_part`` and ``zs_readout`` stop at a scan shift until the next reset, since the
gate-level run of ``test=resets`` on the top's final netlist, where random data is shifted into the top's
chains, failed on them (assertion in ``zs_cluster``). ``zs_readout`` takes ``scan_en`` for that. Synthesis
reads none of it.

Functional ECO
--------------

A change of function on a routed release is made as an ECO on its routed databases, as release 1.2 added
CHANNEL_MASK to release 1.1. The frozen RTL under ``rtl/`` stays as it is, so that ``make`` still builds the
frozen release. The change lives as patches under ``eco/``, which ``make eco-sources`` applies to copies of
``rtl/`` and ``tb/``, and its sign-off configurations hold the frozen layout. Releases 2.0 and 2.1 have
no ECO and ``eco/`` is empty. The ECO's scripts run at commit ``7f74fbe``, which rebuilds release 1.2 by
``make signoff`` from a clean clone.

Each level's ECO is a chain of scripted stages under ``make``, and reads the routed database without
writing it.

1. The patched RTL is synthesized with the frozen synthesis settings. That netlist is the reference for
   equivalence.
2. Both netlists are simulated with the same random values on every register output, port and macro
   output, registers matched by name. A register that is new, or whose next-state values differ, is a
   changed register. Its fan-in cone in the patched netlist is copied into the database, back to the first
   nets whose values equal those of a net already in the database, which it then reads. A net of the
   database takes at most four new loads within the fanout limit, so that the frozen paths through it keep
   their timing. Sign-off's equivalence check proves the result.
3. Cells of the database that drive nothing afterwards are removed, before the global router's session.
4. Each new flip-flop is a scan flip-flop. It is clocked from the nearest leaf buffer with fanout to spare
   on the ungated ``clk`` tree, as the patched netlist clocks it, takes the reset net that the nearby
   frozen registers take (held inactive by ``test_mode``), and is stitched into the chain link nearest
   to it.
5. New cells start at the register that their cone feeds and are legalized with every frozen cell held.
   A setup or hold miss on the routed ECO's extracted parasitics is repaired by sizing and buffering, with
   the frozen cells held in place unless resized; release_1_2 needed none.
6. The changed nets are routed incrementally. Antennas are checked at the rule's limits and repaired on a
   violation, and the finish stage's fill, extraction, checks, GDS and views follow.
7. The top's ECO reads the ECO'd partition's LEF, Liberty, GDS and netlist.

Each level has a sign-off configuration of its own for the ECO, which includes the level's limits and
holds the start layout as frozen: ports, pins, pin order, outline, placement and the clock tree, except
the new flip-flops and the cells that the ECO removes or must move, each listed with its reason. Release 1.2's goals
were at most 200 added cells in the partition and 50 at the top, and at most 10 moved cells at each level.
