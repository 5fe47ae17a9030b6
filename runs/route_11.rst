Rebuild of 2.1 from an empty build folder: route_11
====================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``24dfac6``, in a folder beside the
checkout, with an empty build folder. The commit holds the RTL and flow of route_10 (``5986097``'s routing
stage included), and not yet the bench's tests of 2.1, the fault patch written against 2.1's
``zs_cluster``, the views of 2.1 or the crossing entries of ``64bceb7``. The run was started to show that
``make`` rebuilds route_10's layout from committed files, and was stopped in the top's sign-off, once
that was shown.

Both levels were built from synthesis to GDS in 1 h 48 min beside the other runs of the day. The top's
routing stage met the same two tracks over capacity as route_10 and routed them clean. The files of the two
builds compare as follows.

============================================= ========================
file                                          route_11 against route_10
============================================= ========================
``zs_part``: final GDS, DEF and netlist       equal (SHA-256)
``zs_part``: LEF and Liberty views            equal
``zs_core``: final GDS, DEF and netlist       equal
build SPEF of both levels                     equal but for the date line
============================================= ========================

::

    finish: final extraction setup WNS 0.214 ns (slow), hold WNS 0.053 ns (fast), 0 slew, 0 capacitance and 0 fanout misses
    finish: final extraction setup WNS 0.339 ns (slow), hold WNS 0.043 ns (fast), 0 slew, 0 capacitance and 0 fanout misses

The partition's sign-off ended ``SIGNOFF FAIL zs_part: 25 passed; failed: bench, coverage, mutants,
gatesim, rebuilt, faults``, every failure one that the commit's age explains: ``test=stall`` still
expected 63 free blocks (``bench``, and through it ``coverage``, ``mutants`` and ``gatesim``), the views
were still 2.0's (``rebuilt``), and the fault ``hot_run_dropped`` was still 2.0's patch (``faults``).
Every check of the layout passed. The top's sign-off and the own scripts were not run to their end.
