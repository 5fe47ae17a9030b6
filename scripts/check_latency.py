#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
os.chdir(root)
mutate = os.environ.get("MUTATE", "")
design = os.environ.get("DESIGN", "design.json")
out = Path("build/own_checks") / ("latency_" + mutate if mutate else "latency")
bench = Path("scripts/check_latency.sv")


def fail(text):
    print(f"FAIL: {text}")
    print("check_latency: FAIL")
    sys.exit(1)


# a late copy of every ADC input of u_part1, and four more stations on its stream
ADC_STAGE = """    reg [79:0] adc_late_data;
    reg        adc_late_strobe;
    reg        adc_late_heartbeat;

    always @(posedge clk) begin
        adc_late_data <= adc_data[159:80];
        adc_late_strobe <= adc_strobe;
        adc_late_heartbeat <= adc_heartbeat;
    end

"""

STREAM_DIRECT = """    assign queue_data[95:32] = part_stream_data[95:32];
    assign queue_valid[2:1] = part_stream_valid[2:1];
    assign part_stream_ready[2:1] = queue_ready[2:1];
"""

STREAM_STAGES = """    assign queue_data[95:64] = part_stream_data[95:64];
    assign queue_valid[2] = part_stream_valid[2];
    assign part_stream_ready[2] = queue_ready[2];

    wire [159:0] late_data;
    wire [4:0]   late_valid;
    wire [4:0]   late_ready;

    assign late_data[31:0] = part_stream_data[63:32];
    assign late_valid[0] = part_stream_valid[1];
    assign part_stream_ready[1] = late_ready[0];

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : g_late
            zs_station u_late (
                .clk       (clk),
                .rst_n     (top_rst_n),
                .in_data   (late_data[32*stage +: 32]),
                .in_valid  (late_valid[stage]),
                .in_ready  (late_ready[stage]),
                .out_data  (late_data[32*stage+32 +: 32]),
                .out_valid (late_valid[stage+1]),
                .out_ready (late_ready[stage+1])
            );
        end
    endgenerate

    assign queue_data[63:32] = late_data[159:128];
    assign queue_valid[1] = late_valid[4];
    assign late_ready[4] = queue_ready[1];
"""


# a fourth station on the calibration pass-through
CAL_DIRECT = """    assign cal_out_data = cal_pin_data;
    assign cal_out_valid = cal_pin_valid;
"""

CAL_STAGE = """    reg [63:0] cal_late_data;
    reg        cal_late_valid;

    always @(posedge clk) begin
        cal_late_data <= cal_pin_data;
        cal_late_valid <= cal_pin_valid;
    end

    assign cal_out_data = cal_late_data;
    assign cal_out_valid = cal_late_valid;
"""


def replace_once(text, old, new, what, name="zs_core.v"):
    if text.count(old) != 1:
        fail(f"mutation: {what} not found exactly once in {name}")
    return text.replace(old, new)


def mutate_core(path):
    text = path.read_text()
    head, separator, tail = text.partition("    zs_part u_part1 (")
    if not separator:
        fail("mutation: no u_part1 in zs_core.v")
    instance, end, rest = tail.partition(");")
    instance = replace_once(instance, "(adc_data[159:80])", "(adc_late_data)", "adc_data of u_part1")
    instance = replace_once(instance, "(adc_strobe)", "(adc_late_strobe)", "adc_strobe of u_part1")
    instance = replace_once(instance, "(adc_heartbeat)", "(adc_late_heartbeat)", "adc_heartbeat of u_part1")
    text = head + ADC_STAGE + separator + instance + end + rest
    text = replace_once(text, STREAM_DIRECT, STREAM_STAGES, "the direct stream of u_part1 and u_part2")
    path.write_text(text)


def mutate_calpipe(path):
    text = replace_once(path.read_text(), CAL_DIRECT, CAL_STAGE, "the outputs of the pin station", "zs_calpipe.v")
    path.write_text(text)


# inputs
if mutate not in ("", "stages"):
    fail(f"unknown MUTATE={mutate} (stages)")
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
try:
    rtl = [Path(name) for name in json.loads(Path(design).read_text())["files"]]
except (OSError, ValueError, KeyError) as error:
    fail(f"no RTL list in {design} ({error})")
sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
models = [sram / "RM_IHPSG13_1P_256x48_c2_bm_bist.v", sram / "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
          sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
for path in rtl + models + [bench]:
    if not path.is_file():
        fail(f"missing {path}")

shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)

# deliberate damage, in a copy of the RTL
if mutate == "stages":
    copy = out / "rtl"
    copy.mkdir()
    for path in rtl:
        shutil.copy(path, copy / path.name)
    rtl = [copy / path.name for path in rtl]
    mutate_core(copy / "zs_core.v")
    mutate_calpipe(copy / "zs_calpipe.v")
    print(f"mutate: u_part1 takes its ADC inputs one cycle late and its stream passes four more stations, in {copy}")
    print(f"mutate: the calibration pass-through has a fourth station, in {copy / 'zs_calpipe.v'}")

print(f"read: {len(rtl)} RTL files from {design}, {bench}")
print(f"read: SRAM and clock gate models of the kit in {sram} and {cells}")

# build and run
# The kit's cell models carry timing checks that Icarus cannot parse, so specify blocks are left out.
image = out / "latency.vvp"
build = subprocess.run(["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "zs_core_latency_tb",
                        "-o", str(image), str(bench)] + [str(path) for path in rtl + models],
                       capture_output=True, text=True)
(out / "compile.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    for line in (build.stdout + build.stderr).splitlines():
        if "sorry: ifnone" not in line:
            print(line)
    fail(f"Icarus build, see {out / 'compile.log'}")

try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
except subprocess.TimeoutExpired:
    fail("simulation did not end within 600 s")
(out / "sim.log").write_text(run.stdout + run.stderr)
lines = run.stdout.splitlines()
for line in lines:
    if line.startswith(("latency:", "FAIL")):
        print(line)

verdicts = [line for line in lines if line.startswith("LATENCY ")]
adc_lines = [line for line in lines if line.startswith("latency: adc")]
stream_lines = [line for line in lines if line.startswith("latency: stream")]
cal_lines = [line for line in lines if line.startswith("latency: calibration")]
if run.returncode != 0 or not verdicts:
    fail(f"no verdict from the bench, exit {run.returncode}, see {out / 'sim.log'}")
if verdicts[-1] != "LATENCY PASS":
    fail(f"{verdicts[-1]}, see {out / 'sim.log'}")
if len(adc_lines) != 4 or len(stream_lines) != 4:
    fail(f"{len(adc_lines)} ADC and {len(stream_lines)} stream figures, 4 of each expected")
if len(cal_lines) != 1:
    fail(f"{len(cal_lines)} calibration figures, 1 expected")
print("check_latency: PASS")
