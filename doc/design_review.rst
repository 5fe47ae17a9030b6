Design review
=============

The plan was reviewed against the requirements before the RTL was written, by reviewers who had no part in
it and who worked concrete cases through it. A second review of the plan followed. Each row gives the failing
case as it was shown, its severity, the fix that the specification now carries or the reason for none, and the
bench run or sign-off step that covers it. Runs are named as the bench names them (``test=NAME``). The
status of each covering run is kept in the README and under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Back-to-back 6-sample clusters on every channel need 3 words per 6 samples, 160 M words/s against the
       link's 120 M words/s. The first estimate had left out the cluster headers.
     - high
     - Overlapping or touching windows form one cluster. The loss-free occupancy is stated with headers
       counted (65% at the worst cluster length of 7). Lost clusters are counted per partition.
     - ``test=short``
   * - R2
     - A merger that held its grant for a whole cluster while the partition produced one sample a cycle moved
       one word in three and saturated near 37.5% occupancy.
     - high
     - One 256-word queue per partition in the output buffer. The merger sends only complete clusters,
       round-robin, and forwards a cluster as it arrives only when every queue is empty.
     - ``test=workload``, ``test=link``
   * - R3
     - All 8 channels of a partition close 56-sample clusters in one sample period. With every sample
       written to a fixed ring, 8 free slots last about 100 cycles, less than two cluster reads.
     - high
     - Only cluster members are written. The ring is a shared pool of 64 blocks (see S1), and the loss-free
       burst is stated in the specification.
     - ``test=burst``
   * - R4
     - The damage flag travelled in the cluster header, so a link stall after the header let later samples be
       overwritten behind a clean header. A ring read could also meet a write to the same slot of the
       two-port SRAM, which gives undefined data.
     - high
     - A block is written only while its channel holds it and read only after its cluster closed, and it is
       freed after its last read, so no read meets a write. A cluster cut short by a full pool is flagged in
       its last data word (type ``11``) and counted in DAMAGED.
     - ``test=stall``; RTL assertions in the SRAM wrappers
   * - R5
     - A coefficient write reached ``u_part3`` about three cycles after ``u_part0``, so a heartbeat in between
       switched the partitions in different frames, and six coefficients written one by one could meet a
       heartbeat halfway.
     - high
     - Writes fill shadow registers. COMMIT sends one apply pulse with equal register depth to every
       partition, taken at the next heartbeat that reaches the partitions.
     - ``test=commit``
   * - R6
     - Clock to read data of the 512x32 two-port SRAM is 6.56 ns at the slow corner, leaving about 1 ns for a
       select between two SRAMs, a load enable and setup.
     - high
     - Every SRAM's read data is registered in its wrapper at the macro pins, with no logic in between.
     - ``make flat-timing`` in route_6: worst setup +0.483 ns at the slow corner, on the output SRAM's read
       data into its wrapper register (``B_DOUT[12]`` to ``rd_data[12]``).
   * - R7
     - The stream budgets split all of 8.08 ns and left 83 ps, while 5% OCV on two clock branches of about
       1.2 ns costs 120 ps before any skew.
     - high
     - 0.4 ns is kept for skew and OCV across the boundary before the split, and top registers take their
       clock from the branch of the partition that they face.
     - ``make flat-timing`` and ``make clock-skew-core`` in route_6: both levels linked flat meet setup and
       hold in both modes (``func`` +0.483 ns and +0.030 ns, ``shift`` +7.672 ns and +0.030 ns), and boundary
       skew and OCV are 0.281 ns at the slow corner against the 0.4 ns kept.
   * - R8
     - The header's time bin was the pedestal address, held at 255, so clusters at samples 300 and 800 of one
       frame carried the same time.
     - medium
     - Cluster headers carry the 12-bit sample index of the first sample. The pedestal bin is that index
       shifted right by BIN_SHIFT and held at 255.
     - ``test=longframe``
   * - R9
     - A core reset 0.2 ns before a clock edge cleared ``link_valid`` and ``cal_out_valid`` inside the
       receiver's capture window, in the middle of a cluster.
     - medium
     - Both are cleared synchronously, just after a clock edge, from a synchronized copy of ``rst_n``. The
       first word after a core reset is a frame header with the reset flag set.
     - ``test=corereset``
   * - R10
     - During scan shift, SRAM enables and addresses come from scan flops and write the pedestal memories.
       Reset stations still hold shift data afterwards, so partitions could leave reset in different cycles.
     - medium
     - SRAM enables are forced off while ``test_mode`` is high, the test-mode force is applied after the last
       reset station, and ``rst_n`` and ``preset_n`` must both be low while ``test_mode`` falls (row H8).
       The reset reaches the partitions and the top up to five cycles after ``test_mode`` falls, and until
       then they run on the state that the test left, so a write to the pedestal, pool or output buffer
       SRAMs stays possible. The reset empties the pool and the output buffer, whose words are all written
       again before they are read, and the pedestals must be loaded again after every scan test.
     - ``test=resets`` and ``make scan-reset-gates`` in route_6 (row H5): no SRAM enable while
       ``test_mode`` is high, every partition and the top out of reset in the same cycle. Over 20 seeds on
       release_1_1's databases the output buffer is written in those cycles in 17 seeds (row H11).
   * - R11
     - With 2.1 ns of clock trunk before any register, calibration station 3 was said to keep only 0.2 to
       0.4 ns before its output delay.
     - medium
     - Not a fault as stated: port delays count from the mean clock arrival at the registers, so the common
       insertion delay cancels. The real risk, a port register far from the mean, is bounded by the sign-off
       window on port registers.
     - sign-off's clock check of port registers and ``make flat-timing`` in route_6: the check passed at both
       levels, and the flat timing of both levels meets every port path.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - All 8 channels of a partition go above threshold together for 100 samples, with the link free. Each
       fixed 64-sample ring of the plan holds 8 free slots when its channel closes a 56-sample cluster, and
       channel 7 waits 392 cycles for its turn, so its 24 oldest samples are overwritten at low mean
       occupancy.
     - high
     - The 512 samples of the cluster SRAM form one pool of 64 blocks of 8 samples, taken by the channel that
       writes and freed by the readout as it reads. The stated burst holds 448 samples and drains faster
       than it fills.
     - ``test=burst``
   * - S2
     - Software writes set A, commits, and starts writing set B before the heartbeat. The partitions copy
       half of B with half of A, a set that was never committed.
     - high
     - From the COMMIT write until 16 cycles after the heartbeat that applies it, shadow writes and COMMIT end
       with ``pslverr`` and have no effect, and COMMIT bit 0 shows the commit pending.
     - ``test=commit``

Review of the signed-off layout
-------------------------------

The layout of run route_3, which passed sign-off at both levels, was read against the requirements and the
specification without running a flow. Nothing in it failed sign-off. Each row is a case that a chip team would
not accept at hand-off, with its fix and the run that shows the result, route_5 unless another is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 32 30

   * - id
     - failing case
     - fix
     - covered by, and result
   * - L1
     - The bus plan compared the routed top with a plan outside the specification, which gave no route,
       layer or station position.
     - The specification's "Long buses" section plans every bus over 500 um (route, layers, station boxes,
       repeater rule, longest bit and segment, latency), and ``scripts/bus_plan.py`` reads it.
     - ``make bus-plan``: every planned figure met, no difference. A copy of the plan with a moved station
       fails (``make flat-damaged``).
   * - L2
     - The 150 um station rule was applied only to the pass-through, so stations spread over 3.4 mm were
       called planned. Layer shares left out TopMetal1, and slack was taken in the bus's own mode only.
     - Every station's registers are held to their planned box, every layer's share is given, the longest
       register-to-register segment of each bus is compared, and slack is the worst over both modes and
       corners.
     - ``make bus-plan``: 19 stations, all registers inside their boxes.
   * - L3
     - The pass-through's stations were spread over 1.1 by 1.15 mm, its longest bit was 2,844 um and its
       fast-corner hold of +0.024 ns was the worst of the flat timing.
     - The placement stage packs each station into rows at a place computed from the floorplan and fixes it
       (``flow/tcl/stations.tcl``). The cause of the spread, two-pin chains at a placement density of 0.20,
       is in run record route_4.
     - Foot station within x 2,413 to 2,465 and y 263 to 323 um, longest bit 1,663 um, 207 repeaters (port
       buffers and hold cells, none between stations), hold +0.071 ns. Latency 3 cycles in the bench and in
       ``make check-latency``.
   * - L4
     - Strobe and heartbeat ran on Metal3 where Metal5 was planned, and three streams differed from the plan
       in length or layers.
     - The routing stage takes Metal3 out of the north margin, so the strobe and heartbeat run on Metal5. The
       plan of the streams was corrected to route_4, with its reason in the specification.
     - ``make bus-plan``: strobe and heartbeat 97% on Metal5, streams as planned.
   * - L5
     - The partition's ``scan_out`` was budgeted as a stream output, 5.2 ns to the top, while the top's path to
       the east pins had about 1.9 ns.
     - The Budgets table has a row for every partition port group in each mode, derived from the top's routed
       path, and the partition SDCs follow it (``scan_out`` 2.80 ns top share, output delay 6.30 ns).
     - ``make bus-plan``: 18 budget rows, each share covering its routed top path.
   * - L6
     - Both sign-off modes held ``scan_en`` by case analysis, so its move to capture was timed only by flow
       bounds that did not compose.
     - In ``shift`` only ``test_mode`` is held. ``scan_en`` has an input delay from the mean clock arrival at
       the top and a budget of 20.00 ns at the partition pin.
     - Sign-off in ``shift`` at both levels, and ``make flat-timing``.
   * - L7
     - The finish stage's ECO could leave a slew miss that only sign-off would find.
     - After its last round the stage reads slew, capacitance, fanout, setup and hold on its own extraction
       and refuses any miss. New buffers are sized with estimated wire.
     - ``make route-refusals-bad``: ``ERROR: the final extraction misses slew at 6 pins``, on a damaged
       partition whose repair rounds are skipped.
   * - L8
     - Two nets of the top GDS were over the stricter antenna deck's ratio of 200 (200.5 and 201.9).
     - The cell's and the SRAM's own wiring ratio is allowed for: the repair after detailed routing works to
       limits 20% lower, and SRAM inputs with a large own ratio get a diode before routing.
     - ``make antenna-strict`` on both GDS: 0 items. The partition without its diodes fails
       (``make antenna-strict-bad``).
   * - L9
     - The integration notes gave the insertion delay of route_1, two layouts old, about 2.1 ns of it in the
       top's trunk and H.
     - The trunk, arms and branches use ``sg13g2_buf_16`` every 900 um, eight stages from the pin to a
       partition port where there were fifteen.
     - ``make clock-skew-core``: top registers at 3.149 to 3.317 ns at the slow corner (route_3: 3.91 to
       4.29 ns), boundary skew and OCV 0.295 ns.
   * - L10
     - The hand-off SDCs sourced a helper of the sign-off installation and counted delays from the mean
       register arrival.
     - ``make handoff`` writes an SDC for each mode and corner with resolved numbers, referenced to the clock
       pin.
     - ``make handoff-timing``: a plain OpenSTA session on the hand-off files gives the sign-off slacks within
       10 ps, and a damaged copy fails.

Review of release 1.0
---------------------

Release 1.0 was read as a chip team would receive it, against the requirements and its own hand-off
documents. Nothing in it failed sign-off. Each row is a fault that would send the hand-off back, with its fix
and the run that shows the result. route_7, the run of record of release 1.1, and release_1_1, its release
run, rebuilt route_6's layout of both levels exactly (equal GDS, netlists and views), so the figures of
route_6 below hold for both.

.. list-table::
   :header-rows: 1
   :widths: 5 33 32 30

   * - id
     - failing case
     - fix
     - covered by, and result
   * - H1
     - In ``shift`` the tester had to move ``scan_en`` within 0.7 ns after the mean clock arrival, because
       its path into the APB chain was bounded as a crossing of one core period. At the ``clk`` pin that
       was 3.06 to 4.08 ns at the slow corner and 1.36 to 2.20 ns at the fast one, so no single tester edge
       met both. ``shift`` also removed hold between ``clk`` and ``pclk``, although capture is timed and the
       top's tree balances ``pclk`` to ``clk``.
     - The specification states how a tester clocks the block in ``shift``: both clocks at 40 ns in phase,
       both pulsed in every shift and capture cycle. ``shift`` times the paths between them as within one
       clock, setup and hold, and ``scan_en`` has the tester's 10 ns like every other input. The top's flow
       SDC keeps hold between the two clocks, so repair mends it. Only the resets keep an exception, since
       the tester holds them high through shift and capture.
     - Sign-off in ``shift`` at the top: setup +7.672 ns at the slow corner and hold +0.048 ns at the fast
       one, with every path between ``clk`` and ``pclk`` timed (the exceptions fell from 16 to 12, the
       resets' alone left). The window of ``scan_en`` at the ``clk`` pin is 3.12 to 13.44 ns at the slow
       corner and 1.39 to 11.54 ns at the fast one, so 3.12 to 11.54 ns holds at every corner ("Integration
       notes", Port timing).
   * - H2
     - The top's trunk and H ran on default-rule Metal3 and Metal5 with a ``buf_16`` every 900 um, eight
       stages from the pin to a partition port. Insertion at the slow corner was 3.23 ns at the top's
       registers, 39% of the period, and at the fast corner 1.43 ns.
     - Open. The top's tree is as in 1.0. ``make clock-skew-core`` now reports the delay, slew and span of
       every stage from the pin to a partition port and to an APB register, at every corner. The trial of
       commit ``ab36676`` runs the trunk at the pin's height to the gap between the output SRAMs and the H
       bar over them on Metal5, in the gcell row between their straps (y 180 to 187.2 um), five stages to a
       port, with double width and spacing from Metal4 up and the clock nets above the leaves held to
       Metal4 and up. Its development build routed with no DRC, met timing in the finish stage (+0.166 ns,
       hold +0.045 ns) and put the top's registers at 2.258 to 2.592 ns, mean 2.441 ns, at the slow corner,
       the ports at 0.78 to 0.85 ns, with boundary skew and OCV of 0.340, 0.247 and 0.185 ns. Its global
       route, though, sent 16 of the 65 calibration inputs through the channel west of ``u_part1``, up to
       3,542 um against the plan's 1,700, so the bus plan refused it. With Metal4 at its full capacity at
       the top the inputs kept to the central channel, but the finish stage then ended with a hold miss of
       29 ps on ``cal_in_data[5]`` and an SRAM output at 0.07 pF (limit 0.06). The trial was reverted
       (``67e5745``).
     - Open. ``make clock-skew-core`` on route_6's layout: the top's registers at 3.182 to 3.345 ns, mean
       3.285 ns, at the slow corner (3.228 ns in 1.0), 2.117 ns typical and 1.464 ns fast; boundary skew and
       OCV 0.281 ns slow, 0.210 ns typical and 0.161 ns fast against 0.4 ns; clock-pin slew 46.7 ps at the
       typical corner. A partition port is 1.66 ns after the pin at the slow corner, of which the eight
       ``buf_16`` stages take 0.15 to 0.32 ns each, and the partition's own tree adds 1.39 to 1.85 ns. In
       the trial, five stages brought the port to 0.83 ns, and the partition's tree then sets the floor of
       the mean at about the port's arrival plus 1.6 ns.
   * - H3
     - Neither LEF view carried antenna areas, so the top's antenna check never reached the partition's
       inputs and a chip router could not judge a net to the block's pins.
     - ``make abstract-part`` and ``make views`` write the gate, diffusion, partial metal and partial cut
       areas of every pin from the routed databases (``scripts/lef_antenna.tcl`` and
       ``scripts/lef_antenna.py``). The top's flow and sign-off read the annotated partition LEF.
     - route_6: the partition's LEF gives gate areas on 120 of its 178 pins, diffusion areas on 56 and
       metal areas on 176, and the top's on 451, 168 and 633 of 635. The top's antenna check in sign-off
       then reaches the partitions' inputs, and ``make lef-antenna-bad`` refuses six damaged inputs.
   * - H4
     - The integration notes asked the chip to hold the strap ends within 0.1% of the supply, about 1 mV,
       which no chip grid can be signed off against. The grid was derived for 400 mW at 1.2 V.
     - The notes give each level's measured drop and limit, the current at each strap end and the supply
       pins of the LEF, and the block's 3% is counted from the strap ends. The grid derivation in the
       specification (Power and clock structure) and in ``flow/tcl/pdn.tcl`` is redone at 1.08 V against
       the 91.9 mW of release_1.
     - "Integration notes" (Supply), written from route_6 by ``make integration-notes``. The derivation
       at 1.08 V gives 85.1 mA on each net and 3.0 mV along the TopMetal2 straps, a fifth of the top's share.
   * - H5
     - Row R10 had no test: the bench held ``test_mode`` at 0 and the scan flush held ``rst_n`` high.
     - The bench run ``test=resets`` starts with 1,200 cycles of scan test with random inputs and APB
       traffic, then ``rst_n`` low while ``test_mode`` falls, then traffic checked against the model, with
       every pedestal loaded before the test checked after it. ``make scan-reset-gates`` does the same on
       the routed netlists of both levels with random data in every chain, and checks the macro enables,
       the reset stations, the release cycle of each partition, their counters and the first link word.
     - route_6: ``test=resets`` passes at both levels and in gate-level simulation, and ``make
       scan-reset-gates`` passes with no macro enable high while ``test_mode`` is high, all partitions and
       the top out of reset 7 cycles after ``rst_n`` rises and the first link word the frame-0 header. A
       partition with ``test_mode`` cut from one pedestal macro's enables fails it. The mutant that lets
       writes to the output buffer through under ``test_mode`` survives: the reset empties every queue, and
       every word is written again before it is read, so no port shows it. For up to five cycles after
       ``test_mode`` falls a partition runs on shift data before the reset reaches it. route_6 ran one
       seed, with enables high in one partition for 5 cycles and no pedestal or pool write. Over 20 seeds
       (row H11) no pedestal or pool write was seen either, but the output buffer was written, which the
       reset covers. A pedestal write stays possible, and the interface's reload of the pedestals after a
       scan test covers it.
   * - H6
     - The station registers were fixed at ``sg13g2_sdfrbpq_1`` and never resized. The last reset station
       drove 157 fF at 0.99 ns, and the slowest station output, a configuration return bit, reached
       1.81 ns at the slow corner.
     - The placement stage sizes each station register for its planned load, the wire to the fixed points
       that it reaches through up to four gates and the pins it drives, before the groups are fixed. Above
       62 fF a register takes ``sg13g2_sdfrbpq_2``, the strongest scan flip-flop with reset of the kit.
     - route_6, ``make station-drive``: 155 of 588 station registers are ``sg13g2_sdfrbpq_2``. The last
       reset station switches in 0.232 ns at the slow corner (0.993 ns in 1.0), and the configuration
       return bits, the slowest stations of 1.0 at up to 1.808 ns, in at most 0.803 ns. The slowest station
       output is now 1.655 ns, on a configuration address stage that drives six long wires and was already
       ``sg13g2_sdfrbpq_2`` in 1.0 (1.525 ns then), the kit's strongest scan flip-flop with reset.
   * - H7
     - route_6 differed from the bus plan on three buses. The core reset to ``u_part1``, ``u_part2`` and the
       top logic had 11% of its wire off Metal3 and Metal5, one calibration bit had 5 repeaters (plan 4)
       and the link's ready path ran 2,510 um to ``u_merge.link_data[2]`` (plan 1,900).
     - The plan is corrected with each cause (specification, Long buses). The reset's 190 um rise from the
       synchronizer to the band can only run on a vertical layer, and takes Metal2. The pass-through's
       stations straddle the east and west halves of the top's register tree, 0.17 ns apart at the fast
       corner, so hold repair adds a delay cell on a station segment. The ready path reaches the select
       between skid and read data, which the placement puts past the western output SRAM's side (x 1,521
       for bit 2), and is planned to 2,700 um for a select up to 300 um beyond that side.
     - route_7 and release_1_1, ``make bus-plan``: every planned figure met, on a layout equal to route_6's.

Review of release 1.1
---------------------

Release 1.1 was read against its own hand-off documents and runs. Nothing in it failed sign-off. Each row
is a fault in what the chip team receives, with its fix and the run that shows the result. The runs use
the routed databases, hand-off files and sign-off runs of release_1_1 with the scripts of commit
``f3a9c07``. release_1_2 ran the same scripts on the ECO'd design of 1.2 in its ``make signoff``: the APB
check after a scan test, the hang with ``preset_n`` high, the SRAM writes in the window (52 output buffer
writes in 17 of 20 seeds, no pedestal or pool write) and the window checks of the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 32 30

   * - id
     - failing case
     - fix
     - covered by, and result
   * - H8
     - After a scan test the APB side kept its scan state, since ``test_mode`` holds its synchronized reset
       inactive and the interface asked only for ``rst_n`` low while ``test_mode`` falls. A last pattern
       that leaves the APB state machine idle with ``req_flag_q`` set makes the core side run the stale
       request, possibly a write, and then wait in ``CORE_DONE``. ``APB_IDLE`` serves no core access while
       ``ack_seen`` is high, so the pedestal reload that the interface requires never gets ``pready``.
     - ``preset_n`` must be low together with ``rst_n`` while ``test_mode`` falls, in the interface (Scan
       and test mode), the specification (Clocks, resets and modes) and "Integration notes" (Resets and
       test mode). ``make
       scan-reset-gates`` does so, then reads the global, broadcast and four partition pages (word 11
       included) and loads every pedestal through APB, each transfer held to 40 ``pclk`` cycles. ``make
       scan-reset-hang`` loads the stale state through the APB clock chain.
     - ``make scan-reset-gates``: 8,344 transfers in each of 20 seeds, every one ended within 8 ``pclk``
       cycles with the expected data. ``make scan-reset-hang``: with ``preset_n`` high the read of ID ends
       and the read of COMMIT has no ``pready`` after 200 cycles. With ``preset_n`` low the same state
       passes.
   * - H9
     - The specification had the tester change inputs within 10 ns after the clock edge and strobe outputs
       within 10 ns after the next edge. The signed-off windows put the inputs at 3.12 to 11.54 ns after the
       ``clk`` pin, and ``scan_out`` changes from 41.39 ns after its launching edge at the fast corner,
       inside that strobe window.
     - The specification gives the input and strobe windows at the pins from the tester windows of the
       integration notes (Port timing), which the generator writes from the hand-off SDC of ``shift``
       with both clock pins driven from one edge.
     - ``make integration-notes RUN=release_1_1``: inputs change 3.12 to 11.54 ns after the edge on
       ``clk`` and 3.01 to 11.50 ns on ``pclk``, so 3.12 to 11.50 ns for both, and outputs are strobed
       33.44 to 41.36 ns after their launching edge.
   * - H10
     - The every-corner column of the integration notes' port windows took the intersection of the corners
       for an output as for an input. ``link_data`` was given as changing 3.12 to 6.57 ns after ``clk``,
       where it changes from 1.39 ns at the fast corner to 8.48 ns at the slow one.
     - For an output the column is the union of the corners. The generator checks every row of its window
       tables before it writes them, and ``--check`` runs the same check on a document.
     - ``make integration-notes RUN=release_1_1``: seven output rows corrected, ``link_data`` 1.39 to
       8.48 ns. ``make integration-notes-bad`` refuses the windows of 1.1 as written on all seven rows.
   * - H11
     - ``make scan-reset-gates`` counted the SRAM writes between the fall of ``test_mode`` and each
       partition's reset in the partitions only, not in the top's output buffer, and ran one seed, while
       the status page ("TPC zero-suppression core", Open items), the release notes and row H5 gave
       20 seeds and no SRAM written.
     - ``RESET_SEEDS`` names the seeds (1 to 20), each a run of its own, and every write port of the
       pedestal, pool and output buffer SRAMs is counted until the reset reaches its partition or the top.
       Rows R10 and H5 state what stays possible.
     - ``make scan-reset-gates``, 20 seeds: a macro enable high in 34 of 80 partition windows (140 cycles),
       no pedestal or pool write, 51 output buffer writes in 17 seeds.
   * - H12
     - Stale figures. The integration notes' header named release_1, the specification gave the top's drop
       as 0.370% (release_1) where release_1_1 measured 0.445%, which overstated the top's supply margin by
       1.0 mV, and the README and release notes cited tags ``v1.0`` and ``v1.1`` that the repository does
       not hold.
     - The generator writes the source run and the block's size. The power derivation and its margin table
       in the specification are recomputed from release_1_1. Releases are named by commit, 1.0 as
       ``03c3e98`` and 1.1 as ``5f3a898``.
     - ``make integration-notes RUN=release_1_1``. Specification (Power and clock structure): the top's
       5.34 mV is 5.93 mV at 1.08 V, a margin of 9.2 mV (10.2 mV before), and 25.4 mV for the block
       (26.4 mV before).

Review of the channel mask
--------------------------

The interface text of CHANNEL_MASK and the plan of its ECO (specification, Functional ECO) were read
before the patch was written, by a reviewer who had no part in the change, with cases worked through the
text and the 1.1 RTL. Rows M1 to M6 changed the text as their last column says. Rows E1 to E6 are the
cases that the bench and the ECO's own checks must fail when broken. The table after the rows names the
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 27 30 38

   * - id
     - case
     - reading of the text
     - fix, and the test that must cover it
   * - M1
     - Membership of samples taken while the channel is masked, at the end of the mask.
     - "Interface of the zero-suppression core" (Registers, Channel mask) says that a masked channel's
       samples are members only through above samples from before the mask took effect. With the mask
       removed from sample U on, an above sample at U to U+2 makes samples U-3 to U-1, which were taken
       while masked, its pre-samples. The sentence contradicts Membership.
     - Text changed. The clause should say that samples are members only through above samples of their
       own channel, and that no sample is above while the mask is in use. It should add that a channel
       leaves the mask with the baseline that it tracked while masked. Test: a channel above at U and
       after, unmasked by a commit at U, gives a cluster that starts at U-3 with the levels of the masked
       samples.
   * - M2
     - A run longer than 56 samples when the mask takes effect.
     - The paragraph says that a cluster open at the switch ends with the post-samples of its last above
       sample, and that the channel then takes no descriptor and no block. A cluster is one part of a
       run. If the 56th member of a part is the first post-sample, the second post-sample opens a
       continued part of length 1 after the switch, which takes a descriptor (LOST counts 1 if none is
       free). If the run ends at the last slot of a block, the channel keeps the block that it took
       (Clusters), and holds it for as long as it stays masked.
     - Text changed. Say "the run that is open", allow a last continued part made of post-samples, and
       state that a masked channel may keep one block, so FREE_BLOCKS can read 63 with every cluster
       read. Tests: last part of L = 1 with the continued flag, and FREE_BLOCKS after a run of 56 samples
       that ends at the switch.
   * - M3
     - Changed registers at the top.
     - "Specification of the zero-suppression core" (Channel mask ECO) names only "``u_apb`` decode state
       and response". A refused write of word 11 goes from decode to the acknowledge without a bus
       request, so the next states of ``core_state``, ``bus_req_q``, ``ack_flag_q`` and ``resp_hold_err``
       change. The partition rows are complete (``channel_mask``, ``active_mask``, ``b_above``,
       ``rdata_q[7:0]``).
     - Text changed. Name the four registers, since the sign-off configuration of the ECO and step 2 match
       registers by name. State that the refusal extends to word 11 only, because words 12 to 15 are
       unmapped and end without error.
   * - M4
     - Clock and reset of the new flip-flops.
     - Step 4 takes "the nearest leaf buffer of the tree that has fanout to spare". The partition's tree
       contains gated branches (row banks behind ``sg13g2_slgcp_1``), and the nearest leaf can be behind
       a gate that is closed for most cycles. The reset pin is not named.
     - Text changed. The leaf must be on the same clock net as the register in the reference netlist (the
       ungated ``clk`` for ``channel_mask`` and ``active_mask``), and the reset pin must take the
       partition's reset net that ``test_mode`` holds inactive, as ``threshold`` does. Sign-off's
       equivalence check with this mapping covers it.
   * - M5
     - Detecting release 1.2 from software.
     - ID stays ``0x5A530001``. On a 1.1 core, word 11 reads 0 and ignores writes, so software can tell
       the releases apart only by writing CHANNEL_MASK and reading it back.
     - Text changed (decision): ID stays, and the readback is named as the check. Either give 1.2 its own ID, which is a few tie cells at the top within
       its 50, or state in Registers that ID is unchanged and name the readback as the check.
   * - M6
     - RTL freeze against the ECO.
     - RTL freeze requires every later RTL change to be listed with its reason in the run records.
       Channel mask ECO keeps ``rtl/`` at 1.1 and carries the change as patches, and neither section
       points to the other.
     - Text changed. RTL freeze should state that 1.2 is the frozen RTL with the patches of the ECO, and
       name its reason and the run record that lists it.
   * - M7
     - Switch sample against the pipeline and THRESHOLD.
     - ``active_mask`` loads with ``active_threshold`` and ``b_above`` reads both in one stage, so the
       mask and THRESHOLD switch at the same first sample S of the frame for all 32 channels. Samples
       S-3 to S-1, whose levels are still in the look-ahead, keep the above flags of the old mask. This
       is complete and consistent with Commit and heartbeat.
     - No text change. Test: one commit that masks channel c and changes THRESHOLD, with c above at S-1
       and S. The cluster must end at S+1, sample S must not be above although d exceeds THRESHOLD, and
       the other channels must switch THRESHOLD at S.
   * - M8
     - Reads and writes of words 12 to 15, and bits above 7.
     - Unmapped words read 0, ignore writes and end without error. Unlisted bits read 0 and are ignored.
       Consistent.
     - No text change. Test: while a commit is pending, writes to ``0x4030`` to ``0x403C`` end without
       ``pslverr``. Outside it they leave CHANNEL_MASK unchanged, and they read 0. A write of ``0xFFF``
       to ``0x402C`` reads back ``0xFF``.
   * - M9
     - Commit window against the stage where the mask loads.
     - The mask is taken in the baseline stage with THRESHOLD and STEP, which already sets the 16 cycles
       after the heartbeat (review row S2). Nothing new.
     - No text change. Test: a CHANNEL_MASK write accepted in the first transfer after COMMIT bit 0
       falls is not used by that commit and is used by the next one.
   * - M10
     - Size of the ECO against its goals.
     - The RTL estimate, before repair, is 16 new flip-flops in the partition (8 in ``channel_mask``, 8 in
       ``active_mask``) with their load multiplexers, one 8-to-1 select and gate for ``b_above``, eight
       read-data gates and one address decode, about 50 cells against 200. At the top one comparator
       bound moves from 11 to 12, a few cells against 50. No flip-flop is added at the top. The longest
       partition chain has 585 flip-flops, so 601 at most.
     - No text change. The ECO's sign-off reports must give the added and moved cell counts and each
       chain's length.
   * - E1
     - CHANNEL_MASK written while a commit is pending.
     - Shadow writes are refused with ``pslverr`` and have no effect, once the top's refusal covers
       word 11 (M3). Reads of word 11 and writes of RC registers and pedestals are accepted.
     - Test: COMMIT, then writes to ``0x402C`` and ``0x422C`` before the heartbeat. Both end with
       ``pslverr``, every partition reads back its old value, and the mask in use after the heartbeat is
       the committed one. The 1.1 top fails it, since the write lands in the shadow.
   * - E2
     - Mask takes effect during an open cluster, and during a run in its continued parts.
     - The cluster ends with the post-samples (a+1, a+2) of its last above sample a before S. It is
       neither damaged nor counted. Its blocks are freed as they are read, except the kept block of M2.
       LOST or DAMAGED count only by the rules of Clusters.
     - Text changed through M2. Test: masks at S with the last above sample at S-1, S-2 and S-3, in a
       first part and in a continued part, each checking length, continued flag, LOST, DAMAGED and
       FREE_BLOCKS against the model.
   * - E3
     - Channel masked for some frames, then unmasked.
     - While masked, no sample is above. The freeze ends with the run that was open, pending updates then
       commit by the normal rules, and the baseline follows f by at most STEP a sample, signal included.
       From the unmask sample U, detection uses that baseline, and pending updates from the masked
       samples are discarded if U is above. Baseline and clusters never return to those of an unmasked
       channel.
     - Text changed through M1. Test: the model runs the rules with the mask per sample, and a channel
       with a step of height D above its baseline, masked for more than D/STEP samples and then unmasked,
       gives no cluster after U.
   * - E4
     - Hot channel held above threshold for whole frames.
     - Without the mask, the run never ends and is sent as 56-sample continued parts, each with the frame
       of its first sample. Its baseline stays frozen, so the channel does not recover. With the link free it
       holds about 8 blocks and 2 descriptors at a time. With the mask, the run ends as in E2, the
       baseline tracks, and the channel takes nothing more. Other channels lose nothing in either case
       while the occupancy stays within Rates and loss-free operation.
     - Test: one channel above for three frames with the other 31 at a normal load, with and without the
       mask. The 31 channels' clusters equal the model's, LOST and DAMAGED stay 0, and the masked channel
       sends nothing after its run ends.
   * - E5
     - Broadcast and partition writes, resets, broadcast read.
     - A broadcast write reaches all four partitions, and a partition write reaches one. A broadcast read
       answers from ``u_part0``. ``rst_n`` clears the shadow and the mask in use. ``preset_n`` alone
       leaves both, and an access that it cuts short may or may not take effect.
     - Test: write ``0x402C`` = ``0xFF``, then ``0x412C`` = ``0x01`` and ``0x432C`` = ``0x80``. Each page
       reads back its own value, and ``0x402C`` reads ``0x01``. After ``rst_n`` alone, every page reads 0
       and every channel gives clusters from the first sample. After ``preset_n`` alone, values and
       traffic are unchanged.
   * - E6
     - New flip-flops in the scan chains, scan flush and scan reset.
     - Step 4 stitches each new flip-flop into the nearest chain link. The four partitions stay equal,
       and every chain stays under 1,000 flip-flops.
     - Test: the scan flush on the ECO'd netlists of both levels, with chain lengths from the ECO's scan
       reports and each of the 16 new flip-flops found on a chain. The generated scan chain table of the
       integration notes is written again from those reports. ``make scan-reset-gates`` shifts random data
       into ``channel_mask`` and ``active_mask``, and after ``rst_n`` low while ``test_mode`` falls, every
       page reads 0 and no channel is masked. A mask flip-flop left without reset must fail it.

Runs that cover the rows of the channel mask, each in release_1_2 unless named otherwise. The bench run
``test=mask,hotmask`` was also run on eight copies of the patched RTL, each broken for one case: ``zs_apb``
refusing only words below 11, or forwarding a refused write of word 11 (E1); membership gated by the mask
(E2); the baseline frozen while masked (E3); ``b_above`` ignoring the mask (E4); the shadow or the mask in
use left without reset, or the partitions reset by ``preset_n`` (E5). It failed on every copy. In release
2.0 these copies, with a ninth for the hot-channel case, are patches under ``tests/cases/faults/`` and
``[[fault]]`` entries of the sign-off configurations (row H13).

=========== =====================================================================================================
row         run and what it checks
=========== =====================================================================================================
M1, E3      ``test=mask,hotmask`` (bench of ``zs_core_eco`` and ``zs_part_eco``): channels unmasked three
            frames after they were masked, with baselines moved while masked; the first clusters after the
            unmasking start with pre-samples taken while masked, and stream and counters equal the model's
M2, E2      ``test=mask,hotmask``: masks taken into use over open short clusters, continued parts of runs longer than
            56, a run of exactly 56 members, a continued part of one sample, and runs that end or start at
            the commit; LOST, DAMAGED and FREE_BLOCKS against the model
M3, E1      ``test=mask,hotmask``: writes of ``0x402C`` and ``0x412C + 0x100*N`` while a commit is pending end with
            ``pslverr`` and change neither the shadow nor the mask in use. Sign-off's equivalence check of
            ``zs_core_eco`` against the patched RTL
M4, E6      ``make scan-flush`` on the ECO netlists: the 16 new flip-flops on chain 2 of each partition (601
            flip-flops), shifted flop by flop; ``make scan-reset-gates``: random data in every chain, then
            both resets, every page read with word 11 at 0. Sign-off's ``clocks`` and ``frozen`` checks of
            ``zs_part_eco`` (the new flip-flops on the ungated ``clk`` tree, listed as new sinks)
M5          no run; ID is unchanged, and the readback is named as the check
M6          the specification (RTL freeze) and this run's record, route_8
M7          ``test=commit,maskcommit`` (release 2.0): one commit writes THRESHOLD 60 to 30 on the broadcast
            page and masks local channel 2 of ``u_part0``. Channel 2 is at level 200 from S-1, so its
            cluster is S-4 to S+1 and sample S is not above although d exceeds both thresholds. Channel 10
            at 45 from S-2 to S+1 gives the cluster S-3 to S+3, so the new THRESHOLD applies from S, and
            channel 21 at 45 in S-1 alone gives no cluster
M8          ``test=commit,maskcommit``: ``0xFFF`` written to ``0x402C`` reads back ``0xFF`` on every page.
            Words 12 to 15 of the broadcast page and of every partition page are written and read with no
            commit pending and with one pending. Every write ends without ``pslverr``, every read gives 0 and
            every shadow reads back unchanged. COEFF 4 to 7 are accepted with no commit pending, refused while
            one is pending, and read 0. A copy of ``zs_apb`` that also refuses word 12 fails the run
M9          ``test=commit,maskcommit``: a CHANNEL_MASK write whose request reaches the core's synchronizer 14
            edges after the heartbeat edge, the first that the core decodes after COMMIT bit 0 falls at the
            16th edge, ends without ``pslverr``. Its channel still sends its cluster, and after the next
            commit it sends none. COMMIT reads and shadow writes placed 12 to 15 edges after the heartbeat
            edge read 1 and are refused at 12 and 13, and read 0 and are accepted at 14 and 15. A copy of
            ``zs_apb`` whose flag falls at the 15th edge fails the run
M10         sign-off goals of ``zs_part_eco`` and ``zs_core_eco`` (cells added and moved) and the chain
            lengths of route_8's patch report
E4          ``test=mask,hotmask``: a channel of partition 0 held above the threshold for 24 frames, with the
            link ready in 4% of cycles, costs the other channels of its partition clusters (3 to 15 runs
            over seeds 1 to 31), LOST and DAMAGED equal to the model's; masked, every cluster of the other
            channels arrives. ``test=workload`` gives 320.01 MS/s
E5          ``test=mask,hotmask``: a broadcast write then writes to each partition page, read back on every page
            with the broadcast page answering from ``u_part0``; an APB reset keeps the masks, a core reset
            clears them
=========== =====================================================================================================

Review of release 1.2
---------------------

Release 1.2 (commit ``7f74fbe``, run release_1_2) was read by a reviewer who had no part in it, with each
finding checked in the files that it cites. Nothing failed sign-off. Release 2.0 takes the fixes of H13,
H14 and H16. H15 and H17 concern the ECO's scripts, which release 2.0 does not run, and stay open until the
next ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 33 32 30

   * - id
     - failing case
     - fix
     - covered by, and result
   * - H13
     - The broken copies of the mask that ``test=mask,hotmask`` was said to fail on were not in the
       repository, and no sign-off run listed a fault, so a change that put the top's refusal back to
       words below 11 would have passed ``make signoff``.
     - Nine patches under ``tests/cases/faults/``, each opening with "deliberate test bug", listed as
       ``[[fault]]`` with ``fails = "bench"``: two in ``signoff/zs_core.toml`` (E1) and seven in
       ``signoff/zs_part.toml`` (E2 to E5 and the hot-channel case).
     - sign-off ``faults`` of ``zs_part`` and ``zs_core`` in the runs of record and release of 2.0.
       Caught by ``test=mask,hotmask`` (E1, E3, preset_n of E5, the hot channel), ``test=commit,maskcommit``
       (E2, E4) and ``test=resets`` (both resets of E5).
   * - H14
     - The mutant that lets output-buffer writes through under ``test_mode`` was explained as unobservable,
       while the macro pins are visible to a simulation, and ``test=resets`` read no SRAM pin.
     - ``test=resets`` starts its scan test with clusters flowing and ``link_ready`` low, so the output
       buffer is being written when ``test_mode`` rises. A monitor of the macro enables bound into the
       SRAM modules was written and taken out again: sign-off's design check refuses a bench that binds
       into a macro (``bench/inside``). The macro enables under ``test_mode`` are read by ``make
       scan-reset-gates`` on the routed netlists, which the mutants do not reach.
     - mutants of 2.0 in the sign-off runs of record and release. The survivors and why no output shows
       them are listed in "TPC zero-suppression core" (Open items).
   * - H15
     - The ECO accepts antennas up to the rule's limit, repairs after releasing the start cells, and has
       no goal on resized cells.
     - Open: for the next ECO (margin diodes on ECO nets over 80% of the limit, start cells held through
       the repair, a ``cells_resized`` goal).
     - the next ECO's sign-off and run record
   * - H16
     - Placeholders and wrong figures in the records of release 1.2: the run table, end cell counts, the
       top's mean insertion given twice, and bench times in no run record.
     - The run table of release_1_2 filled from its sign-off reports. The documents of 2.0 are written from
       one run, and each figure names it.
     - the documents of release 2.0, written from its release run
   * - H17
     - ``scripts/eco_patch.py`` takes loops and undriven inputs as 0, matches nets by value over random
       patterns, and parses Liberty with AND above XOR. The generated patch is kept only in the build.
     - Open: for the next ECO (stop on a loop, an undriven net or an unparenthesized mixed expression;
       the patch and its report kept with the run record).
     - the next ECO's run record

Review of the plans of release 2.0
----------------------------------

The specification's "Spare cells" and the top's clock trunk (Power and clock structure) were read against
the requirements and the bus plan by a reviewer who had no part in them, before the layout of 2.0. Its
cases were worked on the databases of the plans' own trials (run records spares_1 and trunk_1), with
OpenSTA and OpenROAD sessions of its own. It found no fault in the kinds, counts and share of the spares,
the tie fanouts, the utilization, the insertion recomputed from the stages, the boundary skew and OCV,
hold at the fast corner, the central channel, the north margin or TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 32 30

   * - id
     - failing case
     - fix
     - covered by, and result
   * - S1
     - ``make check-spares`` fails on the final top: the clock tree puts its first stages beside the west
       pins, about 850 um from the westmost group, whose span started at the westmost station.
     - The west span starts at the core's west edge.
     - ``make check-spares`` on the final top in the release run
   * - S2
     - The 350 um bound was derived for the flip-flop and applied to the gates, whose drive-1 nand2, nor2
       and a21oi give 0.58, 0.80 and 0.82 ns of slew at the bound's 62 fF at the slow corner.
     - Those gates are taken at drive 2 (0.32, 0.42 and 0.43 ns), and the specification derives the bound
       for each kind.
     - Spare cells (Distance bound), and ``make check-spares`` on both final databases
   * - S3
     - The rule for taking a spare flip-flop checked the fanout limit for its clock only, while 333 of 561
       scan-enable nets and 194 of 375 reset nets of the partition already carry 8 loads.
     - SCE and RESET_B are taken from a net with a load to spare, or through a spare inverter pair.
     - Spare cells; the next ECO that takes a spare flip-flop
   * - S4
     - The ECO stage's check of gates without load would stop on every spare gate.
     - The check passes over spares.
     - ``flow/eco/eco.tcl``; the next ECO
   * - S5
     - Spare flip-flops were skipped by name in the scan flush and the floorplan check, so one taken by an
       ECO and left off the chains would pass.
     - Both skip a spare flip-flop only while its clock is tied. ``make check-spares`` still fails on a spare
       that an ECO has taken, so that ECO has to list the spares it takes (open).
     - ``make scan-flush`` on both final netlists in the release run
   * - T1
     - Inner pins of the kept trunk (the arms' inverter inputs) read up to 0.207 ns of slew at the slow
       corner and 0.184 ns at typical, over the 150 ps that the clock pins are held to. The 1.1 tree had
       nine such pins too, worst 0.177 ns.
     - None in 2.0. The 150 ps target is the clock pins' (registers, SRAMs, partition ports), which
       sign-off's ``clocks`` check reads, and the SDC sets no clock-path transition limit. Shorter stages
       would cost insertion that H2 cannot give. Listed as open.
     - sign-off ``clocks`` and ``electrical`` in the release run
   * - T2
     - The kept trunk's layout, with all of Metal4 given to signals at the top, fails the bus plan on the
       stream of ``u_part1`` and the scan chains of ``u_part3``. Two calibration inputs route 3.4 mm of wire
       against the plan's 1.2 mm segment, which the bus plan passes because it measures along cells.
     - Metal4 stays given to signals, since with 15% of it held back the calibration inputs detour. The
       bus plan's layers for the two buses are those routed, with this reason. The wire length of each
       bit against its planned segment is not checked (open).
     - ``make bus-plan`` in the release run
   * - T3
     - The H's centre falls on the eastern output SRAM, so both arm inverters sit in the gap west of it and
       the arms are 1,170 and 1,269 um, not equal as stated.
     - The specification gives the arms as placed and the ports' spread.
     - Power and clock structure; ``make clock-skew-core`` in the release run
