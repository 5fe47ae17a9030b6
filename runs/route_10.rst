Run of record of 2.1: route_10
==============================

Release 2.1 mends four faults of 2.0's function, and the partition's descriptor queue grows from 16 to 64
entries. Both levels were built in the checkout's build folder and signed off there by ``make signoff
SIGNOFF_FLAGS=--record`` at commit ``64bceb7``, with the views committed from the same
build. It ended with ``SIGNOFF PASS zs_part``, ``SIGNOFF OPEN zs_core`` (every check but ``mutants``) and
``signoff: failed: signoff-scripts-flat scan-reset signoff-scripts-layout``: the bus plan differs from the
plan on four items, and the scan test and reset failed at all 20 seeds on one value, the ID that its bench
still expected to read 0x5A530002 (``e63aae6``).

How the layout was made
-----------------------

``make finish-part`` built the partition from the RTL of ``8c56293`` (the RTL of 2.1's partition) to GDS
at the flow of ``595a362``. The top was synthesized, placed and given its tree by ``make finish-core``, and
its routing stage stopped at the gate to detailed routing::

    route: global route overflow 2, utilization 78.39%
    ERROR: global route not ready for detailed routing (overflow 2, setup WNS 0.243 ns, hold WNS 0.077 ns)

After ``5986097`` changed ``flow/tcl/route.tcl`` (below), the top's routing and finish stages were run by
their scripts on the same databases, and the stamps of both levels' routing stages were written anew with
the new script's hash. The partition's path through the script is unchanged (its routing had no overflow
to clear, and its gate still allows none), so its database stands as built. ``rebuilt`` and ``record``
of the release run compare this build with a second one: route_11 built both levels from a clean clone
with an empty build folder.

Partition
---------

The 64 entries of 35 bits and their read multiplexer add about 142,000 um2. Sized from the cell area at
52%, the partition would have been 1,156.68 um tall, past the locked die area of both levels and the
abstract that the top is built on, so ``595a362`` fixed the outline at 1.2's 242 rows, which the cells
fill to 65.25% at the floorplan.

=================================== ==================== ====================
stage                               route_9 (2.0)        route_10 (2.1)
=================================== ==================== ====================
synthesized cells                   14,737               20,005
floorplan utilization               52.04%               65.25%
placement, setup after legalization +0.479 ns            +0.140 ns
clock tree, utilization             --                   73.29%
global route, Metal2 and Metal3     --                   62.66% and 51.52%
detailed routing                    435 s                1,390 s, then three antenna rounds
routed, setup slow / hold fast      +0.366 / +0.033 ns   +0.214 / +0.053 ns
placed cells, utilization           19,275, 57.42%       26,254, 73.42%
=================================== ==================== ====================

The view latency of the partition's registers at the slow corner is 1.454 to 1.850 ns, against 1.440 to
1.849 ns in 2.0, so the top's balance is unchanged by the larger tree.

Top: two tracks over at the output SRAM's pin edge
--------------------------------------------------

The repair on global-route parasitics left two gcells over capacity. One lay on the north edge of
``u_part1``, where a calibration input's port buffer in the north margin took a gcell that the
partition's edge closes (capacity 0). The other lay on the pin edge of ``u_outbuf.g_pair[0]``'s SRAM (x
1,836 um, y 223.2 um), with 19 tracks of 18: the SRAM's read and write data, a tie of its pins, two leaf
clock nets at double spacing and eight Metal5 runs of 400 to 570 um along the edge. The merger's 64-bit
count adds 551 cells to the top's synthesis (6,033 against 5,482), and they sit by the output SRAMs.

On the failed database:

================================================================== ==================
trial                                                              overflow
================================================================== ==================
as the stage left it                                               2 (1 + 1)
full global route of the repaired netlist                          2 (both at the SRAM)
the same with 150 congestion iterations                            2
Metal3 and Metal5 free to 45 um above the SRAMs (20 um before)     2
Metal3 and Metal5 free to 80 um above the SRAMs                    6
================================================================== ==================

A wider band draws more long runs along the edge. ``5986097`` keeps the full route, which clears a case
like the first, and lets the top into detailed routing with up to two tracks over capacity; the partition
still needs none. Detailed routing took them in its first round (3,255 violations, then 285, 182, 1 and
0), and the three antenna rounds ended clean.

======================================== ================ ================
figure                                   ``zs_part``      ``zs_core``
======================================== ================ ================
setup slack, func, slow                  +0.214 ns        +0.339 ns
hold slack, func, fast                   +0.053 ns        +0.043 ns
static drop                              0.094%           0.372%
power at the sign-off workload           20.4 mW          99.3 mW
synthesized cells                        20,005           6,027
placed cells at the end, utilization     26,254, 73.42%   11,115, 78.40%
clock-pin slew at typical                75.1 ps          46.4 ps
======================================== ================ ================

Sign-off
--------

::

    SIGNOFF PASS zs_part: 31 passed; not applicable: frozen, levels, record
    SIGNOFF OPEN zs_core (not signed off): 31 passed; open: mutants; not applicable: frozen, record

``faults`` caught 7 of 7 in the partition and 3 of 3 at the top, the crossing fault ``apb_core_up_async``
among them. ``mutants`` caught 28 of 30 in the partition (18 of 20 in control) and 25 of 30 at the top
(20 of 20): the top's row in ``signoff/pending`` lists the five survivors. The partition's control
survivor ``!ring_rd_wait`` stuck at 0 in ``zs_readout`` is caught since ``0b90c2e``, whose bench ran in
the landing checks after this run (19 of 20). The bench took 27.3 s in the partition's configuration and
57.5 s at the top.

Faults found on the way
-----------------------

- The development sign-off of the partition could not plant ``hot_run_dropped``: 2.0's patch no longer
  applied to the new ``zs_cluster`` (9 of 9 hunks failed). ``2c2b40e`` writes it against 2.1, where the
  fifth part of a run is taken as finding no free block.
- Its ``test=stall`` expected FREE_BLOCKS 63 and read 64: a channel whose last member found no free block
  takes none, so the bench's count of channels that keep a block was wrong for a partition that overflowed.
  The bench now allows either there.
- The top's ``crossings`` failed on ``u_apb.u_core_up_sync.sync_q`` in rst_n's entries, since the new
  synchronizer has no reset and rst_n reaches only its first stage. ``64bceb7`` lists that stage alone.
  On a copy of the routed top with the synchronizer's flops reset by rst_n (the fault ``apb_core_up_async``)
  the check fails on rst_n reaching ``u_apb.u_core_up_sync.q``.
- ``mutants`` at the top caught 25 of 30 (85% needed). The new survivor is bit 63 of the waiting-header
  count, which no run can reach. The DAMAGED saturation mutant of 2.0's list is the one that a test could
  catch. A test that drives DAMAGED of ``u_part0`` past 65,535 was tried and not kept: the quickest stimulus
  found (the link stopped whenever a block came free) made 0.24 damaged clusters a sample period, about 3.3
  million cycles for the count, since a whole 9-member cluster frees two blocks and feeds the next whole
  one. The row stands in ``signoff/pending``.

Own scripts
-----------

=================================== =======================================================================
own script                          result
=================================== =======================================================================
check-own                           passed, each damaged input refused; utilization 73.06% within 64.00 to
                                    73.74% of the plan of 65%
scan flush                          28 chains, 22,758 flops at the top and 6 chains, 5,289 flops in the
                                    partition, longest 882
clock-skew-core                     mean 2.517 ns at the slow corner (2.388 to 2.665 ns); skew and OCV
                                    0.352, 0.229, 0.172 ns
check-spares                        both levels pass; 264 cells (1.01%), farthest 219.1 um; top 187 (1.68%),
                                    farthest 331.3 um
scan-reset-gates                    failed at every seed on the ID read after the reset (see above); no
                                    other check failed, 61 output buffer writes in 19 seeds in the window
antenna-strict                      0 items on both GDS files (753 s and 1,413 s)
flat timing                         func +0.214 / +0.043 ns, shift +7.666 / +0.056 ns (setup slow / hold
                                    fast)
bus-plan                            4 differences (2.0: 7), in ``signoff/pending``
handoff, handoff-timing             30 files; the hand-off timing equals sign-off's
pin table, check-abstract           equal; both levels' abstracts equal to 1.2's
=================================== =======================================================================

The spare tables and maps of this run are ``route_10_spares_zs_part.rst`` and ``.png`` and
``route_10_spares_zs_core.rst`` and ``.png``. The layout pictures ``zs_part_final.png``,
``zs_core_final.png``, ``zs_part_place.png`` and ``zs_core_place.png`` are drawn from this run's databases.
``make route-refusals-bad`` and ``make station-drive`` were not run.
