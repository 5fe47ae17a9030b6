Spare cells of ``zs_part``, written by scripts/check_spares.tcl from final.odb.

========== ======= ==========================================
kind       cells   worst distance of a standard cell (um)
========== ======= ==========================================
flop       24      211.6
mux        24      214.4
nand       48      210.9
nor        24      212.0
aoi        24      218.4
inv        48      213.4
tielo      48      -
tiehi      24      -
========== ======= ==========================================

24 groups, 264 spare cells, 1.38% of 19178 standard cells; bound 350 um.

========== ============ ============ =======
group      x (um)       y (um)       check
========== ============ ============ =======
0_0        103.1        130.4        pass
0_1        299.9        130.4        pass
0_2        496.7        130.4        pass
0_3        693.6        118.7        pass
0_4        829.0        169.2        pass
0_5        1086.9       232.5        pass
1_0        102.7        346.2        pass
1_1        299.5        346.2        pass
1_2        496.3        346.2        pass
1_3        693.6        346.2        pass
1_4        890.4        346.2        pass
1_5        1087.2       346.2        pass
2_0        102.7        576.1        pass
2_1        299.5        576.1        pass
2_2        496.3        576.1        pass
2_3        693.6        576.1        pass
2_4        890.4        576.1        pass
2_5        1087.2       576.1        pass
3_0        102.7        803.6        pass
3_1        299.5        803.6        pass
3_2        496.3        803.6        pass
3_3        693.6        803.6        pass
3_4        890.4        803.6        pass
3_5        1087.2       803.6        pass
========== ============ ============ =======
