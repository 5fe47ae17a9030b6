Spare cells of ``zs_core``, written by scripts/check_spares.tcl from final.odb.

========== ======= ==========================================
kind       cells   worst distance of a standard cell (um)
========== ======= ==========================================
flop       17      329.3
mux        17      327.0
nand       34      322.0
nor        17      330.8
aoi        17      331.3
inv        34      331.2
tielo      34      -
tiehi      17      -
========== ======= ==========================================

17 groups, 187 spare cells, 1.68% of 11115 standard cells; bound 350 um.

========== ============ ============ =======
group      x (um)       y (um)       check
========== ============ ============ =======
east_0     3365.1       166.8        pass
east_1     3703.1       165.8        pass
east_2     4042.2       166.8        pass
east_3     4378.5       165.8        pass
east_4     4717.0       165.8        pass
gap_0      2445.2       165.8        pass
sram0_0    1863.4       277.1        pass
sram0_1    2206.1       277.1        pass
sram1_0    2683.2       277.1        pass
sram1_1    3025.9       277.1        pass
station0   1192.7       270.3        pass
station3   3775.1       270.3        pass
west_0     172.3        165.8        pass
west_1     510.8        165.8        pass
west_2     847.0        166.8        pass
west_3     1186.1       165.8        pass
west_4     1522.4       166.8        pass
========== ============ ============ =======

================== ========== =============================
unit               group      distance from centroid (um)
================== ========== =============================
APB bridge         east_4     67.7
merger             sram0_1    139.1
stream station 0   station0   29.3
stream station 3   station3   28.5
================== ========== =============================
