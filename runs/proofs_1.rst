Equivalence proofs of top mutants: proofs_1
===========================================

``make mutant-proofs`` at commit ``673b219`` in the checkout's build folder, on a quiet machine, 18 s in
all. It proves two of the five survivors of the top's mutants check in route_12 on their own scopes, and
runs the three inputs that must fail first (``mutant-proofs-bad``). The sign-off command's own proofs of
these survivors, in route_12's ``mutants`` check, run under a CPU limit of 20 s (``prlimit --cpu=20`` in
their command lines) at the partition's patience of 2 and the top's of 4, and at the top all five leave
empty logs.

How the proofs are made
-----------------------

Each case is a patch of the RTL in ``tests/cases/mutant_proofs/`` that makes the mutant as the check
describes it. ``scripts/prove_mutant.sh`` reads the RTL and the patched copy into Yosys on the case's scope
(a wrapper in the same folder that connects the units as ``zs_part`` does), cuts the SRAM macros to
compared pins and shared read data, builds the miter, turns clocks, clock gates and asynchronous resets into
data (``clk2fflogic``), starts both designs from zeros and writes an AIG. ABC reduces it by signal
correspondence (``&scorr``) and proves it by ``pdr``.

Results
-------

=========================== ================== ============== ============ ========== ====================
case                        scope              test_mode      registers    ABC (s)    result
                                                              (reduced)
=========================== ================== ============== ============ ========== ====================
capture_index_hold          capture, pedestal, free           3,776        3.60       proved
                            filter                            (1,947)
pool_read_enable            readout, pool      0              826 (688)    1.55       proved
capture_index_load (bad)    capture, pedestal, free           3,776        --         fails, frame 7
                            filter                            (1,899)
pool_read_never (bad)       readout, pool      0              810 (588)    --         fails, frame 5
pool_read_enable (bad)      readout, pool      free           826 (688)    --         fails, frame 5
=========================== ================== ============== ============ ========== ====================

- ``capture_index_hold`` is the survivor ``u_part0.u_capture.out_index[10]`` stuck at 0 in the hold arm of
  its register. The filter's index is compared where ``zs_baseline``, its only reader, loads it: at valid
  samples of channel 0. Every other output of the three units and every pin of the pedestal SRAMs is
  compared in every cycle, with every input free.
- ``pool_read_enable`` is the survivor ``u_part1.u_ring.rd_en`` stuck at 1 in the pool SRAM wrapper. It is
  proved with ``test_mode`` at 0, as functional mode holds it. With ``test_mode`` free the stream differs
  at frame 5: ``test_mode`` rising cuts off a read, and the SRAM's output still holds the data of the
  mutant's extra read before it.
- The other three survivors have no case: the output buffer SRAM's write enable without ``~test_mode``
  breaks the interface's rule that SRAM enables are off under ``test_mode`` and shows only at the macro
  pins, and bit 63 of the merger's count of waiting headers and the DAMAGED saturation of ``u_part0``
  are counters that no bench run fills.

A first version compared with ``miter -ignore_gold_x``: once the flow turned unknown values into 0, that
masked every difference where the original's output was 0, and the bad inputs passed. It was dropped
before this run. A scope of the whole partition for ``capture_index_hold`` did not end in 20 minutes of
``pdr``, so the capture case keeps the cut at the filter's outputs.
