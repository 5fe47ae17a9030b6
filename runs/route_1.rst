First full pass
===============

Both levels from placement through the clock tree, routing, finish and GDS, with the layouts made from
commit ``e1f234b`` (RTL as at ``fe4e60f``), and ``signoff run`` in full on each. The partition runs on six
threads and the top on four. The partition took about 12 minutes from synthesis to GDS and the top about
10, of which detailed routing was about half.

========================================= ====================== ======================
figure (sign-off)                         zs_part                zs_core
========================================= ====================== ======================
placed cells (without macros and fill)    18,778                 10,261
utilization                               57.0%                  78.1%
setup slack, func, slow corner            +0.179 ns              +0.450 ns
hold slack, func, fast corner             +0.037 ns              +0.067 ns
setup slack, shift, slow corner           +18.06 ns              +6.33 ns
router violations, DRC deck               0, 0                   0, 0
static drop                               0.076%                 0.329%
power (workload)                          18.76 mW               91.84 mW
wire length                               912,797 um             1,170,945 um
========================================= ====================== ======================

The partition's clock tree reaches its registers at 1.72 to 2.21 ns at the slow corner and 0.71 to 0.96 ns
at the fast corner. At the top, the trunk and the H bring ``clk`` to the four partition ports within
19 ps of each other at the fast corner (0.962 to 0.981 ns). The top's own registers hang on the branch
of the partition they face and sit 17 to 48 ps ahead of the partition registers on average. Across the
462 register pairs that cross the boundary, ``make clock-skew-core`` reads a worst of 0.101 ns skew plus
0.289 ns OCV at the slow corner, against the 0.4 ns of the budget.

Earlier rounds of the same pass failed sign-off on these items, each fixed at its cause:

============================================ ================================================= ==================
sign-off item                                cause                                             fix
============================================ ================================================= ==================
zs_part structure, 4 unread inputs           ``cfg_wdata[15:12]`` read by no register          RTL, ``fe4e60f``
zs_part electrical, 81.4 fF on an SRAM       long route from ``A_DOUT[30]`` around the SRAM    repair margins at
output (64 fF allowed)                                                                         global route
zs_part electrical, 36 unbuffered ports      ports met logic directly                          ``buffer_ports``
zs_part slack, -0.172 ns func slow           flow extracted at nominal RC, sign-off at 1.12x   corner RC scaling
                                                                                               and finish repair
zs_part drc, 29 NW.b1                        cells 1.79 um from the pool SRAM's well           SRAM clearance
zs_part clocks, 183 ps slew at typical       a register reached only around an SRAM            own buffer
zs_core crossings, 53 unlisted               no crossing entries                               ``a632dd3``
zs_core structure, 8 constant outputs        upper ID bits                                     ``a632dd3``
zs_core slack, -1.179 ns hold in shift       clk to pclk paths timed in shift                  ``a632dd3``
============================================ ================================================= ==================

The top's ``gatesim`` first failed all 22 runs: the pool checks in the partition's RTL stopped at the first
edge, before the partitions' first reset, because ``rst_n`` reaches them through station flops that start
in any state. With the checks starting at the first reset (``904890f``, simulation code only) all 22 runs
pass on the same layout. A bench run from a random start state outside sign-off
(``+verilator+rand+reset+2``, seed 3) then failed ``test=workload`` and ``test=resets``: a FIR history row
kept its start state, because the FIR row gates opened only for valid samples and the rows' asynchronous
reset never acted in simulation with ``rst_n`` low from the start. The fix (``9cfe990``) changes the
partition's logic, so both levels were laid out again in route_2.

With that, the top's full run with ``--record`` passed 29 checks. Its ``levels`` check failed only because
``rtl/zs_fir.v`` changed during the run (the fix above), so the partition's passing run no longer matched
the RTL::

    FAIL  levels       0 of 1 items passed
          fail zs_part: build/signoff/zs_part/report.json says PASS, but changed since: rtl/zs_fir.v
    SIGNOFF FAIL zs_core (not signed off): 29 passed; failed: levels

Not run in this pass: the stricter antenna deck on the top's GDS, and antenna cells beside the partition
inputs at the top, which the sign-off antenna check does not see.
