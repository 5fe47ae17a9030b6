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

# shift and capture at 40 ns, with the tester's quarter of the period at every pin
[[timing.port]]
name = ["scan_en", "scan_in", "adc_data", "adc_strobe", "adc_heartbeat", "cal_in_data", "cal_in_valid", "link_ready", "paddr", "psel", "penable", "pwrite", "pwdata"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out", "cal_out_data", "cal_out_valid", "link_data", "link_valid", "prdata", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 10.0]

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

[[coverage.exclude]]
module = "zs_apb"
text = ["else if (!ack_seen) begin"]
reason = "ack_seen is high in APB_IDLE only when an acknowledge reaches the APB side after it gave up waiting for the core on core_up low, since every other way out of APB_WAIT passes APB_DRAIN until ack_seen falls. An APB reset clears the acknowledge synchronizer and holds it until two pclk edges after preset_n rises, while the core side drops ack_flag_q within three clk cycles of the request falling. The core side raises ack_flag_q only while its synchronized request is high, which ends within three clk cycles of the request flag falling at the give-up, so the acknowledge is sampled at most at the next pclk edge and ack_seen is low again three edges after the give-up. core_up follows rst_n two pclk edges late in both directions, and rst_n is low for at least four pclk cycles, so core_up stays low from the give-up edge for at least three more edges, and an access in APB_IDLE that meets ack_seen high meets core_up low first."

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "paddr[0]", "paddr[1]"]
reason = "the APB data bus is 32 bits wide and no register holds more than 12 written bits; registers are word-aligned, so the two low address bits are not decoded"

[[allow]]
what = "constant_output"
names = ["prdata[18]", "prdata[19]", "prdata[21]", "prdata[23]", "prdata[24]", "prdata[26]", "prdata[29]", "prdata[31]"]
reason = "only the ID register drives the upper half of prdata, and these bits of its constant value are 0"

# clock and reset crossings, all inside the APB bridge and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_flag_q", "u_apb.ack_flag_q"]
reason = "four-phase request and acknowledge flags, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clear_sync.meta_q", "u_apb.u_core_up_sync.meta_q", "u_reset_sync.meta_q", "u_reset_sync.sync_q"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through two-flop synchronizers in the core domain, and the APB side and the clear of the link and calibration valids take it as data through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through a two-flop synchronizer"

# In shift mode scan_en is free, so the synchronizers' functional path is live there too, and the resets
# reach the same two-flop synchronizers as in func.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clear_sync.meta_q", "u_apb.u_core_up_sync.meta_q", "u_reset_sync.meta_q", "u_reset_sync.sync_q"]
modes = ["shift"]
reason = "the core reset asserts asynchronously and is released through two-flop synchronizers in both domains, as in func"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb.u_preset_sync.meta_q", "u_apb.u_preset_sync.sync_q"]
modes = ["shift"]
reason = "the APB reset asserts asynchronously and is released through a two-flop synchronizer, as in func"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_hold_addr", "u_apb.req_hold_write", "u_apb.req_hold_wdata"]
reason = "held on the APB side from before the request flag rises until the acknowledge is seen; the core side loads them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.resp_hold_rdata", "u_apb.resp_hold_err"]
reason = "held on the core side from before the acknowledge flag rises until the request falls; the APB side loads them when its synchronized acknowledge rises"

# committed hand-off views, made again by make views before sign-off
[[rebuilt]]
committed = "views/zs_core/*.lef"
built = "build/views/zs_core/*.lef"

[[rebuilt]]
committed = "views/zs_core/*.lib"
built = "build/views/zs_core/*.lib"

# broken copies of the channel mask in the top, each of which the bench must fail

# shadow refusal ends at word 11, so a CHANNEL_MASK write lands while a commit is pending (E1)
[[fault]]
patch = "tests/cases/faults/apb_refusal_below_11.patch"
fails = "bench"

# a refused CHANNEL_MASK write still reaches the partitions (E1)
[[fault]]
patch = "tests/cases/faults/apb_forwards_refused_mask.patch"
fails = "bench"

# the capture's strobe flop left without reset, so a strobe sampled at the edge where the partition's reset
# takes hold is taken again as the reset ends
[[fault]]
patch = "tests/cases/faults/capture_strobe_no_reset.patch"
fails = "bench"

# the bridge's flops see the core reset fall at any moment against pclk
[[fault]]
name = "apb_core_up_async"
build = "openroad -exit -no_init -threads 1 tests/cases/faults/apb_core_up_async.tcl"
fails = "crossings"
