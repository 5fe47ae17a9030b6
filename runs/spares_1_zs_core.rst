Spare cells of ``zs_core``, written by scripts/check_spares.tcl from place.odb.

========== ======= ==========================================
kind       cells   worst distance of a standard cell (um)
========== ======= ==========================================
flop       15      325.6
mux        15      329.2
nand       30      323.0
nor        15      325.8
aoi        15      333.2
inv        30      325.5
tielo      30      -
tiehi      15      -
========== ======= ==========================================

15 groups, 165 spare cells, 2.04% of 8083 standard cells; bound 350 um.

========== ============ ============ =======
group      x (um)       y (um)       check
========== ============ ============ =======
east_0     3365.9       167.2        pass
east_1     3703.8       166.1        pass
east_2     4041.5       167.2        pass
east_3     4379.2       166.1        pass
east_4     4716.3       166.1        pass
gap_0      2444.5       166.1        pass
sram0_0    1863.4       278.5        pass
sram0_1    2206.1       278.5        pass
sram1_0    2683.2       278.5        pass
sram1_1    3025.9       278.5        pass
station0   1192.9       270.3        pass
station3   3775.3       270.3        pass
west_0     853.8        167.2        pass
west_1     1188.8       166.1        pass
west_2     1524.6       166.1        pass
========== ============ ============ =======

================== ========== =============================
unit               group      distance from centroid (um)
================== ========== =============================
APB bridge         east_4     40.0
merger             sram0_1    120.1
stream station 0   station0   30.2
stream station 3   station3   28.1
================== ========== =============================
