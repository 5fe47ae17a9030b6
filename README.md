# TPC zero-suppression core

The zero-suppression core of a 32-channel continuous-readout TPC front-end ASIC, in IHP SG13G2 at 120 MHz.
It subtracts time-bin pedestals from 32 channels of 10-bit samples at 10 MS/s, filters them with a FIR,
tracks each channel's baseline and keeps only clusters above a threshold, with three pre-samples and two
post-samples. Four identical channel partitions (`zs_part`, 8 channels each) feed a top (`zs_core`) that
merges their clusters with time-frame headers into a 1,024-word output buffer and a 32-bit valid/ready link
stream. Configuration and pedestal loading come through APB on a 20 MHz clock. The block is a 4:1 strip
under the ADC row, with 14 SRAMs.

![placed top level](runs/zs_core_place.png)

**Status: not signed off.** The design is at the trial netlist: RTL, bench, constraints and both levels
through placement. Clock trees, routing, GDS and the full sign-off have not been run yet. What is open
is listed in `signoff/pending` and below.

## Targets and results

| target | goal | measured | run, commit |
|---|---|---|---|
| throughput, 32 channels | at least 320 MS/s | 320.01 MS/s | bench `test=workload`, 804e78e |
| calibration pass-through latency | exactly 3 cycles | 3 cycles | bench, every run, 804e78e |
| bench runs | at most 12, under 40 s | 11 runs, 51 s in `signoff` (build included) | `signoff --only bench`, 804e78e |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 24 of 30 (miss), control passed | `signoff --only mutants` at `zs_core`, 804e78e |
| line and branch coverage | 90% | not run yet | |
| partition size | about 16,000 cells | 14,650 synthesized, 17,206 placed | place_3, 804e78e |
| top's own size | about 11,000 cells | 5,420 synthesized, 7,784 placed (off plan) | place_3, 804e78e |
| `FIR_TAPS` | 4 to 8, nearest 16,000 cells placed | 4 | taps_count, a92e210 |
| partition utilization | 52% | 52.07% at the floorplan, 53.43% placed | place_3, 804e78e |
| partition outline | width set by the channel pitch | 1190 x 918.54 um | place_3, 804e78e |
| die | 4:1 strip | 4889.36 x 1283.54 um | place_3, 804e78e |
| placed setup WNS, slow corner, partition | at least -0.42 ns | +0.679 ns, TNS 0 | place_3, 804e78e |
| placed setup WNS, slow corner, top | at least -0.42 ns | +0.480 ns, TNS 0 | place_3, 804e78e |
| global-route overflow after placement | 0 | 0 at both levels | place_3, 804e78e |
| hold at the fast corner, routed timing, drop, DRC, LVS | sign-off | not run yet | |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, the clock gate and synchronizers are behind wrappers |
| `tb/` | reference model (`zs_model.sv`) and the self-checking top-level bench `zs_core_tb` |
| `tests/cases/` | test inputs that the project writes |
| `constraints/` | SDC per level and mode (`func`, `shift`) and a flow SDC per level |
| `flow/` | ORFS synthesis configuration per level and the project's own Tcl stages |
| `scripts/` | the floorplan and scan check, the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off of record: only `SIGNOFF PASS` counts as
signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

`make ci` is the test command. It runs `signoff run --only lock,design,bench` on both levels (with mutants
at the top), the partition's flow through global placement with the constraint check, `signoff run
--early` on each level, and the floorplan and scan check, which must also fail on a damaged copy. `.ci/run`
calls it.

Each stage writes a database under `build/` and is redone when the content of its inputs changes:

    make synth-part floorplan-part pdn-part place-part
    make abstract-part synth-core floorplan-core pdn-core place-core
