Run of record of 1.2: route_8
=============================

Both levels run from a clean clone of commit ``8d106d6``, in a folder beside the checkout, with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--record``. The make built release 1.1 from its RTL to GDS
and signed it off, then built the channel-mask ECO of each level on 1.1's routed database and signed off
the ECO'd design, with every own script run on it. It ended with ``signoff: all steps passed`` after 1 h 54 min.

Sign-off
--------

::

    SIGNOFF PASS zs_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS zs_core: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS zs_part_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS zs_core_eco: 32 passed; not applicable: faults, record

The clone stood in a folder whose parent held no copy of the locked limits when 1.1's two runs started,
so ``lock`` was not applicable to them. A link to the locked folder was made beside the clone before the
ECO's runs, which passed ``lock``. ``frozen``, ``rebuilt``, ``goals`` and, at the top, ``levels`` passed at
both ECO configurations. 1.1's layout was built again exactly: both GDS files and the LEF and Liberty views
of the partition equal those of route_7, and the figures of 1.1's runs equal its record.

======================================== ================ ================ ================ ================
figure                                   ``zs_part``      ``zs_core``      ``zs_part_eco``  ``zs_core_eco``
======================================== ================ ================ ================ ================
setup slack, func, slow                  +0.412 ns        +0.467 ns        +0.411 ns        +0.466 ns
hold slack, func, fast                   +0.038 ns        +0.036 ns        +0.035 ns        +0.036 ns
static drop                              0.078%           0.445%           0.078%           0.446%
power at the sign-off workload           18.6 mW          92.1 mW          18.7 mW          92.6 mW
placed cells, utilization                18,927, 56.74%   10,390, 78.23%   19,047, 56.91%   10,389, 78.23%
cells added, removed, moved              --               --               118, 6, 0        20, 17, 0
nets rerouted                            --               --               386              85
======================================== ================ ================ ================ ================

The ECO
-------

The patch of each level comes from the patched RTL, synthesized with 1.1's settings. ``scripts/eco_patch.py``
simulates the netlist of 1.1's routed database and the new netlist on 262,144 random patterns, registers,
macro outputs and ports shared by name, and finds 16 new and 9 changed registers in the partition and 6
changed registers at the top. Each changed register's fan-in cone is copied from the new netlist, back to
the first nets whose values equal those of a net of the database. Sign-off's equivalence check against the
new netlist proves the result at both levels.

::

    zs_part: 16 new registers, 9 changed registers, 0 registers gone
    zs_part: chain lengths 0 585, 1 585, 2 601, 3 585, 4 585, 5 581
    zs_part: 6 gates of the database left without load, removed with 0 antenna diodes
    zs_part: 102 gates, 16 flops and 0 tie cells to add
    zs_part: routed: slow setup WNS 0.440 ns, hold WNS 0.176 ns; fast hold WNS 0.035 ns
    zs_part: 1 antenna violation at the rule's limits, mended by the 1.1 flow's repair (8 diodes)
    zs_core: 0 new registers, 6 changed registers, 0 registers gone
    zs_core: 17 gates of the database left without load, removed with 4 antenna diodes
    zs_core: 20 gates, 0 flops and 0 tie cells to add
    zs_core: routed: slow setup WNS 0.480 ns, hold WNS 0.100 ns; fast hold WNS 0.036 ns

The first patches, tried on route_7's databases before this run, broke timing of 1.1 that they did not
touch, and each cause was fixed at its source:

- Cones copied back to any equal net: partition setup -0.697 ns at the ECO stage's extraction. A net of
  the address decode took up to 8 new loads, and a ``nand3_1`` went from 40 to 85 fF. Each net of 1.1 now
  takes at most 4 new loads within the fanout limit of 8, and a full register output gets a buffer.
- At most 4 new loads a net: -0.191 ns. The read-data cones were rebuilt gate by gate (113 gates), since
  synthesis had restructured the whole select. The RTL patch now keeps 1.1's read-data select and
  threshold comparison as nets of their own.
- That patch with the kept nets: +0.440 ns at the ECO stage, 118 cells, 38 of them for the read data
  (this run).

The top's first ECO stopped in ``repair_antennas`` (signal 11 in ``setDiodeLoc``), on two nets at 181.6
of 200 that the 20% margin of the 1.1 flow's repair flagged. Removing the dead gates before the global
router's session did not cure it. The ECO now checks antennas at the rule's limits and runs the margin
repair only on a violation: the top had none, and the partition had one, which the repair mended. The
stricter antenna deck then judges both GDS files. Dead gates are listed by the patch and removed before
the router's session, since nets made before that session get no guides from it.

What was not run
----------------

- ``make route-refusals-bad`` and ``make station-drive`` are not part of ``make signoff`` and were not run.
- The routing of the ECO was not checked against its own antenna margin: the partition's one violation at
  the rule's limit was repaired with the 1.1 flow's 20% margin, and the top's nets at up to 181.6 of 200
  were left as they are. ``make antenna-strict`` passed on both GDS files.
