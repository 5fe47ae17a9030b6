include = "signoff/zs_part.limits.toml"
# bench builds and tool runs take longer on a loaded machine
patience = 2
design = "designs/zs_part.json"

[files]
synth = "build/zs_part/synth.v"
odb = "build/zs_part/final.odb"
gds = "build/zs_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zs_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zs_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the output SRAMs of the top, which the bench instantiates around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# port budgets: the partition's share of each boundary path, from the Budgets table of the specification
[[timing.port]]
name = ["adc_data"]
modes = ["func"]
input_ns = [0.0, 4.20]

[[timing.port]]
name = ["adc_strobe", "adc_heartbeat"]
modes = ["func"]
input_ns = [0.0, 5.00]

[[timing.port]]
name = ["stream_data", "stream_valid", "cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 5.60]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 6.30]

[[timing.port]]
name = ["stream_ready", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_apply", "rst_n"]
modes = ["func"]
input_ns = [0.0, 4.60]

[[timing.port]]
name = ["adc_data", "adc_strobe", "adc_heartbeat", "stream_ready", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_apply", "rst_n", "scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["stream_data", "stream_valid", "cfg_ack", "cfg_rdata", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# coverage exclusions, each reached by no input in functional mode
[[coverage.exclude]]
module = "zs_baseline"
text = ["committed = commit_overflow ?"]
reason = "The 13-bit sum of the 12-bit baseline and the oldest live 9-bit update never leaves the 12-bit range, so the saturation of step 5b of \"Processing of one channel\" in \"Interface of the zero-suppression core\" has no input. An update u[n] is f[n] - E[n] limited to STEP, so E[n] + u[n] lies between E[n] and f[n], and f is the saturated 12-bit filter output. While no non-zero update is discarded, the baseline at the commit of u[n] equals E[n], so the sum is E[n] + u[n] = E[n+1], which stays in -2048 to 2047 by induction from B = 0 with no update after reset. A non-zero update is discarded only when a later sample is above, and step c then discards every other pending update, which restarts the chain at E = B. The sum is formed the same way for member samples, whose result is not used."


# committed hand-off views, made again by make views before sign-off
[[rebuilt]]
committed = "views/zs_part/*.lef"
built = "build/views/zs_part/*.lef"

[[rebuilt]]
committed = "views/zs_part/*.lib"
built = "build/views/zs_part/*.lib"

# broken copies of the channel mask in the partition, each of which the bench must fail

# membership gated by the mask in use, so an open run is cut when the mask takes effect (E2)
[[fault]]
patch = "tests/cases/faults/member_gated_by_mask.patch"
fails = "bench"

# baseline frozen while the channel is masked (E3)
[[fault]]
patch = "tests/cases/faults/baseline_frozen_masked.patch"
fails = "bench"

# b_above ignores the mask in use (E4)
[[fault]]
patch = "tests/cases/faults/above_ignores_mask.patch"
fails = "bench"

# shadow CHANNEL_MASK left without reset (E5)
[[fault]]
patch = "tests/cases/faults/shadow_mask_no_reset.patch"
fails = "bench"

# mask in use left without reset (E5)
[[fault]]
patch = "tests/cases/faults/active_mask_no_reset.patch"
fails = "bench"

# shadow and mask in use cleared by preset_n, through a partition port that the top drives (E5)
[[fault]]
patch = "tests/cases/faults/mask_reset_by_preset.patch"
fails = "bench"

# the capture's strobe flop left without reset, so a strobe sampled at the edge where the partition's reset
# takes hold is taken again as the reset ends
[[fault]]
patch = "tests/cases/faults/capture_strobe_no_reset.patch"
fails = "bench"

# a run loses its fifth part, so an unmasked hot channel costs the other channels nothing (E4, hot channel)
[[fault]]
patch = "tests/cases/faults/hot_run_dropped.patch"
fails = "bench"
