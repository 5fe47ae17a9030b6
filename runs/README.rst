Runs
====

Each row is one run of a level's stages, with the commit of the scripts and RTL that it used. Slack is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty, from the flow constraints,
with placement parasitics unless the stage says otherwise; sign-off rows give the sign-off command's
figures on the extracted layout, with hold at the fast corner. Hold is not repaired before the clock tree and
is not reported here. Overflow is the global-route estimate after placement. DRC counts are given only
where detailed routing ran. A dash marks a figure that the run did not produce or whose log was not kept.

============ ========= =============== ========= ========= ========= ========= ===== ==============================
run          level     stage reached   WNS (ns)  TNS (ns)  hold (ns) overflow  DRC   area
============ ========= =============== ========= ========= ========= ========= ===== ==============================
taps_count   zs_part   synthesis       --        --        --        --        --    14,674 cells at 4 taps
place_1      zs_part   placement       -2.117    --        --        0         --    1190 x 1001.7 um, 52%
place_1      zs_core   placement       -4.272    --        --        0         --    --
place_2      zs_part   placement       -0.183    -1.32     --        0         --    1190 x 918.54 um, 17,290 cells
place_2      zs_core   placement       +0.386    0         --        0         --    4889.36 x 1283.54 um
place_3      zs_part   placement       +0.679    0         --        0         --    1190 x 918.54 um, 17,206 cells
place_3      zs_core   placement       +0.480    0         --        0         --    4889.36 x 1283.54 um, 7,784
route_1      zs_part   sign-off        +0.179    0         +0.037    0         0     57.01%, 18,778 cells
route_1      zs_core   sign-off        +0.450    0         +0.067    0         0     78.14%, 10,261 cells
route_2      zs_part   sign-off        +0.561    0         +0.040    0         0     56.70%, 18,859 cells
route_2      zs_core   routed (flow)   +0.169    0         +0.070    0         0     78.17%
route_3      zs_part   sign-off        +0.545    0         +0.042    0         0     56.71%, 18,871 cells
route_3      zs_core   sign-off        +0.428    0         +0.054    0         0     78.19%, 10,153 cells
route_4      zs_core   sign-off timing +0.268    0         +0.053    0         0     78.20%, 10,230 cells
route_5      zs_part   sign-off        +0.412    0         +0.038    0         0     56.74%, 18,927 cells
route_5      zs_core   sign-off        +0.324    0         +0.084    0         0     78.19%, 10,265 cells
release_1    zs_part   release         +0.412    0         +0.038    0         0     56.74%, 18,927 cells
release_1    zs_core   release         +0.324    0         +0.084    0         0     78.19%, 10,265 cells
route_6      zs_part   sign-off        +0.412    0         +0.038    0         0     56.74%, 18,927 cells
route_6      zs_core   sign-off        +0.467    0         +0.036    0         0     78.23%, 10,390 cells
route_7      zs_part   sign-off        +0.412    0         +0.038    0         0     56.74%, 18,927 cells
route_7      zs_core   sign-off        +0.467    0         +0.036    0         0     78.23%, 10,390 cells
release_1_1  zs_part   release         +0.412    0         +0.038    0         0     56.74%, 18,927 cells
release_1_1  zs_core   release         +0.467    0         +0.036    0         0     78.23%, 10,390 cells
route_8      zs_part   sign-off        +0.412    0         +0.038    0         0     56.74%, 18,927 cells
route_8      zs_core   sign-off        +0.467    0         +0.036    0         0     78.23%, 10,390 cells
route_8      part ECO  sign-off        +0.411    0         +0.035    --        0     56.91%, 19,047 cells
route_8      core ECO  sign-off        +0.466    0         +0.036    --        0     78.23%, 10,389 cells
release_1_2  zs_part   release         +0.412    0         +0.038    0         0     56.74%, 18,927 cells
release_1_2  zs_core   release         +0.467    0         +0.036    0         0     78.23%, 10,390 cells
release_1_2  part ECO  release         +0.411    0         +0.035    --        0     56.91%, 19,047 cells
release_1_2  core ECO  release         +0.466    0         +0.036    --        0     78.23%, 10,389 cells
spares_1     zs_part   finish (flow)   +0.117    0         +0.049    0         0     57.00%, 19,178 cells
spares_1     zs_core   placement       +0.516    0         --        0         --    77.74%, 8,083 cells
trunk_1      zs_core   finish (flow)   +0.408    0         +0.088    0         0     --
route_9      zs_part   sign-off        +0.366    0         +0.033    0         0     57.42%, 19,275 cells
route_9      zs_core   sign-off        +0.298    0         +0.030    0         0     78.30%, 10,693 cells
release_2_0  zs_part   release         +0.366    0         +0.033    0         0     57.42%, 19,275 cells
release_2_0  zs_core   release         +0.298    0         +0.030    0         0     78.30%, 10,693 cells
route_10     zs_part   sign-off        +0.214    0         +0.053    0         0     73.42%, 26,254 cells
route_10     zs_core   sign-off        +0.339    0         +0.043    0         0     78.40%, 11,115 cells
route_11     zs_part   sign-off        +0.214    0         +0.053    0         0     73.42%, 26,254 cells
route_11     zs_core   finish (flow)   +0.339    0         +0.043    0         0     78.40%, 11,115 cells
release_2_1  zs_part   release         +0.214    0         +0.053    0         0     73.42%, 26,254 cells
release_2_1  zs_core   release         +0.339    0         +0.043    0         0     78.40%, 11,115 cells
route_12     zs_part   sign-off        +0.214    0         +0.053    0         0     73.42%, 26,254 cells
route_12     zs_core   sign-off        +0.339    0         +0.043    0         0     78.40%, 11,115 cells
release_2_1b zs_part   release         +0.214    0         +0.053    0         0     73.42%, 26,254 cells
release_2_1b zs_core   release         +0.339    0         +0.043    0         0     78.40%, 11,115 cells
route_13     zs_part   sign-off        +0.214    0         +0.053    0         0     73.42%, 26,254 cells
route_13     zs_core   sign-off        +0.339    0         +0.043    0         0     78.40%, 11,115 cells
============ ========= =============== ========= ========= ========= ========= ===== ==============================

Records
-------

============== ========== =======================================================================
run            commit     what it decided
============== ========== =======================================================================
taps_count     a92e210    ``FIR_TAPS`` = 4, from the cell count at 4, 6 and 8 taps
place_1        a92e210    ``scan_en`` and ``test_mode`` trees bounded to the shift period
place_2        a92e210    the partition's bus answer registered once more at the port
place_3        804e78e    both levels placed within the timing target
route_1        e1f234b    both levels routed and signed off in full; the partition passes
route_2        9cfe990    layout of the frozen RTL; three flow items left open
route_3        e160021    post-route ECO; clean ``make signoff`` of record
route_4        c1c12b3    stations placed as groups; the long-bus plan corrected to its layout
route_5        f131e8b    budgets, ``scan_en``, clock trunk and antennas closed; clean build of record
release_1      03c3e98    release 1.0: release bars and own scripts in one make from a clean build
route_6        5298081    candidate for 1.1 signed off; bus plan differs on three buses; clock tree open
route_7        574abfa    run of record of 1.1: route_6's layout, bus plan met; wide clock trial reverted
release_1_1    5f3a898    release 1.1: release bars and own scripts in one make
route_8        8d106d6    run of record of 1.2: 1.1 rebuilt, then the channel-mask ECO at both levels
release_1_2    7f74fbe    release 1.2: four configurations, release bars and own scripts in one make
spares_1       b9394e8    spare cell groups at both levels, the partition routed with them
trunk_1        b41015a    the top's inverter trunk, five stages to a port; 2.516 ns mean on 1.1's top
route_9        bf8ad70    run of record of 2.0: both levels pass; bus plan missed; a stamp race
release_2_0    69cee6e    release run of 2.0: both levels pass with the release bars
route_10       64bceb7    run of record of 2.1: the partition passes; the top misses mutants (25 of 30)
route_11       24dfac6    2.1 rebuilt from an empty build folder: the layout of route_10 byte for byte
release_2_1    e63aae6    release run of 2.1: the partition passes the release bars, the top fails on mutants
checks_1       ae4f88b    own checks of 2.1 again: scan reset's APB bad input, refusals and station drive pass
route_12       7ae6ae0    run of record with the stricter bench on route_10's layout: bench runs under 40 s
release_2_1b   7ae6ae0    release bars again: the partition passes, the top fails on mutants alone
proofs_1       b5d89ac    own proofs of two top mutants that sign-off leaves undecided: both proved
route_13       ed45db7    run of record with the reset-phase test, from an empty build: route_10's layout
============== ========== =======================================================================

The records are ``taps_count.rst``, ``place_1.rst``, ``place_2.rst``, ``place_3.rst``, ``route_1.rst``, ``route_2.rst``, ``route_3.rst``, ``route_4.rst``, ``route_5.rst``, ``release_1.rst``, ``route_6.rst``, ``route_7.rst``, ``release_1_1.rst``, ``route_8.rst``, ``release_1_2.rst``, ``spares_1.rst``, ``trunk_1.rst``, ``route_9.rst``, ``release_2_0.rst``, ``route_10.rst``, ``route_11.rst``, ``release_2_1.rst``, ``checks_1.rst``, ``route_12.rst``, ``release_2_1b.rst``, ``proofs_1.rst`` and ``route_13.rst`` in this folder.
