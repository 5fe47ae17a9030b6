Integration notes
=================

The zero-suppression core is delivered as one hard block, ``zs_core``, with four copies of the hard
partition ``zs_part`` inside it. This note gives what the chip's integration needs beyond the ports and
registers of "Interface of the zero-suppression core" and the plan of "Specification of the
zero-suppression core".

Views
-----

``make handoff`` collects the views from the routed levels and their sign-off runs under
``build/handoff``.

============== ======================================= =============================================
view           ``zs_core``                             ``zs_part``
============== ======================================= =============================================
GDS            ``final.gds``, partitions and SRAMs in  ``final.gds``, SRAMs in
LEF            ``zs_core.lef`` (abstract)              ``zs_part.lef`` (abstract)
Liberty        ``zs_core_{slow,typ,fast}.lib``         ``zs_part_{slow,typ,fast}.lib``
netlist        ``final.v``                             ``final.v``
SPEF           one per corner, from sign-off           one per corner
SDC            ``zs_core_func.sdc``, ``zs_core_shift.sdc`` ``zs_part_func.sdc``, ``zs_part_shift.sdc``
============== ======================================= =============================================

Each Liberty view is a timing model of the routed level at one corner, written by OpenROAD's
``write_timing_model`` in a session that loads only that corner, from the level's flow constraints less
their driving cells, with the extracted parasitics of that corner; the top's view reads the partition's
view of the same corner. The flow constraints leave ``scan_en`` and ``test_mode`` free, so the views
hold the arcs of both modes. Flat timing, with both levels' netlists and the partition's SPEF read once
for each instance, as ``make flat-timing`` does, remains the reference for the top.

Placement and supply
--------------------

The block is 4889.36 x 1287.32 um and is placed R0 under the ADC row, with the ADC bus on its north
edge, the link stream and calibration outputs at the south centre, APB, resets and scan on the east edge
and the clocks on the west edge. Signals use Metal2 to TopMetal1. TopMetal2 carries only the supply
straps, which end on the east and west die edges, where the chip grid must join them. The block's
static drop share is 1.4% at the top and 1.5% in each partition.

Clocks and resets
-----------------

``clk`` runs at 120 MHz and ``pclk`` at 20 MHz, asynchronous to each other, and both at 25 MHz in shift.
The core clock's insertion delay from the ``clk`` pin to the registers is 3.83 to 4.35 ns at the slow
corner and 1.56 to 1.84 ns at the fast corner, and ``pclk``'s is 3.98 to 3.99 ns and 1.64 to 1.65 ns
(``make clock-skew-core``, run route_1). Port delays in the SDC count from the mean arrival at the
registers, so the chip's clock tree must give the core the clock at its pins with that allowance.

Both resets are asserted asynchronously and released through synchronizers inside the block. Their
minimum lengths are in the interface document. ``test_mode`` and ``scan_en`` must be 0 in functional
operation, and ``rst_n`` must be low while ``test_mode`` falls.

Scan
----

The block has 28 chains, each with its own ``scan_in`` and ``scan_out`` pin: chains 0 to 23 in the
partitions (six each, at most 585 flops), 24 to 26 on ``clk`` and 27 on ``pclk``. They shift at 25 MHz
with ``test_mode`` and ``scan_en`` high. SRAM enables are held off in test mode.
