Placement at four taps
======================

Both levels with ``FIR_TAPS`` = 4 and the bounded scan enable trees (commit ``a92e210`` with the tap count
changed in the working tree). The partition is 1190 x 918.54 um at 52.02% utilization with 17,290 cells;
global routing reported no overflow at either level.

The partition missed by 0.183 ns (TNS -1.32 ns) on the paths to ``cfg_rdata``. The answer to the
configuration bus was the OR of the register read and the pedestal SRAM read, so the SRAM's
clock-to-output and the select came within the partition's 2.48 ns share of the path to the bus station.
``zs_part_regs`` now registers ``cfg_ack`` and ``cfg_rdata`` once more at the port. The bus answer is then
one cycle later, which the interface allows for (``cfg_ack`` 3 to 5 cycles after ``cfg_req``), and the
bench checks it.

========== ================ ================
level      WNS before (ns)  WNS after (ns)
========== ================ ================
zs_part    -0.183           +0.679 (place_3)
zs_core    +0.386           +0.480 (place_3)
========== ================ ================

The run's logs were not kept beyond the figures above.
