include = "signoff/zs_core.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/zs_core/synth.v"
odb = "build/zs_core/final.odb"
gds = "build/zs_core/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zs_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zs_core_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "zs_part"
lef = "build/zs_part/zs_part.lef"
gds = "build/zs_part/final.gds"
lib = { slow = "build/zs_part/zs_part_slow.lib", typical = "build/zs_part/zs_part_typ.lib", fast = "build/zs_part/zs_part_fast.lib" }
model = ["rtl/zs_part.v"]

[[timing.port]]
name = ["link_ready"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "paddr[0]", "paddr[1]"]
reason = "the APB data bus is 32 bits wide and no register holds more than 12 written bits; registers are word-aligned, so the two low address bits are not decoded"
