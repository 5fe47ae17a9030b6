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
| bench runs | at most 12, under 40 s | 11 runs, 7.1 s in Verilator | `signoff --only bench`, 823bf3e |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | `zs_core` 26 of 30 and 20 of 20, `zs_part` 28 of 30 and 17 of 20 | `signoff --only mutants`, d2cab9a |
| line and branch coverage | 90% | 100% and 100% at both levels (2 exclusions with reasons) | `signoff --only coverage`, d2cab9a |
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
| `tb/` | reference model (`zs_model.sv`), the self-checking top-level bench `zs_core_tb` and the four-state reset bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) and a flow SDC per level |
| `flow/` | ORFS synthesis configuration per level and the project's own Tcl stages |
| `scripts/` | the floorplan and scan check, scan flush, own checks, flat timing, bus plan, layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, bus plan |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off of record: only `SIGNOFF PASS` counts as
signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

`make ci` is the test command, and `.ci/run` calls it. It takes about 9 minutes on 8 threads and runs:

| step | what it runs |
|---|---|
| `ci-function` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `ci-assertions` | the same bench built with Verilator's `--assert`, which the sign-off build leaves out, every run |
| `ci-views`, `ci-flow` | the partition's flow through placement, its views, the top's synthesis and `check-sdc` (every mode at both levels in OpenSTA; any warning fails) |
| `ci-early` | `signoff run --early` on the placed partition and on the synthesized top |
| `ci-floorplan` | `scripts/check_floorplan.tcl` on the placed partition, and on a damaged copy, which must fail |
| `ci-scan` | the scan flush of the partition's chains, and a damaged netlist, which must fail |
| `ci-own` | the project's own checks (below) and their damaged inputs, which must fail |

The project's own checks cover what the sign-off command does not measure:

| target | check |
|---|---|
| `check-xprop` | four-state Icarus run: no unknown `link_valid`, `cal_out_valid`, `pready` or `pslverr` after either reset |
| `check-latency` | ADC pins to each partition's first register (at most 4 cycles, equal on all 32 channels) and each partition's stream to the link pins with the buffer empty (at most 8) |
| `check-util` | partition utilization against the floorplan's 52% |
| `check-tm2` | 5 um beside TopMetal2 lines wider than 5 um over parallel runs of more than 50 um |
| `scan-flush` | every chain of both levels shifted in a gate-level Verilator run, flop by flop |
| `flat-timing` | both levels linked flat, `func` and `shift` at the slow and fast corner, one session each |
| `bus-plan` | every bus over 500 um traced in the top's database and written to `doc/bus_plan.rst` |

Each stage writes a database under `build/` and is redone when the content of its inputs changes:

    make synth-part floorplan-part pdn-part place-part
    make abstract-part synth-core floorplan-core pdn-core place-core
