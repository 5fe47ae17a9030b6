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

The partition is hardened once and placed four times, west to east. Its parameter ``FIR_TAPS`` (4 to 8) is
set once in ``zs_part`` and overridden nowhere. The sign-off configurations are ``signoff/zs_part.toml``
and ``signoff/zs_core.toml``.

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
handshake is up, and the core reset seen from the APB side through a reset synchronizer. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold``.

``rst_n`` enters a reset synchronizer at the east end of the strip. Three shared reset stations and one
station per destination carry it to the four partitions and to the top logic, and each destination
registers it once more before ``test_mode`` forces it inactive. All partitions and the top therefore leave
reset in the same cycle, which keeps the sample index and frame number equal across the 32 channels.
``link_valid`` and ``cal_out_valid`` are cleared synchronously from a separate two-flop synchronizer of
``rst_n``, so they fall just after a clock edge.

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift`` (both at 1, 25 MHz on both
clocks, only the scan path timed). Each level has an SDC for each mode under ``constraints/`` and a flow
SDC, in which the test inputs are left free so that repair sees the shift paths.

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
cluster store      ``zs_cluster``     block pool in the 512x16 SRAM, descriptor queue of 16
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
sample. The stated loss-free burst follows from the pool size: 8 channels closing 56-sample clusters hold
7 full blocks each plus the first block of the continued part, which is exactly the 64 blocks, and the
readout frees a block every 9 cycles or faster while each channel needs a new one only every 8 periods.
Starting every cluster in a fresh block costs the unused end of each cluster's last block. Clusters that
shared blocks were tried first in unit simulation and lost samples in this burst whenever a channel's write
offset was 3 or more when it began, because the blocks then ran out before the readout could free any.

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
ports are on the south edge. The partition width is 1,190 um, set by the channel pitch. Its height follows
from the cell area after synthesis so that standard cells and macros fill 52% of the core.

Power and clock structure
-------------------------

The partition uses Metal1 to Metal5 for signals. Its grid has Metal1 rails, Metal5 straps crossing the SRAMs'
Metal4 supply pins and TopMetal1 straps, which are the partition's supply pins. The top adds TopMetal1 for
signals in the channels and the strip, and TopMetal2 carries power only, in straps over the whole die that join
the partitions' TopMetal1 pins. The supply enters at the TopMetal2 strap ends on the east and west edges. The
static drop limit of 3% is shared as 1.5% in the partition and 1.4% at the top.

The ``clk`` pin is on the west edge at the height of the strip. A placed trunk runs to the die centre, then an
H of equal arms reaches the four partition clock ports, which sit at the same point of each partition's south
edge. The trunk, arms and branches run horizontally on Metal3 and Metal5 with an sg13g2_buf_16 every 900 um,
so a port is eight stages from the pin. The top's own registers hang on the branch of the partition that they
face, with the partitions' insertion delay added. ``pclk`` runs from the west edge along the strip to the APB
logic at the east end.

The insertion delay from the ``clk`` pin below is from a development run at commit 54459af, measured by
``make clock-skew-core`` on extracted parasitics midway between early and late arrival. A partition register
is taken at its port's arrival plus the earliest to latest register arrival in the partition's timing view.
The run of record will replace these figures.

====== ================ ================ ======== ================ ======== ====================
corner partition ports  top registers    spread   partition        spread   boundary skew and
                                                  registers                 OCV
====== ================ ================ ======== ================ ======== ====================
slow   1.53 to 1.57 ns  2.95 to 3.35 ns  0.40 ns  2.90 to 3.43 ns  0.53 ns  0.34 ns
typ    1.02 to 1.04 ns  1.89 to 2.14 ns  0.25 ns  1.89 to 2.26 ns  0.37 ns  0.18 ns
fast   0.71 to 0.73 ns  1.30 to 1.46 ns  0.16 ns  1.31 to 1.59 ns  0.28 ns  0.15 ns
====== ================ ================ ======== ================ ======== ====================

Budgets
-------

Register-to-register paths across the partition boundary keep 0.4 ns for skew and 5% OCV on the two clock
branches, so 8.333 - 0.25 - 0.4 = 7.68 ns is shared between the levels. A partition port's delay in its own
SDC is the period less the uncertainty less the partition's share.

===================================================== ======== ========= =============== =================
path                                                  total    top share partition share partition SDC
===================================================== ======== ========= =============== =================
ADC data pin to partition first register              4.88 ns  0.6 ns    4.28 ns         input 3.80 ns
strobe and heartbeat pin to partition first register  4.88 ns  1.8 ns    3.08 ns         input 5.00 ns
partition stream register to station or queue         7.68 ns  5.2 ns    2.48 ns         output 5.60 ns
station or bus register to partition input register   7.68 ns  4.2 ns    3.48 ns         input 4.60 ns
===================================================== ======== ========= =============== =================

The ADC total is 8.333 ns less the 3.0 ns input delay, the 0.25 ns uncertainty and 0.2 ns for skew and OCV on
the single clock branch. The configuration bus and the reset stations use the last two rows: ``cfg_ack`` and
``cfg_rdata`` are budgeted as stream outputs, and the configuration inputs and ``rst_n`` as station inputs.

Scan
----

Every flip-flop is on a chain. Chains stay inside one clock domain and one level, hold at most 1,000
flip-flops and end on no synchronizer's first stage. Each partition has six chains, each with its own
top-level ``scan_in`` and ``scan_out`` pin, and the top has three core-clock chains and one APB-clock chain.

RTL freeze
----------

The RTL is frozen at commit ``9cfe990``. At the freeze the partition is 1190 x 922.32 um, at 51.93%
utilization at the floorplan and 56.70% routed, and the die is 4889.36 x 1287.32 um (run route_2). A later
RTL change needs a reason from a report, a review or a failing test, and is listed with it in the run
records.
