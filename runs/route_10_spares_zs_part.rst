Spare cells of ``zs_part``, written by scripts/check_spares.tcl from final.odb.

========== ======= ==========================================
kind       cells   worst distance of a standard cell (um)
========== ======= ==========================================
flop       24      211.8
mux        24      215.3
nand       48      211.4
nor        24      219.1
aoi        24      215.1
inv        48      212.9
tielo      48      -
tiehi      24      -
========== ======= ==========================================

24 groups, 264 spare cells, 1.01% of 26254 standard cells; bound 350 um.

========== ============ ============ =======
group      x (um)       y (um)       check
========== ============ ============ =======
0_0        103.3        130.4        pass
0_1        300.1        130.4        pass
0_2        496.9        130.4        pass
0_3        693.1        119.8        pass
0_4        818.2        158.6        pass
0_5        1086.7       232.5        pass
1_0        103.2        345.2        pass
1_1        300.0        345.2        pass
1_2        496.8        345.2        pass
1_3        693.1        345.2        pass
1_4        889.9        345.2        pass
1_5        1086.7       345.2        pass
2_0        103.2        577.1        pass
2_1        300.0        577.1        pass
2_2        496.8        577.1        pass
2_3        693.1        577.1        pass
2_4        889.9        577.1        pass
2_5        1086.7       577.1        pass
3_0        103.2        802.6        pass
3_1        300.0        802.6        pass
3_2        496.8        802.6        pass
3_3        693.1        802.6        pass
3_4        889.9        802.6        pass
3_5        1086.7       802.6        pass
========== ============ ============ =======
