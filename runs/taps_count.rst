Synthesis count and FIR_TAPS
============================

The partition was synthesized with ORFS (ABC area script, slow-corner Liberty) at three FIR lengths, each
as a flow variant of its own beside the real run (``make taps-part``). The flow was at commit ``a92e210``
with ``FIR_TAPS`` passed as a top parameter of the variant only.

========== ============= =================== ==========================
FIR_TAPS   cells synth   cells placed        partition height at 52%
========== ============= =================== ==========================
4          14,674        17,290 (place_2)    918.54 um
6          17,741        20,899 (place_1)    1001.7 um
8          20,848        not placed          not sized
========== ============= =================== ==========================

Placement adds about 18% to the synthesized count (scan ties, repair buffers and the port buffers), so 4
taps gives the placed count nearest the 16,000 cells per partition of the plan. ``FIR_TAPS`` was set to 4
in ``zs_part`` and is not overridden anywhere. The partition stays 7.5% above the plan. The top's own
logic synthesizes to 5,420 cells and places as 7,784 (place_3), against 11,000 in the plan. Both figures
are reported as they are, and the design is neither padded nor cut.

Not kept: the synthesis logs of the three variants. The counts above were read from their
``synth_stat.txt`` at the time.
