Equivalence proofs of top mutants: proofs_1
===========================================

``make mutant-proofs`` at commit ``b5d89ac`` in the checkout's build folder, 38 s in all. It proves two of
the five survivors of the top's mutants check in route_12 on their own scopes, after the five inputs that
must fail (``mutant-proofs-bad``). The sign-off command's own proofs of these survivors, in route_12's
``mutants`` check and again in the landing checks of this change, run under a CPU limit of 20 s
(``prlimit --cpu=20`` in their command lines) at the partition's patience of 2 and the top's of 4, and at
the top all five leave empty logs.

How the proofs are made
-----------------------

Each case is a patch of the RTL in ``tests/cases/mutant_proofs/`` that makes the mutant as the check
describes it. ``scripts/prove_mutant.sh`` reads the RTL and the patched copy into Yosys on the case's scope
(a wrapper in the same folder that connects the units as ``zs_part`` does). In each design the SRAM macros
become compared pins and shared read data, and unknown values become free inputs of that design. The
miter turns clocks, clock gates and asynchronous resets into data (``clk2fflogic``) and starts both designs
from zeros. ABC reduces it by signal correspondence (``&scorr``) and proves it by ``pdr``.

Results
-------

=========================== ================== =========== ============= ======== ==================
case                        scope              test_mode   registers     ABC (s)  result
                                                           (reduced)
=========================== ================== =========== ============= ======== ==================
capture_index_hold          capture, pedestal, free        3,750 (2,020) 9.25     proved
                            filter
pool_read_enable            readout, pool      0           826 (688)     1.57     proved
capture_index_load (bad)    capture, pedestal, free        3,738 (1,910) --       fails, frame 7
                            filter
capture_rdata_unknown (bad) capture, pedestal, free        3,750 (1,817) --       fails, frame 0
                            filter
pool_write_mask (bad)       readout, pool      0           826 (0)       --       fails, frame 0
pool_read_never (bad)       readout, pool      0           752 (614)     --       fails, frame 5
pool_read_enable (bad)      readout, pool      free        826 (688)     --       fails, frame 7
=========================== ================== =========== ============= ======== ==================

- ``capture_index_hold`` is the survivor ``u_part0.u_capture.out_index[10]`` stuck at 0 in the hold arm of
  its register. The filter's index is compared where ``zs_baseline``, its only reader, loads it: at valid
  samples of channel 0. Every other output of the three units and every pin of the pedestal SRAMs is
  compared in every cycle, with every input free.
- ``pool_read_enable`` is the survivor ``u_part1.u_ring.rd_en`` stuck at 1 in the pool SRAM wrapper. It is
  proved with ``test_mode`` at 0, as functional mode holds it, and with a read that never changes the
  memory, as in the kit's behavioural model. With ``test_mode`` free the stream differs at frame 7:
  ``test_mode`` rising cuts off a read, and the SRAM's output still holds the data of the mutant's extra
  read before it.
- The other three survivors have no case. The output buffer SRAM's write enable without ``~test_mode``
  breaks the interface's rule that SRAM enables are off under ``test_mode`` and shows only at the macro
  pins. Bit 63 of the merger's count of waiting headers and the DAMAGED saturation of ``u_part0`` are
  counters that no bench run fills.

Probe of the first version
--------------------------

The first version of the script, never released, was probed with twelve further mutants that each change
an output of their scope. Two holes were found and closed before this run. Unknown values were set to 0 in
both designs after the miter, so a mutant that drives x where the original drives 0 was proved equivalent
(now ``capture_rdata_unknown``). The pool SRAM model compared only some pins, so a changed byte mask of the
write port passed (now ``pool_write_mask``). Nine of the probe's mutants were run again with this version.
Seven fail as they must, at frames 0 to 2,365. The pool's write enable without ``~test_mode`` passes,
since the pool scope holds ``test_mode`` at 0. The FIR's oldest tap ended undecided at 600 s (it failed at
frame 33 in the probe), and two FIR row mutants (a synchronous row reset and a row gate without
``scan_en``) ended undecided at 900 s in the probe and were not run again. An undecided proof counts as a
failure, so these three show only that the check is slow on changes deep in the filter. A scope of
the whole partition for ``capture_index_hold`` did not end in 20 minutes of ``pdr``, so the capture case
keeps the cut at the filter's outputs.
