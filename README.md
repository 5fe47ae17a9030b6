# TPC zero-suppression core

The zero-suppression core of a 32-channel continuous-readout TPC front-end ASIC, in IHP SG13G2 at 120 MHz.
It subtracts time-bin pedestals from 32 channels of 10-bit samples at 10 MS/s, filters them with a FIR,
tracks each channel's baseline and keeps only clusters above a threshold, with three pre-samples and two
post-samples. Four identical channel partitions (`zs_part`, 8 channels each) feed a top (`zs_core`) that
merges their clusters with time-frame headers into a 1,024-word output buffer and a 32-bit valid/ready link
stream. Configuration and pedestal loading come through APB on a 20 MHz clock. The block is a 4:1 strip
under the ADC row, with 14 SRAMs.

![routed top level](runs/zs_core_final.png)

**Status: not signed off at the frozen RTL.** The RTL is frozen at commit `9cfe990` (partition 1190 x
922.32 um at 51.93% at the floorplan and 56.70% routed, die 4889.36 x 1287.32 um). Both levels are routed
to GDS by the project's own stages, and the sign-off command has run in full on each. The layouts of the
frozen RTL (run route_2) pass 26 checks at the partition and 28 at the top, and miss two partition items
and one top item, listed in `signoff/pending`. The layouts one RTL
change earlier (run route_1, RTL `904890f`) passed sign-off at the partition (`SIGNOFF PASS zs_part`), and
the top passed 29 checks; its level check failed only because the partition's RTL changed to the frozen
one during that run.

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
| partition outline | width set by the channel pitch | 1190 x 918.54 um | route_1, e1f234b |
| die | 4:1 strip | 4889.36 x 1283.54 um | route_1, e1f234b |
| placed setup WNS, slow corner, partition | at least -0.42 ns | +0.679 ns, TNS 0 | place_3, 804e78e |
| placed setup WNS, slow corner, top | at least -0.42 ns | +0.480 ns, TNS 0 | place_3, 804e78e |
| global-route overflow after placement | 0 | 0 at both levels | place_3, 804e78e |
| partition utilization, routed | 52% at the floorplan | 57.01% (clock tree, hold and port buffers added) | route_1, e1f234b |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | `signoff --record`, 70b9671 |
| partition setup / hold slack | 0 or more | +0.179 ns slow / +0.037 ns fast | `signoff`, 70b9671 |
| partition static drop | 1.5% | 0.076% | `signoff`, 70b9671 |
| top setup / hold slack | 0 or more | +0.450 ns slow / +0.067 ns fast | `signoff`, route_1 |
| top static drop | 1.4% | 0.329% | `signoff`, route_1 |
| DRC, LVS | clean | 0 and clean at both levels | `signoff`, route_1 |
| boundary skew and OCV | 0.4 ns | 0.101 + 0.289 = 0.390 ns slow, 0.178 ns fast | `make clock-skew-core`, route_1 |
| scan chains | at most 1,000 flops, one clock | 28 chains, 15,577 flops, longest 585, all flushed | `make scan-flush` on the routed databases, route_1 |
| top gate-level simulation | all runs pass | 22 of 22 with the partition checks starting at reset (`904890f`) | `signoff`, route_1 |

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
| `bus-plan` | every bus over 500 um traced in the top's database and written to `doc/bus_plan.rst` (now from route_1's routed top) |

Each stage writes a database under `build/` and is redone when the content of its inputs changes:

    make synth-part floorplan-part pdn-part place-part
    make abstract-part synth-core floorplan-core pdn-core place-core
    make cts-part route-part finish-part abstract-part
    make cts-core route-core finish-core

`make signoff` takes both levels from their RTL to GDS, runs `signoff run` on the partition and then on the
top (into `build/signoff/`), then the project's own checks, the scan flush, the clock skew measurement,
flat timing and the bus plan on the routed databases, and `make handoff`, which collects GDS, LEF,
Liberty, netlists, SPEF and SDC of both levels under `build/handoff/`. The top is handed over with its
LEF abstract, netlist and SPEF; it has no Liberty view of its own.

## Open items

- In the partition layout of the frozen RTL, `scan_en` is not fully extracted (it carries 12 antenna
  diodes from the routing stage's repair) and six pedestal SRAM data inputs reach 0.778 ns of slew
  against 0.595 ns at the slow corner (see `signoff/pending`).
- The stricter antenna deck ran on route_1's top GDS (0 violations; the top's clock stage puts antenna
  cells beside the partitions' inputs) but not on route_2's. The sign-off antenna check passes at both
  levels in both runs.
- `make signoff` has not been run end to end in one command; its steps were run one by one, and the bus
  plan still comes from route_1's routed top.
- The routing stage's refusal of a database with overflow has been seen to fail on a damaged input
  (`make route-part-mutated`); its other refusals (missed timing, DRC, antennas) and the finish stage's
  repair check have not.
- The top's own logic places as 10,261 cells against the plan's 11,000 (5,474 synthesized); the partition
  places as 18,778 against 16,000 at `FIR_TAPS` = 4. Neither is padded or cut.
- Mutants left alive are listed in the sign-off reports: the saturation of the 16-bit DAMAGED counter,
  which needs 65,535 events, and changes that no output can show.
- One coverage exclusion (`zs_apb`, the idle state's wait for a stale acknowledge) holds only for resets of
  at least the minimum length of the interface.
