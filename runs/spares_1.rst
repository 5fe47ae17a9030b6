Spare cells: spares_1
=====================

The spare cell groups of "Specification of the zero-suppression core" (Spare cells) were placed at both
levels and the partition was taken on to its final database. The stage scripts ran directly at commit
``b287516`` with ``-threads 3``, on the synthesized netlists and power grids of release 1.1, since the
2.0 RTL (one more 8-bit register in the partition) was not synthesized for this run. The partition's
clock tree, routing and finish ran in a scratch copy of the project. The placement without spares was
run again at commit ``aa0c6d3`` at the same thread count for the comparison.

Two faults were found on the way. The top's placement crashed in ``repair_design`` (signal 11, in
``dbNetwork::findFlatDbNet``) once the groups were in place. The stitching destroyed the tie cells of the
scan outputs after the timing-driven global placement, whose resizer still held them. The crash came and
went with the number of groups, and it stopped when the tie cells were left in place, so the stitching now
removes them before global placement. The first routing trial of the partition stopped at
``check_placement``::

    [WARNING DPL-0004] Placed in rows check failed (4).
     spare_0_4_mux
    [ERROR DPL-0033] detailed placement checks failed.

Group 0_4 had moved off the cluster SRAM to the west edge of its halo, and the routing stage widens the
keep-out beside every SRAM by one site, which a fixed cell cannot leave. Spares now keep that site clear
from the start.

Results
-------

================================== ================ ================ ================ ================
figure                             ``zs_part`` before ``zs_part`` after ``zs_core`` before ``zs_core`` after
================================== ================ ================ ================ ================
function cells placed              17,295           17,308           7,925            7,918
spare cells (groups)               --               264 (24)         --               165 (15)
share of placed cells              --               1.50%            --               2.04%
setup WNS after legalization       +0.450 ns        +0.372 ns        +0.505 ns        +0.516 ns
register to register setup WNS     +0.593 ns        +1.014 ns        +0.548 ns        +0.509 ns
global route overflow              0                0                0                0
utilization after repair           53.27%           53.61%           77.71%           77.74%
farthest cell from a spare         --               218.2 um         --               333.2 um
================================== ================ ================ ================ ================

The function cells fill 51.93% of the partition's core at the floorplan, and the spares add 0.32%
(3,483.6 um2). ``check_utilization.tcl`` gives 53.28% of function cells and macros after placement and
56.68% on the final database, within 51.00% to 58.14%.

The partition with spares passed every stage gate::

    cts: slow setup WNS 0.224 ns, TNS 0.000 ns, hold WNS 0.216 ns, TNS 0.000 ns
    cts: slow clock arrival at 3510 pins, min 1.763 mean 1.900 max 1.988 ns, skew 0.226 ns
    route: 0 DRC markers, 0 antenna violations
    finish: final extraction setup WNS 0.117 ns (slow), hold WNS 0.049 ns (fast), 0 slew, 0 capacitance and 0 fanout misses

The tree reaches 3,510 clock pins, the 3,506 function flip-flops and four SRAM clocks, so no spare
flip-flop joined it. All 264 spares are on the final database, none resized or moved.
``make check-spares`` on the final partition and the placed top::

    check_spares zs_part: PASS   (worst distance 218.4 um, a21oi, on final.odb)
    check_spares zs_core: PASS   (worst distance 333.2 um, a21oi, 11 cells in the north margin not measured)
    unit: APB bridge centroid at 4701.1 141.3 um, group east_4 40.0 um away

It failed on the damaged copies, as it must::

    mutate: removed spare_0_0_flop
    FAIL: group 0_0: flop missing
    mutate: disconnected spare_east_0_mux/S
    FAIL: group east_0: mux/S floating

The tables are ``spares_1_zs_part.rst`` and ``spares_1_zs_core.rst`` and the maps
``spares_1_zs_part.png`` and ``spares_1_zs_core.png``, all written by ``scripts/check_spares.tcl`` and
``scripts/layout_png.py --spares``.

Sign-off
--------

``signoff run --early`` on both placed databases::

    SIGNOFF PARTIAL zs_part (not signed off): 4 passed; not applicable: placement
    SIGNOFF PARTIAL zs_core (not signed off): 4 passed; not applicable: placement

The final partition, with a configuration outside ``signoff/`` that includes the locked limits and reads
this run's database and GDS, ``--only structure,equiv,rtl,crossings,placement,electrical``::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  placement    3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 9 of 3562 registers' next states differ from the RTL: u_baseline.b_above, u_regs.rdata_q[0], ...
            note: 16 registers of the RTL have no partner: channel_mask[7], u_baseline.active_mask[7], ...

``rtl`` compares the layout with the 2.0 RTL, whose channel mask the 1.1 netlist lacks, and every
difference it lists is a register of the mask. The spares needed no ``[[allow]]`` entry. ``equiv`` passed
against 1.1's synthesized netlist.

``make scan-flush-part`` on the final partition shifted its chains without the spares::

    scan: zs_part has 3506 flops at this level, 3506 on chains, 0 latches
    scan flush: PASS, 6 chains, 3506 flops, 1270 cycles

Not run: the top's clock tree, routing and finish with spares, so ``check-spares`` saw only the top's
placed database; the whole sign-off of either level; the top's scan flush and the scan reset runs;
``make`` itself at its own thread counts of 4 and 6, whose placements can differ from these.
