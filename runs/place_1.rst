First placement
===============

Both levels at commit ``a92e210`` with ``FIR_TAPS`` = 6, scan inserted at placement.

The partition reached -2.117 ns and the top -4.272 ns at the slow corner. The worst paths of both levels
ran through the ``scan_en`` and ``test_mode`` nets, which fan out to every scan flop and clock gate and
had no bound in the flow constraints, so the repair left them as long unbuffered trees timed against the
functional period. The shift mode runs at 40 ns and the functional mode holds both inputs at 0 by case
analysis, so the flow constraints now bound paths from the two ports with ``set_max_delay`` (20 ns in the
partition, 30 ns at the top) and a written reason, and the placement stage adds
``repair_timing -setup`` with a 0.1 ns margin after the design repair.

========== ================ ================
level      WNS before (ns)  WNS after (ns)
========== ================ ================
zs_part    -2.117           -0.183 (place_2)
zs_core    -4.272           +0.386 (place_2)
========== ================ ================

The run's logs were not kept beyond the figures above.
