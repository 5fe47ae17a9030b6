Integration notes
=================

The zero-suppression core is delivered as one hard block, ``zs_core``, with four copies of the hard
partition ``zs_part`` inside it. This note gives what the chip's integration needs beyond the ports and
registers of "Interface of the zero-suppression core" and the plan of "Specification of the
zero-suppression core".

.. begin generated source

The figures and tables below come from run route_12 and are written by ``make integration-notes`` from that run's hand-off files, sign-off runs and scan chain reports.

.. end generated source

Views
-----

``make handoff`` writes the views of both levels under ``build/handoff/zs_core`` and
``build/handoff/zs_part`` from the routed databases and the sign-off runs, and lists every file with its
size and SHA-256 in ``build/handoff/manifest.tsv``. The LEF and Liberty views and the manifest are also
committed under ``views/``, and the sign-off run of each level compares the committed LEF and Liberty views
with the ones just built.

=========== =============================================== ================================================
view        ``zs_core``                                     ``zs_part``
=========== =============================================== ================================================
GDS         ``zs_core.gds``, partitions and SRAMs included  ``zs_part.gds``, SRAMs included
LEF         ``zs_core.lef``, abstract                       ``zs_part.lef``, abstract
Liberty     ``zs_core_{slow,typ,fast}.lib``                 ``zs_part_{slow,typ,fast}.lib``
netlist     ``zs_core.v``                                   ``zs_part.v``
SPEF        ``zs_core_{slow,typ,fast}.spef``                ``zs_part_{slow,typ,fast}.spef``
SDC         ``zs_core_{func,shift}_{slow,typ,fast}.sdc``    ``zs_part_{func,shift}_{slow,typ,fast}.sdc``
=========== =============================================== ================================================

The corners are those of the kit's Liberty views.

======== ================================== ===================================================
corner   standard cells                     SRAMs
======== ================================== ===================================================
slow     ``slow_1p08V_125C``                ``slow_1p08V_125C``
typ      ``typ_1p20V_25C``                  ``typ_1p20V_25C``
fast     ``fast_1p32V_m40C``                ``fast_1p32V_m55C``, the kit's nearest fast view
======== ================================== ===================================================

The SPEF of each corner is the extraction of the level's sign-off run, with maximum RC at the slow corner
and minimum RC at the fast corner. The netlist of the top instantiates ``zs_part`` four times, and the
partition's SPEF is read once for each instance (``read_spef -path u_part0`` and so on).

Antenna data at the pins
------------------------

The LEF views of both levels carry the antenna areas of every signal pin, in the form of the kit's cell
LEF. An input gives the gate area of the cells that its net reaches inside the block (ANTENNAGATEAREA
under ANTENNAMODEL OXIDE1), and an output the diffusion area of its driver (ANTENNADIFFAREA). An input
with an antenna diode gives the diode's diffusion area as well. Gate and diffusion areas are given on the
layer of the pin. Every pin also gives the metal and cut area of its net inside the block on each layer
(ANTENNAPARTIALMETALAREA, ANTENNAPARTIALCUTAREA). The areas are taken from the routed databases by
``scripts/lef_antenna.tcl`` and written into the abstracts by ``scripts/lef_antenna.py``. A partition pin
on a port's net would be counted with the areas of the partition's view, but no port of the top reaches a
partition pin without a buffer between them.

.. begin generated antenna

Run route_12, from the LEF views of both levels, which carry the antenna areas of every signal pin.

============= =========== ====== ================= ====================== =============================
level         direction   pins   gate area (um2)   diffusion area (um2)   largest partial metal (um2)
============= =========== ====== ================= ====================== =============================
``zs_core``   input       232    0.3146            none                   9.77
``zs_core``   input       196    0.1092            none                   7.83
``zs_core``   input       22     none              none                   0.14
``zs_core``   input       13     0.7254            none                   147.74
``zs_core``   input       7      0.7254            2.0154                 236.62
``zs_core``   input       1      3.8688            none                   2.72
``zs_core``   input       1      1.4508            none                   3.12
``zs_core``   input       1      0.2132            none                   8.14
``zs_core``   output      152    none              1.4136                 16.03
``zs_core``   output      8      none              0.2992                 5.35
``zs_part``   input       59     0.1807            none                   9.92
``zs_part``   input       59     0.1092            none                   7.36
``zs_part``   input       1      0.3146            none                   2.92
``zs_part``   input       1      2.9016            none                   138.89
``zs_part``   output      56     none              0.7086                 14.22
============= =========== ====== ================= ====================== =============================

.. end generated antenna

Every port that the block reads or drives has one buffer at its pin, and ``make port-cells`` lists the
cells on each port. The inputs that the block does not read (``paddr[1:0]`` and ``pwdata[31:12]``) reach
no cell and give only the metal area of their pin shape. The views give no ANTENNAMAXAREACAR, so the
chip's router judges a net to the block by its gate and diffusion areas. The stricter deck of ``make
antenna-strict`` covers the wiring inside the block only.

Constraints
-----------

The mode constraints under ``constraints/`` count port delays from the mean clock arrival at the
block's registers through procedures of the sign-off installation, so they cannot be read without it. The
hand-off SDC of each mode and corner is written from them by ``scripts/handoff_sdc.tcl`` and contains
only SDC commands with resolved numbers. Every port delay counts from the edge at the block's clock pin.
An input delay is the budget of the mode plus the clock arrival at the reference register of that corner,
and an output delay is the budget less it, with the late arrival for ``-max`` and the early arrival for
``-min``. The reference register is the one nearest the mean arrival, and its name and arrivals are given
at the head of each file. The derates of the mode (5% early and late) are part of the file, and the
clocks are propagated.

``make handoff-timing`` times both levels in a plain OpenSTA session that reads only the kit's Liberty
views and the hand-off files. With the partition read by its Liberty view, as its sign-off run reads it,
every worst setup and hold slack of the top must lie within 10 ps of the top's sign-off run, and those
of the partition within 10 ps of the partition's. Linked flat from both netlists, the top also times the
partition's own paths and its boundary wires, so there every slack must only be met.
``make handoff-timing-bad`` takes the clock arrival out of the top's ``clk`` hold delays and must fail.

.. begin generated hand-off timing

Run route_12, worst slack of the top.

======= ======== ====================== ================== ===================== =================
mode    corner   setup, sign-off (ns)   setup, flat (ns)   hold, sign-off (ns)   hold, flat (ns)
======= ======== ====================== ================== ===================== =================
func    slow     +0.339                 +0.214             +0.216                +0.216
func    typ      +2.292                 +2.295             +0.132                +0.126
func    fast     +3.229                 +3.231             +0.043                +0.043
shift   slow     +7.666                 +7.666             +0.290                +0.232
shift   typ      +7.938                 +7.938             +0.170                +0.126
shift   fast     +8.076                 +8.076             +0.085                +0.056
======= ======== ====================== ================== ===================== =================

.. end generated hand-off timing

Flat timing of both levels, as ``make flat-timing`` runs it, remains the reference for the top.

Pins
----

The block is placed R0 under the ADC row, and its size is given with the table. Positions are
measured along the edge from the block's lower-left corner, x on the north and south edges and y on the
east and west edges, and give the range of the pin centres of a bus. The position of each bit is in the
LEF.

.. begin generated pin table

Run route_12, from the top's LEF abstract, which gives the block as 4889.36 x 1287.32 um.

====================== ============= ========= ========== ======================
pins                   direction     edge      layer      position (um)
====================== ============= ========= ========== ======================
``adc_data[319:0]``    input         north     Metal2     83.52 to 4805.76
``cal_in_data[63:0]``  input         north     Metal2     2380.32 to 2440.80
``cal_in_valid``       input         north     Metal2     2441.76
``adc_strobe``         input         north     Metal2     2443.68
``adc_heartbeat``      input         north     Metal2     2445.60
``cal_out_data[63:0]`` output        south     Metal2     2397.60 to 2458.08
``cal_out_valid``      output        south     Metal2     2459.04
``link_ready``         input         south     Metal2     2460.00
``link_valid``         output        south     Metal2     2460.96
``link_data[31:0]``    output        south     Metal2     2461.92 to 2491.68
``scan_out[27:0]``     output        east      Metal3     23.94 to 46.62
``scan_in[27:0]``      input         east      Metal3     47.46 to 70.14
``scan_en``            input         east      Metal3     70.98
``test_mode``          input         east      Metal3     71.82
``rst_n``              input         east      Metal3     72.66
``preset_n``           input         east      Metal3     73.50
``pslverr``            output        east      Metal3     74.34
``pready``             output        east      Metal3     75.18
``prdata[31:0]``       output        east      Metal3     76.02 to 102.06
``pwdata[31:0]``       input         east      Metal3     102.90 to 128.94
``pwrite``             input         east      Metal3     129.78
``penable``            input         east      Metal3     130.62
``psel``               input         east      Metal3     131.46
``paddr[15:0]``        input         east      Metal3     132.30 to 144.90
``pclk``               input         west      Metal3     156.66
``clk``                input         west      Metal3     165.06
====================== ============= ========= ========== ======================

.. end generated pin table

``make pin-table`` compares this table with the top's LEF and fails on any difference, and
``make pin-table-bad`` moves one pin to another layer in a copy of the LEF, which must fail.

Supply
------

Signals use Metal2 to TopMetal1. TopMetal2 carries only the supply straps, which run across the whole die
and join the partitions' TopMetal1 supply pins. The supply enters at the strap ends on the east and west
edges. Each strap end is one pin shape of ``VDD`` or ``VSS`` in the top's LEF, as wide as its strap, and
the chip grid must join every strap end listed below on TopMetal2.

.. begin generated supply

Run route_12, from the top's LEF abstract.

===== =========== =============== ============ ============ ===================== ============ ==================
net   layer       edge            width (um)   depth (um)   strap ends per edge   pitch (um)   centres (um)
===== =========== =============== ============ ============ ===================== ============ ==================
VSS   TopMetal2   east and west   28.00        10.00        9                     140.00       43.28 to 1163.28
VSS   TopMetal2   east and west   4.00         10.00        1                     -            1261.87
VDD   TopMetal2   east and west   28.00        10.00        9                     140.00       76.28 to 1196.28
VDD   TopMetal2   east and west   4.00         10.00        1                     -            1267.87
===== =========== =============== ============ ============ ===================== ============ ==================

.. end generated supply

The static analysis of the top's sign-off run holds every strap end at the ideal supply and feeds the
grid there only, so the current through each strap end is the load that the chip's grid carries to it.
The chip's own grid analysis can take the block as these currents. Note that the analysis takes each
partition's power at a single node, given with the table, so the straps nearest that height carry more
than they would with the power spread over the partition's pins. The total of each net holds, but the
split between straps follows that model, and every strap-end connection must carry the largest current of
its net. The analysis draws the power of the typical corner at 1.2 V, so the same power at the slow
corner's 1.08 V takes 11% more current.

.. begin generated strap currents

Run route_12, static analysis of the top's sign-off run, 99.29 mW of the run ``test=workload`` in ``func`` at typ_1p20V_25C, drawn at 1.2 V, so 82.74 mA on VDD and 82.74 mA on VSS. The analysis takes each partition's power at one node, at y 791.16 um on VDD and 791.33 um on VSS.

===== =========== ============ ============= =============== ===============
net   layer       width (um)   centre (um)   west end (mA)   east end (mA)
===== =========== ============ ============= =============== ===============
VSS   TopMetal2   28.00        43.28         2.596           2.895
VDD   TopMetal2   28.00        76.28         2.992           3.449
VSS   TopMetal2   28.00        183.28        2.762           3.221
VDD   TopMetal2   28.00        216.28        3.043           3.541
VSS   TopMetal2   28.00        323.28        3.573           3.752
VDD   TopMetal2   28.00        356.28        3.042           2.968
VSS   TopMetal2   28.00        463.28        3.170           3.193
VDD   TopMetal2   28.00        496.28        3.538           3.460
VSS   TopMetal2   28.00        603.28        4.277           4.283
VDD   TopMetal2   28.00        636.28        5.406           5.287
VSS   TopMetal2   28.00        743.28        9.785           9.597
VDD   TopMetal2   28.00        776.28        13.860          13.290
VSS   TopMetal2   28.00        883.28        7.551           7.505
VDD   TopMetal2   28.00        916.28        2.528           2.456
VSS   TopMetal2   28.00        1023.28       2.923           2.907
VDD   TopMetal2   28.00        1056.28       2.810           2.734
VSS   TopMetal2   28.00        1163.28       3.965           3.956
VDD   TopMetal2   28.00        1196.28       3.863           3.752
VSS   TopMetal2   4.00         1261.87       0.417           0.416
VDD   TopMetal2   4.00         1267.87       0.363           0.354
===== =========== ============ ============= =============== ===============

.. end generated strap currents

The static drop limit of 3% in "Specification of the zero-suppression core" (Power and clock structure)
is the block's own drop below the strap ends. It is shared as 1.5% in the partition, counted from the
partition's TopMetal1 supply pins, and 1.4% at the top, counted from the strap ends to the top's cells and
the partitions' pins, and 0.1% is held in reserve. Each level's sign-off holds its supply pins at the
ideal supply and applies its limit to ``VDD`` and ``VSS`` separately, in percent of 1.2 V. A cell in a
partition sees at most the sum of both levels' drops.

.. begin generated static drop

Limits of the sign-off configurations, measured in run route_12 in percent of the 1.2 V of its static analysis.

=========================== ================= =================== ===================== =============== ============
level                       ideal supply at   static drop limit   measured, worse net   measured (mV)   power (mW)
=========================== ================= =================== ===================== =============== ============
``zs_part``                 TopMetal1 pins    1.5%                0.094%                1.13            20.36
``zs_core``                 TopMetal2 pins    1.4%                0.372%                4.46            99.29
both, to a partition cell   TopMetal2 pins    2.9%                0.467% or less        5.60 or less    -
=========================== ================= =================== ===================== =============== ============

.. end generated static drop

The chip's grid from its supply to the strap ends is not part of these limits. Its drop is the chip's own
budget, which the chip sets and signs off with its own grid analysis and the strap-end currents above.
The block is timed with its cells at 1.08 V to 1.32 V, the slow and fast corners of the kit, and its 3%
may lower ``VDD`` and raise ``VSS`` by 36 mV each. The chip must therefore hold the voltage between the
``VDD`` and ``VSS`` strap ends at 1.152 V or more at the slow corner and at 1.32 V or less at the fast
corner.

Clocks
------

``clk`` runs at 120 MHz and ``pclk`` at 20 MHz, asynchronous to each other, and both at 25 MHz in
``shift``. ``clk`` enters on the west edge and reaches the four partitions through an H tree with the
top's registers on the branch of the partition that they face. ``pclk`` runs along the strip to the APB
logic at the east end. The block's trees are built, so the chip's tree must end at the clock pins.

The insertion delay is taken from each clock pin to every register and SRAM clock pin of both levels,
without the derates of the constraints.

.. begin generated clock insertion

Run route_12, both levels linked flat from the hand-off netlists and SPEF, without derates.

========== ======== ============ ========== =========== ========== =============
clock      corner   clock pins   min (ns)   mean (ns)   max (ns)   spread (ns)
========== ======== ============ ========== =========== ========== =============
``clk``    slow     22722        2.333      2.553       2.752      0.419
``pclk``   slow     56           2.571      2.578       2.583      0.012
``clk``    typ      22722        1.571      1.704       1.833      0.262
``pclk``   typ      56           1.665      1.670       1.673      0.008
``clk``    fast     22722        1.120      1.220       1.330      0.210
``pclk``   fast     56           1.163      1.166       1.168      0.005
========== ======== ============ ========== =========== ========== =============

.. end generated clock insertion

Port timing
-----------

Each window gives the earliest and latest change of a port after the rising edge at its clock pin, in ns.
The chip must change an input only inside its window, and the block changes an output only inside its
own. The block's sign-off counts the clock uncertainty of the constraints (0.25 ns for setup and
0.05 ns for hold) on its side of every window. The windows move with the block's clock insertion delay, so
a chip or a tester that does not follow the corner uses the last column, which holds at every corner. For
an input it is the part of the window that every corner shares, and for an output the whole span in which
the output can change at one corner or another.

.. begin generated func windows

Run route_12, from the hand-off SDC of ``func``.

================================================================== =========== ========== =============== =============== =============== ===================
ports                                                              direction   clock      slow (ns)       typ (ns)        fast (ns)       every corner (ns)
================================================================== =========== ========== =============== =============== =============== ===================
``adc_data[319:0]`` ``adc_strobe`` ``adc_heartbeat``               input       ``clk``    2.39 to 5.64    1.57 to 4.74    1.12 to 4.24    2.39 to 4.24
``cal_in_data[63:0]`` ``cal_in_valid``                             input       ``clk``    2.39 to 6.34    1.57 to 5.44    1.12 to 4.94    2.39 to 4.94
``cal_out_data[63:0]`` ``cal_out_valid``                           output      ``clk``    2.39 to 7.27    1.57 to 6.37    1.12 to 5.87    1.12 to 7.27
``link_data[31:0]`` ``link_valid``                                 output      ``clk``    2.39 to 7.67    1.57 to 6.77    1.12 to 6.27    1.12 to 7.67
``link_ready``                                                     input       ``clk``    2.39 to 5.94    1.57 to 5.04    1.12 to 4.54    2.39 to 4.54
``scan_out[26:0]``                                                 output      ``clk``    2.39 to 7.67    1.57 to 6.77    1.12 to 6.27    1.12 to 7.67
``paddr[15:0]`` ``psel`` ``penable`` ``pwrite`` ``pwdata[31:0]``   input       ``pclk``   2.45 to 27.71   1.59 to 26.75   1.11 to 26.22   2.45 to 26.22
``prdata[31:0]`` ``pready`` ``pslverr``                            output      ``pclk``   2.45 to 27.71   1.59 to 26.75   1.11 to 26.22   1.11 to 27.71
``scan_out[27]``                                                   output      ``pclk``   2.45 to 27.71   1.59 to 26.75   1.11 to 26.22   1.11 to 27.71
================================================================== =========== ========== =============== =============== =============== ===================

.. end generated func windows

In ``shift`` both clocks run at 40 ns in phase and pulse together in every shift and capture cycle. The
table gives the scan ports and ``scan_en``, which moves between shift and capture inside its window, like
every other input. The functional ports are timed in ``shift`` too, with the tester's 10 ns, and their
windows are in the hand-off SDC of that mode.

.. begin generated shift windows

Run route_12, from the hand-off SDC of ``shift``.

==================== =========== ========== =============== =============== =============== ===================
ports                direction   clock      slow (ns)       typ (ns)        fast (ns)       every corner (ns)
==================== =========== ========== =============== =============== =============== ===================
``scan_in[26:0]``    input       ``clk``    2.39 to 12.64   1.57 to 11.74   1.12 to 11.24   2.39 to 11.24
``scan_out[26:0]``   output      ``clk``    2.39 to 32.64   1.57 to 31.74   1.12 to 31.24   1.12 to 32.64
``scan_in[27]``      input       ``pclk``   2.45 to 12.71   1.59 to 11.75   1.11 to 11.22   2.45 to 11.22
``scan_out[27]``     output      ``pclk``   2.45 to 32.71   1.59 to 31.75   1.11 to 31.22   1.11 to 32.71
``scan_en``          input       ``clk``    2.39 to 12.64   1.57 to 11.74   1.12 to 11.24   2.39 to 11.24
==================== =========== ========== =============== =============== =============== ===================

.. end generated shift windows

A tester drives both clock pins from one edge. It changes an input after the edge inside the window
of every input of that clock at every corner, and strobes an output after its latest change and before
its earliest change in the next cycle, so the strobe window runs past the next edge. The last row holds
for every pin of both clocks.

.. begin generated tester windows

Run route_12, from the hand-off SDC of ``shift``, every port of each clock, in ns after the edge that launches the cycle.

========== ==================== ======================
clock      inputs change (ns)   outputs strobed (ns)
========== ==================== ======================
``clk``    2.39 to 11.24        32.64 to 41.12
``pclk``   2.45 to 11.22        32.71 to 41.11
both       2.45 to 11.22        32.71 to 41.11
========== ==================== ======================

.. end generated tester windows

``rst_n`` and ``preset_n`` have no window. Their assertion is asynchronous and their release passes a
two-flop synchronizer in the block. The block's own path from each reset pin is bounded to one ``clk``
period.
``test_mode`` is static in each mode, and ``scan_en`` is static in ``func``.

Resets and test mode
--------------------

Both clocks must run while either reset is low. ``rst_n`` must stay low for at least 24 ``clk`` cycles
and 4 ``pclk`` cycles (200 ns nominal), and ``preset_n`` for at least 4 ``pclk`` cycles (200 ns), as
given in "Interface of the zero-suppression core" (Clocks and resets), which also gives what each reset
does alone. All partitions and the top leave core reset in the same cycle ("Specification of the
zero-suppression core", Clocks, resets and modes). After the release of ``rst_n``, the first word on the
link is a frame header of frame 0 with the reset flag set.

In functional operation ``scan_en`` and ``test_mode`` are held at 0. A scan test runs with ``test_mode``
at 1 for its whole length and ``scan_en`` at 1 while the chains shift. With ``test_mode`` high every
synchronized reset is inactive and the SRAM enables are off. After the test ``rst_n`` and ``preset_n``
must both be low while ``test_mode`` falls, each for its minimum low time after the fall, and the
pedestals must be loaded again ("Interface of the zero-suppression core", Scan and test mode).

``preset_n`` is needed because the APB side of the bridge keeps what the last pattern shifted into it, and
``test_mode`` holds its synchronized reset inactive until it falls. A pattern that leaves ``pready`` high
in the idle state ends the first transfer in its first access cycle, with the read data of the pattern.
``make scan-reset-stale`` loads that state through the APB clock chain of the routed netlist: with
``preset_n`` high while ``test_mode`` falls the read of ID returns the pattern's data, and with
``preset_n`` low every transfer ends within the 40 ``pclk`` cycles of the interface with the expected data.
A request flag or a wait for the core left by the pattern does not outlast the core reset, since the APB
side clears the flag when idle and sees ``rst_n`` low through its own synchronizer. The same run with the
bridge waiting for the core and ``preset_n`` high passes.

Until the reset that the stations carry reaches them, up to five ``clk`` cycles after ``test_mode``
falls, the partitions and the top run on the state that the test left. In those cycles the pedestal, pool
and output buffer SRAMs can be written. The reset empties the pool and the output buffer, whose words are
all written again before they are read, and the reload after the test restores the pedestals.
``make scan-reset-gates`` counts these writes over its seeds.

Scan chains
-----------

Every flip-flop of the function is on a chain (spare flip-flops are on none), each chain stays in one
clock domain and one level, and each has its own pins. The chains of the four partitions are equal.

.. begin generated scan chains

Run route_12, from the scan chain reports of both levels.

======= ====================== ========== ======= ================= ==================
chain   level                  clock      flops   input pin         output pin
======= ====================== ========== ======= ================= ==================
0       ``u_part0``, chain 0   ``clk``    882     ``scan_in[0]``    ``scan_out[0]``
1       ``u_part0``, chain 1   ``clk``    882     ``scan_in[1]``    ``scan_out[1]``
2       ``u_part0``, chain 2   ``clk``    882     ``scan_in[2]``    ``scan_out[2]``
3       ``u_part0``, chain 3   ``clk``    882     ``scan_in[3]``    ``scan_out[3]``
4       ``u_part0``, chain 4   ``clk``    882     ``scan_in[4]``    ``scan_out[4]``
5       ``u_part0``, chain 5   ``clk``    879     ``scan_in[5]``    ``scan_out[5]``
6       ``u_part1``, chain 0   ``clk``    882     ``scan_in[6]``    ``scan_out[6]``
7       ``u_part1``, chain 1   ``clk``    882     ``scan_in[7]``    ``scan_out[7]``
8       ``u_part1``, chain 2   ``clk``    882     ``scan_in[8]``    ``scan_out[8]``
9       ``u_part1``, chain 3   ``clk``    882     ``scan_in[9]``    ``scan_out[9]``
10      ``u_part1``, chain 4   ``clk``    882     ``scan_in[10]``   ``scan_out[10]``
11      ``u_part1``, chain 5   ``clk``    879     ``scan_in[11]``   ``scan_out[11]``
12      ``u_part2``, chain 0   ``clk``    882     ``scan_in[12]``   ``scan_out[12]``
13      ``u_part2``, chain 1   ``clk``    882     ``scan_in[13]``   ``scan_out[13]``
14      ``u_part2``, chain 2   ``clk``    882     ``scan_in[14]``   ``scan_out[14]``
15      ``u_part2``, chain 3   ``clk``    882     ``scan_in[15]``   ``scan_out[15]``
16      ``u_part2``, chain 4   ``clk``    882     ``scan_in[16]``   ``scan_out[16]``
17      ``u_part2``, chain 5   ``clk``    879     ``scan_in[17]``   ``scan_out[17]``
18      ``u_part3``, chain 0   ``clk``    882     ``scan_in[18]``   ``scan_out[18]``
19      ``u_part3``, chain 1   ``clk``    882     ``scan_in[19]``   ``scan_out[19]``
20      ``u_part3``, chain 2   ``clk``    882     ``scan_in[20]``   ``scan_out[20]``
21      ``u_part3``, chain 3   ``clk``    882     ``scan_in[21]``   ``scan_out[21]``
22      ``u_part3``, chain 4   ``clk``    882     ``scan_in[22]``   ``scan_out[22]``
23      ``u_part3``, chain 5   ``clk``    879     ``scan_in[23]``   ``scan_out[23]``
24      top                    ``clk``    516     ``scan_in[24]``   ``scan_out[24]``
25      top                    ``clk``    516     ``scan_in[25]``   ``scan_out[25]``
26      top                    ``clk``    514     ``scan_in[26]``   ``scan_out[26]``
27      top                    ``pclk``   56      ``scan_in[27]``   ``scan_out[27]``
======= ====================== ========== ======= ================= ==================

.. end generated scan chains

Calibration pass-through
------------------------

``cal_out_data`` and ``cal_out_valid`` equal ``cal_in_data`` and ``cal_in_valid`` exactly three ``clk``
cycles earlier, and ``cal_out_valid`` is low in core reset ("Interface of the zero-suppression core",
Calibration pass-through and Latencies). The latency is measured at 3 cycles by the top's bench in every
sign-off run ("Release notes of the zero-suppression core", Signed off).

Link stream
-----------

The link stream is a 32-bit valid/ready stream on ``clk``: a word moves in a cycle where ``link_valid``
and ``link_ready`` are both high. The word types, the frame headers and the order of clusters are given in
"Interface of the zero-suppression core" (Output words, Merge order, Rates and loss-free operation).
``link_valid`` is low in core reset. While ``link_ready`` is low, the output buffer keeps taking the
partitions' words until a queue is full, as given in Merge order.

Timing models
-------------

Each Liberty view is a timing model of one routed level at one corner, written by OpenROAD's
``write_timing_model`` in a session that loads only that corner. It is built from the level's flow
constraints without their driving cells and from the flow's extracted parasitics of that corner, and
the top's view reads the partition's view of the same corner. The views contain:

- the arcs from ``clk`` and ``pclk`` to every output, as tables against the output load;
- the setup and hold checks of every input against its clock, as fixed values;
- the longest and shortest clock tree path of each clock;
- the capacitance of every input pin;
- the arcs of both modes, since the flow constraints leave ``scan_en`` and ``test_mode`` free.

They leave out the derates of the constraints, which the chip's STA applies itself, the block's internal
paths, and signal integrity.

The top's sign-off run times the top with the partition's view in place of its netlist. The views are a
model for the chip's STA, and flat timing from the netlists and SPEF of both levels remains the reference.

Spare cells
-----------

Both levels contain groups of spare cells for a metal-only change, as "Specification of the
zero-suppression core" (Spare cells) gives them. Every spare cell is named ``spare_GROUP_KIND``, its
inputs are tied to tie cells of its own group through nets named ``spare_GROUP_TIE_net``, and its outputs
are open. A change that takes a cell disconnects its inputs from the tie nets and routes them. A spare
flip-flop's clock goes to a leaf net of the tree with fewer than 8 sinks. The spares are on no timing
path, so the Liberty views do not show them, and they are in the netlists and GDS of both levels.

.. begin generated spare cells

Run route_12, from the tables of ``make check-spares``.

====================== ======= ========= =========
cell                   use     zs_part   zs_core
====================== ======= ========= =========
``sg13g2_sdfrbpq_1``   flop    24        17
``sg13g2_mux2_1``      mux     24        17
``sg13g2_nand2_2``     nand    48        34
``sg13g2_nor2_2``      nor     24        17
``sg13g2_a21oi_2``     aoi     24        17
``sg13g2_inv_1``       inv     48        34
``sg13g2_tielo``       tielo   48        34
``sg13g2_tiehi``       tiehi   24        17
====================== ======= ========= =========

============= ======== ========================= =========================================
level         groups   share of standard cells   farthest cell from a spare of each kind
============= ======== ========================= =========================================
``zs_part``   24       1.01% of 26254            219.1 um, bound 350 um
``zs_core``   17       1.68% of 11115            331.3 um, bound 350 um
============= ======== ========================= =========================================

.. end generated spare cells
