Own checks of 2.1 run again: checks_1
=====================================

The project's own checks that release 2.1 had left failing or unrun, on route_10's routed databases in the
checkout's build folder. The RTL, the flow and the layout are route_10's. The scripts are those of commits
``c83f754`` (station drive), ``95246dc`` (scan test and reset) and ``ae4f88b`` (routing refusals).

Scan test and reset
-------------------

2.1's bridge clears its request flag when idle and ends a wait for the core once it sees ``rst_n`` low,
so the stale state that ``make scan-reset-hang`` loaded (idle, request flag set) no longer hung the first
access with ``preset_n`` high, and release_2_1 listed that check as failed. Of the APB states that a last
pattern can leave, only ``pready`` high in the idle state outlasts the core reset, and the bench's APB
master did not read ``pready`` in the first cycle of an access phase, where that state shows. The master
now reads it in every access cycle. The check that the APB rule of ``make scan-reset-gates`` can fail is a
top netlist whose bridge request is cut from the core side (``u_apb.u_req_sync.meta_q`` with its D pin tied
low), and the stale states are shifted in through the APB clock chain.

============================================== ============================================================
run                                            result
============================================== ============================================================
``scan-reset-gates``, 20 seeds, 256 bins       every seed passed, 8,344 transfers each, longest 8 ``pclk``
                                               cycles; 61 output buffer writes in 19 seeds between the fall
                                               of ``test_mode`` and the reset, no pedestal or pool write
request cut (``scan-reset-apb-bad``)           ``apb`` and ``registers`` fail, the six other checks pass
stale ``pready``, ``preset_n`` high            ``registers`` fails alone: ID read ``0x00004480``
stale ``pready``, ``preset_n`` low             pass
stale wait for the core, ``preset_n`` high     pass
pedestal macro enables without ``test_mode``   ``sram enables`` fails alone, as before
============================================== ============================================================

The first line is from the run with the cut request, the second from the stale ``pready`` with ``preset_n``
high, the third from the stale wait::

    apb            FAIL  1 of 2 transfers after the reset ended with pready within 40 pclk cycles, longest 200, first miss: read of 0x0004, transfer 2, no pready in 200 pclk cycles
    registers      FAIL  86 register reads of the global, broadcast and four partition pages, 2 register writes, 256 pedestal writes (8 bins a channel), 64 pedestal reads; 1 values wrong, 0 with pslverr, first ID at 0x0000 read 0x00004480, expected 0x5a530003
    stale          pass  7 of 7 APB flops loaded as the wait state, one-hot state bit 2, bits seen while an access waited for the core 'b100

The stale check compares the state bit that it loads with the bit that holds while accesses wait for the
core. Its first run loaded bit 1 and failed, since synthesis put ``APB_WAIT`` on bit 2 of the one-hot
state. The 20 seeds took 34 minutes, four at a time.

Routing refusals
----------------

``make route-refusals-bad`` failed on its third case: with the finish stage's repairs taken out, 2.1's
routed partition still met every limit (0 slew and capacitance misses before the first round), so the final
check had nothing to refuse. That case now also sets a slew limit of 0.2 ns on the design.

==================================== ==========================================================
damage                               refusal
==================================== ==========================================================
detailed routing, one iteration      routing stage: 4,993 DRC markers
detailed routing skipped             finish stage: the repaired routing is not clean
finish repairs out, slew limit 0.2   finish stage: slew at 32,310 pins, worst 1.88 ns
antenna repair out                   routing stage: 0 DRC markers and 26 antenna violations
==================================== ==========================================================

Station drive
-------------

``make station-drive`` stopped at the first spare flip-flop, which is placed FIRM like the stations and
has no Q net. The spares are now left out.

::

    station drive: 578 station registers, 426 sg13g2_sdfrbpq_1, 152 sg13g2_sdfrbpq_2
    station drive: 1.466 ns at u_cfgbus.down2_write$_DFF_P_ (sg13g2_sdfrbpq_2)

The slowest station output switches in 1.466 ns at the slow corner (1.655 ns in route_6), a configuration
stage of the kit's strongest scan flip-flop with reset.

Not run
-------

The sign-off command was not run on these commits. They change scripts that it does not read, and a row of
``signoff/pending`` that names none of its checks.
