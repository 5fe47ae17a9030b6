Run of record of 1.2: route_8
=============================

Both levels run from a clean clone of commit ``8d106d6``, in a folder beside the checkout, with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--record``. The make built release 1.1 from its RTL to GDS
and signed it off, then built the channel-mask ECO of each level on 1.1's routed database and signed off
the ECO'd design, with every own script run on it. RESULT_LINE

Sign-off
--------

::

    SIGNOFF PASS zs_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS zs_core: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS zs_part_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS zs_core_eco: 32 passed; not applicable: faults, record

FIGURE_TABLE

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

============================================ ============================ ==================================
patch                                        partition setup (ECO stage)  cause, and fix
============================================ ============================ ==================================
cones back to any equal net                  -0.697 ns                    a net of the address decode took
                                                                         up to 8 new loads, and a
                                                                         ``nand3_1`` went from 40 to 85 fF.
                                                                         Each net of 1.1 now takes at most
                                                                         4 new loads within the fanout
                                                                         limit of 8, and a full register
                                                                         output gets a buffer
at most 4 new loads a net                    -0.191 ns                    the read-data cones were rebuilt
                                                                         gate by gate (113 gates), since
                                                                         synthesis had restructured the
                                                                         whole select. The RTL patch keeps
                                                                         1.1's select and threshold
                                                                         comparison as nets of their own
that patch, with the kept nets               +0.440 ns                    118 cells, 38 of them for the read
                                                                         data (this run)
============================================ ============================ ==================================

The top's first ECO stopped in ``repair_antennas`` (signal 11 in ``setDiodeLoc``), on two nets at 181.6
of 200 that the 20% margin of the 1.1 flow's repair flagged. Removing the dead gates before the global
router's session did not cure it. The ECO now checks antennas at the rule's limits and runs the margin
repair only on a violation: the top had none, and the partition had one, which the repair mended. The
stricter antenna deck then judges both GDS files. Dead gates are listed by the patch and removed before
the router's session, since nets made before that session get no guides from it.

What was not run
----------------

NOT_RUN
