Post-route ECO and the sign-off of record
=========================================

The layouts of the frozen RTL (``9cfe990``) with a post-route ECO in the finish stage, built from a clean
clone with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record``. The clone was of commit
``e160021``. The partition is the same in the working build, whose stages ran one at a time, and in the
clean build: the finish stage printed the same slack, cell count and utilization, and sign-off the same
figures. The top of the working build was laid out again after the fixes below, and its tree and finish stages
then printed the same slack as the clean build's.

What route_2 left
-----------------

Route_2, as its record gives, failed three items. The partition::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 1 of 19057 loaded nets have no or partial parasitics (unrouted or open?): scan_en
    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 6 pins over; worst u_pedestal.u_low_memory.u_macro/A_DIN[31]
          0.7781 ns (at most 0.5952)

and the top::

    FAIL  electrical   15 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_outbuf.g_pair[0].u_sram.u_macro/B_DOUT[11]
          73.68 fF (at most 64)

Causes, read in the routed databases and the extracted SPEF:

- ``scan_en``: the port drove a net that reaches 470 um into the partition straight into three buffers. Timing repair had taken out the
  buffer that the tree stage puts beside every input pin. Antenna repair then put 12 diodes on the
  net. One of them (``ANTENNA_13``) is reached by a via at the end of a Metal2 segment, and in the flow's
  own extraction and in sign-off's its resistor ends on a node that joins nothing else.
- Pedestal SRAM data inputs: a register output drives the same data into both pedestal SRAMs (one
  net reaches ``A_DIN[34]`` and ``A_DIN[46]`` of both), and bits 31, 34 and 46 missed only once
  routed; the global-route repair, with its 20% slew margin, had passed them.
- ``B_DOUT[11]``: the output SRAM pin drives its read register directly, and the routed wire came out
  above the 25% capacitance margin of the global-route repair.

The ECO
-------

The finish stage (``flow/tcl/finish.tcl``, ``a7de36e``) already repaired setup and hold on the extracted
routed database in up to two rounds. Each round now also:

1. puts a buffer (``sg13g2_buf_4``) beside the pin of every input port that drives more than one cell,
   not counting antenna diodes or clock ports, and holds it from timing repair;
2. runs ``repair_design`` with 10% slew and capacitance margins wherever the extraction shows a slew or
   capacitance limit missed;
3. repairs setup to 50 ps and hold to 30 ps, then legalizes, strips the wires of every net whose pins
   changed or moved, and routes them again. Antennas are checked and repaired, and the database is
   extracted again.

A round runs while setup is under 50 ps, hold under 0, a limit is missed or a port is unbuffered.

The first round in the partition put ``scan_en`` behind a port buffer and buffered the six slew misses.
The buffers that ``repair_design`` adds there have no wire in its view (the session reads SPEF, and new
nets have none until they are extracted), so two of them came out too weak: four SRAM pins were at
0.97 ns after the first round. The second round saw their extracted wire and cleared them. At the top,
the first round buffered ``adc_heartbeat``, ``adc_strobe`` and ``scan_en``. In route_2's top it also
cleared the SRAM pin, but left setup at +0.038 ns, which the second round brought back to +0.167 ns.

Two more faults, found by the clean build
-----------------------------------------

A clean build of ``0a686c1`` was started while the working build went on. It gave the partition
``SIGNOFF PASS zs_part``. Its top differed from the working build's, and failed the clock check::

    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 151.09 ps (at most 150), u_outbuf.g_pair[1].u_sram.rd_data[14]$_DFF_P_/CLK;
          4 of 1553 pins over

- The top's floorplan, grid, placement and routing stages read the partition's views, but their stamps did
  not hash them. The working build had kept a top placement made against route_2's views. Fixed in
  ``8d42de8``. The top's finish rule also named a file that the stage never writes, so the stage ran
  again in every make that needed it. Fixed in ``d6defeb``.
- The leaf trim of the top's clock stage put a ``sg13g2_buf_2`` at the head of a leaf that reaches an SRAM
  350 um away and four registers. The buffer that takes the leaf's loads is now ``sg13g2_buf_8``
  (``e160021``). The worst clock-pin slew at typical went from 151.09 ps to 64.46 ps.

The clean build of ``0a686c1`` was stopped, and the clean build of ``e160021`` is the run of record.

Figures
-------

Sign-off figures of the run of record. The partition's figures are also those of the full sign-off run
of the working build. The top's are those of the working build's full run of ``e160021``.

========================================= ====================== ======================
figure                                    zs_part                zs_core
========================================= ====================== ======================
die                                       1190 x 922.32 um       4889.36 x 1287.32 um
placed cells (without macros and fill)    18,871                 10,153
utilization                               56.71%                 78.19%
setup slack, func, slow corner            +0.545 ns              +0.428 ns
hold slack, func, fast corner             +0.042 ns              +0.054 ns
setup slack, shift, slow corner           +18.10 ns              +6.19 ns
hold slack, shift, fast corner            +0.042 ns              +0.071 ns
router violations, DRC deck               0, 0                   0, 0
static drop                               0.078%                 0.355%
power (workload)                          18.60 mW               91.58 mW
wire length                               901,470 um             1,163,903 um
clock-pin slew, typical, worst            51.9 ps                64.5 ps
========================================= ====================== ======================

Before the ECO, in route_2: partition setup +0.561 ns and hold +0.040 ns; top setup +0.169 ns and hold
+0.070 ns (flow extraction), with the misses above.

The clean build of ``e160021`` took 62 minutes from the empty folder to both sign-off runs and the
hand-off views, with six threads for the partition's tree, routing and finish, four for the other stages and
eight for each sign-off run::

    SIGNOFF PASS zs_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS zs_core: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in a clone that has no copy of the locked limits beside it; in the working
build it passed. ``record`` is not applicable in a run that writes the record.

That make printed ``signoff: all steps passed`` without running the project's own scripts: ``c3ae0f3``,
which made each step a make of its own, had dropped the recipe of ``signoff-scripts``, and make took the
empty target as done. ``e490bc9`` restores the recipe, and ``make signoff-scripts`` then ran on the same
clean build (its stages were not redone, since no stage input changed) and passed:

- own checks (``check-own``), each also failing on its damaged input;
- scan flush: 6 chains and 3,506 flops in the partition, 28 chains and 15,577 flops at the top, all
  flushed (the damaged chains of ``make scan-flush-bad`` run in CI on the placed partition, not here);
- ``make clock-skew-core``: 463 register pairs across the boundary, worst 0.144 ns skew plus 0.185 ns OCV
  = 0.329 ns at the slow corner against 0.4 ns (route_1: 0.390 ns); 0.232 ns typical, 0.171 ns fast. The
  damaged tree fails at 1.108 ns;
- flat timing of both routed netlists with sign-off's parasitics: func setup +0.428 ns at the slow corner,
  hold +0.024 ns at the fast corner; shift setup +6.187 ns, hold +0.047 ns. Every loaded driver has
  parasitics (route_2 had 7 without); 150 unannotated drivers reach no load. Both damaged inputs fail;
- the bus plan from the routed top: 18 buses over 500 um, 5 differences from the plan, written to
  ``doc/bus_plan.rst``.

The stricter antenna deck of the kit's notes (a diode that only a higher metal joins is not counted) ran on
the working build's top GDS of ``0a686c1`` in 451 s with 0 violations, and on the top GDS of ``e160021`` in
409 s with 20 items on two nets, each item a gate and a metal level:

- a scan flop of ``u_calpipe.cal_out_data[61]`` at (3202.3, 24.4) um: Metal1 and Metal2 ratio 200.5, no
  diode;
- a gate inside ``u_outbuf.g_pair[0].u_sram.u_macro`` at (2171.4, 208.3) um: Metal1 to Metal4 ratio 201.9,
  no diode.

The limit is 200. Neither is repaired, and they are listed in the README's open items. The sign-off
antenna check passes at both levels.
