Sign-off of record with the reset-phase test: route_13
======================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``ed45db7``, from an empty build folder on a new machine.
The RTL, flow and views are those of route_10. The commit adds the bench's ``test=resetphase``, in the run
``test=corereset,resetphase,apbreset,apbcut`` at both levels, and the fault
``tests/cases/faults/capture_strobe_no_reset.patch`` at both levels. The make took 2 hours 11 minutes from
synthesis to the end and ended with ``signoff: failed: signoff-scripts-flat``, the bus plan alone.

Layout
------

The build reproduced route_10's layout: the hand-off manifest that ``make handoff`` wrote equals
``views/manifest.tsv`` (route_10's) in every file's size and SHA-256, GDS and SPEF included, and
``runs/signoff.csv`` was written again unchanged. ``make bus-plan`` wrote ``doc/bus_plan.rst`` again with
only its heading lines changed (run name and commit), which was not kept, so the file still names route_12.

Sign-off
--------

::

    SIGNOFF PASS zs_part: 31 passed; not applicable: frozen, levels, record
    SIGNOFF OPEN zs_core (not signed off): 31 passed; open: mutants; not applicable: frozen, record

=================================== ===================== =====================
figure                              route_12              route_13
=================================== ===================== =====================
faults, partition                   7 of 7                8 of 8
faults, top                         3 of 3                4 of 4
mutants, partition (control)        28 of 30 (19 of 20)   28 of 30 (19 of 20)
mutants, top (control)              25 of 30 (20 of 20)   25 of 30 (20 of 20)
coverage, lines and branches        100%, 100%            100%, 100%
gate-level runs                     24 of 24 each level   24 of 24 each level
bench runs, partition configuration 15.5 s                19.9 s
bench runs, top                     29.3 s                47.4 s
=================================== ===================== =====================

The new fault, the capture's strobe flop without its reset, fails the bench at both levels in the run
``test=corereset,resetphase,apbreset,apbcut``: "unexpected cluster ch 1 frame 0 index 0 length 3" in
``test=resetphase``. The gate-level runs of sign-off, on the synthesized and the final netlists from three
random starts and from all ones, pass with the new test. The top's five survivors are those of route_12,
in ``signoff/pending``; the mutants check of signoff 1.6d still leaves the proofs of all five with empty
logs at ``prlimit --cpu=20``.

The bench times of the table are sign-off's ``rtl_simulation_s``, the sum of the runs' wall times, and
depend on what else runs: in route_13 the top's runs shared the machine with the partition's sign-off and
the own scripts. The runs one after another on the otherwise idle machine, after the make, with the
sign-off builds of the bench:

=================================== =============================================
bench                               12 runs in sequence
=================================== =============================================
top, ``ed45db7`` (route_13)         36.8 s, of which 2.9 s the reset group
top, ``a37624d`` (before the test)  34.7 s, of which 2.5 s the reset group
partition, ``ed45db7`` (route_13)   22.0 s, of which 3.1 s the reset group
=================================== =============================================

Own scripts
-----------

Every own script gave route_12's figures.

=================================== =======================================================================
own script                          result
=================================== =======================================================================
check-own                           xprop, latency, utilization and TopMetal2 spacing pass; each damaged
                                    input fails
scan-flush                          6 chains of 5,289 flops and 28 chains of 22,758 flops flushed
scan-reset-gates                    20 seeds passed (four at a time); 61 output buffer writes in 19 seeds
                                    in the window, no pedestal or pool write
scan-reset-apb-bad, -stale          the cut request gets no ``pready``; a stale ``pready`` ends the first
                                    transfer with ``preset_n`` high; a stale wait ends at the core reset
clock-skew-core                     mean 2.517 ns at the slow corner (2.388 to 2.665 ns)
bus-plan                            4 differences, as route_12 (``signoff/pending``)
handoff                             30 files, manifest equal to ``views/manifest.tsv``; hand-off timing
                                    within 0.01 ns of sign-off (36 slacks)
check-abstract                      equal to 1.2's abstract at both levels (178 and 635 pins)
antenna-strict                      0 items on both GDS files
=================================== =======================================================================

Not run in route_13: ``make route-refusals-bad`` and ``make station-drive``, which are outside ``make
signoff`` (run checks_1).
