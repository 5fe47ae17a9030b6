Placement within the target
===========================

Both levels from a clean build at commit ``804e78e`` (``make place-part abstract-part synth-core
place-core``), four threads. Synthesis, floorplan, grid, global placement with scan, design and setup
repair, legalization and a global-route estimate took about 25 minutes for both levels.

======================================= ======================= =======================
figure                                  zs_part                 zs_core
======================================= ======================= =======================
die                                     1190 x 918.54 um        4889.36 x 1283.54 um
cells (without macros)                  17,206                  7,784
utilization at the floorplan            52.07%                  77.40%
utilization after repair                53.43%                  77.59%
scan chains                             6 of 581 to 585 flops   3 of 477 (clk), 1 of 60 (pclk)
setup WNS after legalization            +0.679 ns               +0.480 ns
TNS                                     0                       0
global-route overflow                   0                       0
======================================= ======================= =======================

The partition's worst path starts at ``stream_ready`` (input budget 4.60 ns) and ends in the readout's
output buffer::

    4.600    4.600 v input external delay
    6.993 ^ u_readout.word1[10]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
    0.721   slack (MET)

The top's worst path runs from a queue flag of the output buffer through a high-fanout AND to the
merger. Both levels are within the issue's -0.42 ns with 0.68 and 0.48 ns to spare, ahead of the clock
tree. Hold is not judged before the tree.

Unchecked here: clock trees, routing, extraction, the fast corner and the shift mode.
