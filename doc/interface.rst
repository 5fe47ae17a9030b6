Interface of the zero-suppression core
======================================

The zero-suppression core ``zs_core`` reads 32 ADC channels of 10-bit samples, removes the pedestal of each
time bin, filters, tracks the baseline of every channel and sends only clusters of samples above a threshold,
merged with time-frame headers, as one 32-bit valid/ready stream. Four channel partitions ``zs_part``
(``u_part0`` to ``u_part3``) serve 8 channels each. Partition ``u_partN`` serves global channels 8N to 8N+7.
This document gives what is seen at the ports and registers. Every number that a testbench needs is given
here once.

Ports of zs_core
----------------

All inputs except ``rst_n``, ``preset_n`` and the APB inputs are sampled on the rising edge of ``clk``.

============================ ===== ====== ==========================================================
port                         dir   clock  function
============================ ===== ====== ==========================================================
``clk``                      in    --     core clock, 120 MHz
``pclk``                     in    --     APB clock, 20 MHz, asynchronous to ``clk``
``rst_n``                    in    --     core reset, active low, asynchronous assertion
``preset_n``                 in    --     APB reset, active low, asynchronous assertion
``adc_data[319:0]``          in    clk    channel c sample at bits ``[10c+9:10c]``, unsigned
``adc_strobe``               in    clk    one-cycle pulse, ``adc_data`` is valid in this cycle
``adc_heartbeat``            in    clk    read only with ``adc_strobe``: this sample opens a time frame
``cal_in_data[63:0]``        in    clk    calibration bus of the ADC array, passed through
``cal_in_valid``             in    clk    calibration valid, passed through
``cal_out_data[63:0]``       out   clk    ``cal_in_data`` three cycles later
``cal_out_valid``            out   clk    ``cal_in_valid`` three cycles later, low in core reset
``link_data[31:0]``          out   clk    output word
``link_valid``               out   clk    output word valid, low in core reset
``link_ready``               in    clk    the link block takes the word in this cycle
``paddr[15:0]``              in    pclk   APB byte address, bits ``[1:0]`` ignored
``psel``                     in    pclk   APB select
``penable``                  in    pclk   APB access phase
``pwrite``                   in    pclk   APB write
``pwdata[31:0]``             in    pclk   APB write data
``prdata[31:0]``             out   pclk   APB read data, valid with ``pready``
``pready``                   out   pclk   APB transfer ends in this cycle
``pslverr``                  out   pclk   APB error, valid with ``pready``
``scan_en``                  in    --     scan shift enable
``test_mode``                in    --     scan test mode, static
``scan_in[27:0]``            in    --     scan chain inputs
``scan_out[27:0]``           out   --     scan chain outputs
============================ ===== ====== ==========================================================

Scan chains ``[6N+5:6N]`` belong to partition ``u_partN``. Chains 24 to 26 are the core clock chains of the
top and chain 27 its APB clock chain. In functional mode ``scan_en`` and ``test_mode`` are held at 0. In
shift mode ``test_mode`` is held at 1 for the whole test, both clocks run at 40 ns in phase and pulse
together in every shift and capture cycle, and ``scan_en`` switches between shift and capture within
10 ns after the mean arrival of ``clk`` at the top's registers, like every other input. The integration
notes give one window at the ``clk`` pin that holds at every corner.

Ports of zs_part
----------------

=========================== ===== =================================================================
port                        dir   function
=========================== ===== =================================================================
``clk``                     in    core clock
``rst_n``                   in    core reset from the top's reset stations, synchronous to ``clk``
``adc_data[79:0]``          in    local channel c at bits ``[10c+9:10c]``
``adc_strobe``              in    as at the top
``adc_heartbeat``           in    as at the top
``stream_data[31:0]``       out   cluster words, channel field local (bits ``[29:28]`` zero)
``stream_valid``            out   word valid
``stream_ready``            in    the top takes the word
``cfg_req``                 in    one-cycle configuration request
``cfg_write``               in    1 for a write
``cfg_addr[11:0]``          in    word number of a partition register (byte offset / 4), or
                                  ``0x800 + {ch[2:0], bin[7:0]}`` for a pedestal
``cfg_wdata[11:0]``         in    write data
``cfg_apply``               in    one-cycle apply pulse of a commit
``cfg_ack``                 out   one-cycle end of the request, with ``cfg_rdata``
``cfg_rdata[15:0]``         out   read data, zero after a write
``scan_en``                 in    scan shift enable
``test_mode``               in    scan test mode
``scan_in[5:0]``            in    scan chain inputs
``scan_out[5:0]``           out   scan chain outputs
=========================== ===== =================================================================

A partition accepts a new ``cfg_req`` only after the ``cfg_ack`` of the previous one. ``cfg_ack`` follows
``cfg_req`` by 3 to 5 cycles. The top drives all four partitions' ``adc_strobe``, ``adc_heartbeat``,
``rst_n`` and ``cfg_apply`` in the same cycle. A partition registers ``rst_n`` once, so a strobe is taken from
the second rising edge at which its ``rst_n`` is high.

A ``cfg_apply`` pulse in the same cycle as a strobe with ``adc_heartbeat`` applies at the next heartbeat.
From a ``cfg_apply`` pulse until the 16th rising edge after the heartbeat that applies it, a write to words
0 to 11 is not allowed, because each unit takes its shadow values as that sample passes it. The top refuses
these writes.

With ``stream_ready`` high, the last data word of a cluster of L samples follows its header within
``ceil(9L/8)`` cycles, which are the reads of 8 samples in every 9 cycles seen at the port. It can take
longer when the readout waits for the write of a member for the last slot of a block (see Clusters).

Clocks and resets
-----------------

Both clocks run while either reset is asserted. ``rst_n`` resets the core clock domain: all four partitions,
the output buffer, the merger, the pass-through valid and the core side of the APB bridge. ``preset_n``
resets the APB side of the bridge only. Configuration registers are in the core domain, so ``preset_n`` alone
leaves them as they are.

============ ================================== ============================================================
reset        minimum low time                   effect of this reset alone
============ ================================== ============================================================
``rst_n``    24 ``clk`` cycles and 4 ``pclk``   All core state goes to its reset value. ``link_valid`` and
             cycles (200 ns nominal)            ``cal_out_valid`` go low just after a rising edge of ``clk``,
                                                at most 3 cycles after ``rst_n`` falls, and stay low until
                                                the reset ends. Pedestal memories keep their contents. An
                                                access to the core that the reset cuts short ends with
                                                ``pslverr`` and may or may not take effect in the core. One
                                                that starts later in the reset ends with ``pslverr`` and has
                                                no effect (see APB transfers).
``preset_n`` 4 ``pclk`` cycles (200 ns)         ``pready``, ``pslverr`` and ``prdata`` are low. An access
                                                that the reset cuts short may or may not take effect in the
                                                core. Core traffic continues unchanged.
============ ================================== ============================================================

The minimum of ``rst_n`` covers the reset synchronizer (2 cycles), the reset stations to every partition and
to the top logic (4 cycles), the first stage inside each partition (1 cycle), and the APB side, which sees
the fall of ``rst_n`` after at most three ``pclk`` edges and drops a pending request at that edge, before the
core leaves reset. The minimum of ``preset_n`` covers the core side's 2-cycle synchronizer of the request,
which must see the request fall before the APB side leaves reset.

The synchronized core reset reaches all four partitions and the top logic in the same cycle, so every
partition and the merger leave reset together at the 7th rising ``clk`` edge after ``rst_n`` rises. A strobe
sampled at one of those 7 edges is not taken, and from the 8th edge strobes are taken. ``cal_in_valid``
sampled at those 7 edges is dropped, and from the 8th edge it passes. The first strobe taken has sample
index 0 in frame 0, or in frame 1 if it carries a heartbeat. While ``link_ready`` is high, the first word on
the link after a core reset is a frame header with the reset flag set. Where ``rst_n`` changes within the
setup time of a clock edge, every count of edges from that change in this document can start one edge
later.

Sample timing
-------------

``adc_strobe`` comes once every 12 ``clk`` cycles in normal operation. The sample index counts strobes since
the last heartbeat: the strobe with ``adc_heartbeat`` high has index 0, and the index saturates at 4095. The
frame number counts heartbeats since the core reset, modulo 65536. Strobes less than 12 cycles apart are not
supported.

Processing of one channel
-------------------------

Each step below is applied to every sample of every channel, in this order. All arithmetic is two's
complement. ``sat12(v)`` limits v to the range -2048 to 2047.

1. Pedestal. The time bin is ``b = min(index >> BIN_SHIFT, 255)``. The pedestal ``P[c][b]`` is a 12-bit
   unsigned value. The result is ``x = sat12(sample - P[c][b])``.
2. FIR. With the N = ``FIR_TAPS`` signed 12-bit coefficients ``C[k]`` and the channel's last N values of x,
   ``f = sat12((C[0]*x[n] + C[1]*x[n-1] + ... + C[N-1]*x[n-N+1]) >>> 10)``, an arithmetic shift that rounds
   toward minus infinity. Values of x before the core reset count as 0.
3. Detection. With the committed baseline B of the channel (signed 12 bits, 0 after reset),
   ``d = f - B`` in 13 bits. The sample is *above* when ``d > THRESHOLD`` (signed 12 bits) and its
   channel's bit of CHANNEL_MASK in use is 0. Its *level* is d limited to the range 0 to 1023.
4. Membership. A sample n is a cluster member when any of the samples n-2 to n+3 of its channel is above.
   Samples taken before the core reset are never above and never members. Member n is therefore known when
   sample n+3 has been processed.
5. Baseline. The tracker keeps up to three pending updates ``u[n-1]``, ``u[n-2]``, ``u[n-3]`` per channel
   (0 where none). For sample n, in this order:

   a. ``E = B + u[n-1] + u[n-2] + u[n-3]``.
   b. If sample n-3 is not a member, ``B = sat12(B + u[n-3])``, else ``u[n-3]`` is discarded.
   c. If sample n is above, all pending updates are discarded.
   d. If any of the samples n-2 to n is above, ``u[n] = 0``. Otherwise
      ``u[n] = min(max(f - E, -STEP), STEP)`` with E from step a.

   The baseline therefore never includes the update of a cluster member, and freezes inside clusters.

Clusters
--------

A cluster is a run of consecutive members of one channel. Its first three samples are the pre-samples and
its last two the post-samples of the window around its above samples. Windows that overlap or touch give
one run, so two clusters of one channel always have at least one non-member sample between them, and a
sample belongs to at most one cluster. A run of more than 56 members is sent as clusters of 56 samples,
each after the first flagged as continued, and the last one with the remaining samples.

Each partition stores the levels of cluster members in a pool of 512 samples in its two-port SRAM, cut into
64 blocks of 8 samples. Every cluster starts at the first sample of a block of its own. A channel writes the
members of a cluster one after another into a chain of blocks, and takes a new block from the free blocks
when it writes the last slot of a block, or as given below if none is free then. A channel whose cluster
closes exactly at the end of a block keeps a block that it took there for its next cluster; otherwise the
rest of the cluster's last block stays unused. The readout frees a block when it has read its last sample,
or the cluster's last sample if that comes first. The descriptor queue of a partition has
64 entries, one for each block. Every cluster that holds a descriptor also holds a block of its own until the
readout has started it, so a cluster never lacks a descriptor.

================================================= ==========================================================
case                                              outcome
================================================= ==========================================================
member for a block's last slot, no free block     the member is stored, but written to the pool in the
                                                  channel's slot of the next sample period, and so is every
                                                  later member of the run. The readout waits for such a write
                                                  if it reaches the sample first. The cluster stays open. At
                                                  the channel's next sample a non-member ends it, whole, and a
                                                  member takes a block if one has been freed by then and
                                                  continues it. For the rest of the run every new block is
                                                  taken in this way, with the member after a last slot
member after such a last slot, no free block      the cluster is closed at its stored length, the member in
                                                  the last slot included, and flagged as damaged. The rest of
                                                  the run is not stored, DAMAGED counts 1
no free block for a cluster's first sample        the whole run is not stored, LOST counts 1
no free block for a continued part's first sample the rest of the run is not stored, LOST counts 1
================================================= ==========================================================

Closed clusters are read in the order in which they closed. A part of 56 samples closes in the sample period
in which the cluster store takes its 56th sample, and any other cluster in the period in which the store
finds the next sample of its channel not a member, or a member without a free block. The store handles
sample n in the period of sample n+3. Two clusters that close in the same sample period close in channel
order.

Output words
------------

Bits ``[31:30]`` give the word type.

======== =================== ===================================================================
type     word                fields
======== =================== ===================================================================
``00``   frame header        ``[29]`` first header after a core reset, ``[28:16]`` zero,
                             ``[15:0]`` frame number
``01``   cluster header      ``[29:25]`` global channel, ``[24:19]`` frame number bits ``[5:0]`` of the
                             first sample, ``[18:7]`` sample index of the first sample, ``[6:1]`` length
                             L (1 to 56), ``[0]`` continued
``10``   data word           three levels: first at ``[9:0]``, then ``[19:10]``, ``[29:20]``
``11``   last data word of   as a data word
         a damaged cluster
======== =================== ===================================================================

A cluster header is followed by ``ceil(L/3)`` data words. The last one holds the remaining one to three
levels, with zeros in unused fields, and has type ``11`` when the cluster is damaged. A cluster's words are
never interleaved with other words.

Merge order
-----------

The top keeps one queue of 256 words for each partition. The merger sends whole clusters from the queues in
round-robin order of partitions, starting after the partition that it served last, and only clusters whose
last word is in their queue. When every queue is empty, the first cluster header to arrive is the next
cluster sent, also while ``link_ready`` is low, and its words follow as they arrive. After a held link one
partition can therefore be served twice in a row. The merger adds the partition number to the channel field
of each cluster header.

The merger takes up to four words from the queues ahead of the link, into its output register and skid. A
cluster has started once the merger has taken its header. The frame header of frame F is sent after the
heartbeat that opens frame F reaches the merger, ahead of any cluster that has not started, and waits until
the cluster in progress has been taken whole. With ``link_ready`` low, clusters whose headers are among those
four words therefore go ahead of a frame header whose heartbeat arrives later. The frame field of each
cluster header gives its frame, so clusters of frame F-1 can follow the header of frame F. Frame headers are
never lost or reordered among themselves, however long ``link_ready`` stays low, because the merger counts
the waiting ones in 64 bits. After a core reset the merger sends a frame header for frame 0 with the reset
flag set before any cluster.

A full queue holds its partition's stream, so the top loses no word. A held stream stops that partition's
readout, and clusters are then lost or damaged in the partition as above.

Rates and loss-free operation
-----------------------------

The link carries one word per cycle, 12 words per sample period. A cluster of L samples takes
``1 + ceil(L/3)`` words, at most 0.572 words per sample for any L of 6 or more (L = 7 is the worst). With
occupancy O (the share of all samples that are cluster members) and frames of at least 64 samples, the
32 channels need at most ``32 * O * 0.572 + 1/64`` words per sample period. No cluster is lost while the
occupancy, averaged over 64 sample periods, is at most 65%, headers counted.

Loss-free burst: with the link free, all 8 channels of a partition may each close a 56-sample cluster in
the same sample period and continue above threshold, for any length of run. At that moment each channel holds
7 full blocks and the first block of its continued part, which is all 64 blocks. Each channel needs its next
block 8 periods later, and by then the readout, which reads at least 8 samples in every 9 cycles inside a
cluster, has freed at least 10 blocks. From then on the readout frees blocks faster than the 8 channels take
them.

Registers
---------

Every register is 32 bits wide at APB byte addresses. Unlisted bits read as 0 and are ignored on write.
Unmapped addresses read as 0 and ignore writes. ID, global words 3 to 63 and every address outside ``0x0000``
to ``0x00FF``, ``0x4000`` to ``0x44FF`` and ``0x8000`` to ``0xFFFF`` never reach the core. An access there
ends without error, in core reset too, and a write there is ignored. Every other address is an access to the
core, the unmapped words of a partition page included, and ends with ``pslverr`` in core reset as given
under APB transfers.

========================= ============================================================================
address                   block
========================= ============================================================================
``0x0000`` to ``0x00FF``  global registers
``0x4000`` to ``0x40FF``  partition registers, written to all four partitions, read from ``u_part0``
``0x4100 + 0x100*N``      partition registers of ``u_partN``
``0x8000 + 0x2000*N``     pedestal memory of ``u_partN``: byte address ``{ch[2:0], bin[7:0], 2'b00}``,
                          12-bit pedestal in bits ``[11:0]``
========================= ============================================================================

Global registers:

========== ============ ====== =================================================================
offset     name         access function
========== ============ ====== =================================================================
``0x00``   ID           RO     ``0x5A530003`` (release 2.1)
``0x04``   COMMIT       RW     write: apply the shadow registers at the next heartbeat. Read:
                               bit 0, a commit is pending
``0x08``   FRAME        RO     frame number of the last heartbeat, bits ``[15:0]``, counted from the
                               edge after the one that samples the heartbeat
========== ============ ====== =================================================================

Partition registers (offsets in a partition page):

=================== ============ ====== ============ ===============================================
offset              name         access reset        function
=================== ============ ====== ============ ===============================================
``0x00 + 4k``       COEFF k      RW     see below    shadow of FIR coefficient k, bits ``[11:0]``,
                                                     k below ``FIR_TAPS``; higher k read 0 and
                                                     ignore writes
``0x20``            THRESHOLD    RW     ``0x040``    shadow, bits ``[11:0]``, signed
``0x24``            STEP         RW     ``0x01``     shadow, bits ``[7:0]``, unsigned
``0x28``            BIN_SHIFT    RW     ``0x0``      shadow, bits ``[3:0]``
``0x2C``            CHANNEL_MASK RW     ``0x00``     shadow, bits ``[7:0]``, bit c masks local channel c
``0x40``            DAMAGED      RC     0            damaged clusters, 16 bits, saturating
``0x44``            LOST         RC     0            lost clusters, 16 bits, saturating
``0x48``            FREE_BLOCKS  RO     64           free blocks of the pool, bits ``[6:0]``
=================== ============ ====== ============ ===============================================

Coefficient 0 resets to ``0x400`` (1.0) and the others to 0, so after reset the filter passes x unchanged.
RC registers clear to 0 on any write. Shadow registers are read back as written. The values in use change
only at a commit.

Channel mask. CHANNEL_MASK is added in release 1.2. Bit c of a partition's mask masks its local channel c,
which is global channel ``8*N + c`` of ``u_partN``. No sample of a channel is above while the mask in use
masks it, and every other rule applies unchanged. Membership still counts the above samples of the channel
itself, so a run that is open when the mask takes effect ends with the post-samples of its last above
sample. If that run is longer than 56 members, its last continued part can consist of post-samples alone,
and it takes a descriptor like any part. A run that ends on the last slot of a block keeps a block that it
took there (see Clusters), and a masked channel keeps that block until its next cluster, so FREE_BLOCKS can
read 63 with every cluster read. Otherwise a masked channel takes no descriptor and no block, which keeps a
noisy or dead channel from filling its partition's queue and pool. The baseline keeps tracking while the
channel is masked, and the channel leaves the mask with that baseline. Samples taken while masked become
members again through above samples after the mask is removed, as pre-samples of a run that starts then.
Like every shadow register, the mask is reset by ``rst_n``, which clears both the shadow and the mask in
use, and not by ``preset_n``, is written through the broadcast page or a partition's page, and comes into
use at a commit.

Releases. ID reads ``0x5A530003`` in release 2.1, ``0x5A530002`` in release 2.0 and ``0x5A530001`` in
releases 1.0 to 1.2. Release 2.1 has the function of release 2.0, with the descriptor queue, the last slot of
a block, the count of waiting frame headers and the APB side's view of ``rst_n`` as given here. Release 2.0
has the function of release 1.2, so software that needs CHANNEL_MASK accepts any of the three IDs. It tells
release 1.2 from 1.1, whose word 11 reads 0 and ignores writes, by writing CHANNEL_MASK and reading it back.

Commit and heartbeat. A write to COMMIT sends one apply pulse to all four partitions, which take their shadow
values into use from the first sample of the next frame whose heartbeat reaches the partitions after the
pulse. All 32 channels switch at the same sample. The commit is pending (COMMIT bit 0) from the COMMIT
write until 16 ``clk`` cycles after that heartbeat, counted from the rising ``clk`` edge that samples
``adc_strobe`` and ``adc_heartbeat`` high at the core's pins: the flag falls at the 16th edge after it.
While it is pending, a write to a shadow register or to COMMIT ends with ``pslverr`` and has no effect.
The shadow range is words 0 to 11 of a partition page, so a write to COEFF k at or above ``FIR_TAPS`` is
refused too. Writes to the RC registers, to words 12 to 15 and to pedestals are accepted while a commit is
pending. A write meets the flag, and a read of COMMIT or FRAME returns the value, as it stands when the core
side decodes the request, two ``clk`` edges after the request's two-stage synchronizer, so software that polls
COMMIT bit 0 and then writes is never refused by a commit that it has seen end.

APB transfers. A transfer ends with ``pready`` after at most 40 ``pclk`` cycles. The APB side takes an access
phase from the third rising ``pclk`` edge after ``preset_n`` rises, and an access waits without ``pready``
until then. Refused writes end with ``pslverr`` as above. The bridge sees ``rst_n`` through a two-stage
synchronizer, so it decides at each rising ``pclk`` edge with ``rst_n`` as it was sampled two edges earlier.
An access to the core ends with ``pslverr`` and has no effect when the APB side takes its access phase at a
rising ``pclk`` edge from the third after ``rst_n`` falls up to the second after ``rst_n`` rises, and is
served when it takes it later. An access phase taken at the first or second edge after the fall is passed to
the core side, and the core reset cuts the access short, so it ends with ``pslverr``. An access that is
already waiting for the core side when ``rst_n`` falls ends with ``pslverr`` if the reset cuts it short, and
normally otherwise. Both may or may not take effect in the core.

Pedestal memory. A pedestal write or read uses an SRAM cycle in which no strobe read is due, and waits at
most 2 cycles for it. The strobe read of a sample period is made at the third rising edge after the edge
that samples ``adc_strobe`` at the partition, so a pedestal write whose ``cfg_req`` is sampled at most one
edge after that edge is seen by it, and a later one is not. At the APB port, a pedestal write is seen by
every strobe after its transfer ends, and a strobe during the transfer can see either value. Pedestals have
no reset value and must be written after power-up.

Calibration pass-through
------------------------

``cal_out_data`` and ``cal_out_valid`` equal ``cal_in_data`` and ``cal_in_valid`` exactly three ``clk``
cycles earlier. In core reset ``cal_out_valid`` is low; the data is passed through unchanged.

Requests that meet on one resource
----------------------------------

===================================================== ========================================================
case                                                  outcome
===================================================== ========================================================
ring read and ring write on one pool slot             cannot happen: a block is written only while its
                                                      channel holds it and read only after the cluster
                                                      closed; a freed block is taken again only after its
                                                      last read
pedestal write or read against the strobe read        the strobe read goes first, the access waits
two partitions on one output SRAM's write port        one word a cycle, alternating when both offer a word
frame headers against clusters                        as in Merge order
commit against heartbeat                              the pulse applies at the first heartbeat that reaches
                                                      the partitions after it, never at one already in the
                                                      pipeline
shadow write against a pending commit                 refused with ``pslverr``
write to DAMAGED or LOST in the cycle that it counts  the register holds 1
APB access against a core reset                       as given under APB transfers
===================================================== ========================================================

Latencies
---------

=================================================== ==================================================
path                                                latency in ``clk`` cycles
=================================================== ==================================================
ADC pins to each partition's first register         1, equal for all 32 channels
``cal_in_*`` to ``cal_out_*``                       exactly 3
partition stream port to ``link_*``, buffer empty   6 for ``u_part0`` and ``u_part3``, 5 for the
                                                    others, at most 8
heartbeat to its frame header on ``link_data``      4 from the edge that samples the heartbeat, with
                                                    the link idle and ready
``rst_n`` rising to the frame-0 header              10, with ``link_ready`` high
=================================================== ==================================================

Scan and test mode
------------------

With ``test_mode`` high, every synchronized reset is inactive, SRAM enables are off, and clock gates are open
while ``scan_en`` is high. ``rst_n`` and ``preset_n`` must both be low while ``test_mode`` falls, and pedestals
must be loaded again after a scan test. Without ``preset_n`` the APB side keeps the state of the last pattern,
and a ``pready`` left high ends the first transfer at once with the pattern's read data.
