# TPC zero-suppression core

The zero-suppression core of a 32-channel continuous-readout TPC front-end ASIC, in IHP SG13G2 at 120 MHz.
It subtracts time-bin pedestals from 32 channels of 10-bit samples at 10 MS/s, filters them with a FIR,
tracks each channel's baseline and keeps only clusters above a threshold, with three pre-samples and two
post-samples. Four identical channel partitions (`zs_part`, 8 channels each) feed a top (`zs_core`) that
merges their clusters with time-frame headers into a 1,024-word output buffer and a 32-bit valid/ready link
stream. Configuration and pedestal loading come through APB on a 20 MHz clock. The block is a 4:1 strip
under the ADC row, with 14 SRAMs.

![routed top level](runs/zs_core_final.png)

**Status: release 1.1** (release commit `RELEASE_COMMIT`, release run RELEASE_RUN). A clean clone of that
commit beside the checkout ran `make signoff SIGNOFF_FLAGS=--release`: both levels to GDS, `SIGNOFF PASS
zs_part` and `SIGNOFF PASS zs_core` with the release bars and the record check, and every own script and
the hand-off in the same make. The run of record is RECORD_RUN, from a clean clone of commit `RECORD_SOURCE`
with an empty build folder. Release 1.1 fixes six faults found in a reading of release 1.0 (scan timing as
the tester drives it, the clock trunk and H, antenna data in the LEF views, the supply hand-off, a test of
scan test followed by reset, and the drive of the station registers), each with its row in
`doc/design_review.rst` and its change in the release notes. The RTL is frozen at commit `9cfe990`
(partition 1190 x 922.32 um at 51.93% at the floorplan). `signoff/pending` is empty. The release notes and
the integration notes in `doc/` are written from RELEASE_RUN, and `views/manifest.tsv` gives the size and
SHA-256 of every hand-off file of that run, which a rebuild reproduces. Release 1.0 stays buildable from the
tag `v1.0`.

## Targets and results

| target | goal | measured | run, commit |
|---|---|---|---|
| throughput, 32 channels | at least 320 MS/s | 320.01 MS/s | bench `test=workload`, 804e78e |
| calibration pass-through latency | exactly 3 cycles | 3 cycles | bench, every run, 804e78e |
| bench runs | at most 12, under 40 s | 12 runs, 5.7 s in Verilator (release_1: 11 runs) | `signoff --only bench` and its runs repeated one after another, 4b42a49 |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | `zs_core` 26 of 30 and 20 of 20, `zs_part` 28 of 30 and 18 of 20 (release_1: 17 of 20) | `signoff --only design,bench,gatesim,coverage,mutants` on release_1's netlists, 4b42a49 |
| line and branch coverage | 90% | lines 100% at both levels; branches 99.59% partition, 99.78% top (2 exclusions with reasons) | `signoff`, release_1, 03c3e98 |
| partition size | about 16,000 cells | 14,650 synthesized, 17,206 placed | place_3, 804e78e |
| top's own size | about 11,000 cells | 5,420 synthesized, 7,784 placed (off plan) | place_3, 804e78e |
| `FIR_TAPS` | 4 to 8, nearest 16,000 cells placed | 4 | taps_count, a92e210 |
| partition utilization | 52% | 52.07% at the floorplan, 53.43% placed | place_3, 804e78e |
| partition outline | width set by the channel pitch; at most 1,097,600 um2 | 1190 x 922.32 um, 1,097,560.8 um2 | `signoff` goal, release_1, 03c3e98 |
| die | 4:1 strip; at most 6,294,200 um2 | 4889.36 x 1287.32 um, 6,294,170.9 um2 | `signoff` goal, release_1, 03c3e98 |
| placed setup WNS, slow corner, partition | at least -0.42 ns | +0.679 ns, TNS 0 | place_3, 804e78e |
| placed setup WNS, slow corner, top | at least -0.42 ns | +0.480 ns, TNS 0 | place_3, 804e78e |
| global-route overflow after placement | 0 | 0 at both levels | place_3, 804e78e |
| partition utilization, routed | 52% at the floorplan | 51.93% at the floorplan, 56.74% routed (clock tree, hold and port buffers added) | release_1, 03c3e98 |
| partition sign-off | SIGNOFF PASS | PASS, 31 checks with the release bars and the record | `make signoff SIGNOFF_FLAGS=--release`, release_1, 03c3e98 |
| top sign-off | SIGNOFF PASS | PASS, 32 checks with the release bars and the record | `make signoff SIGNOFF_FLAGS=--release`, release_1, 03c3e98 |
| partition setup / hold slack | 0 or more | +0.412 ns slow / +0.038 ns fast | `signoff`, release_1, 03c3e98 |
| partition static drop | 1.5% | 0.078% | `signoff`, release_1, 03c3e98 |
| top setup / hold slack | 0 or more | +0.324 ns slow / +0.084 ns fast | `signoff`, release_1, 03c3e98 |
| top static drop | 1.4% | 0.370% | `signoff`, release_1, 03c3e98 |
| DRC, LVS | clean | 0 and clean at both levels | `signoff`, release_1, 03c3e98 |
| clock-pin slew at typical | at most 150 ps | 44.8 ps partition, 50.8 ps top | `signoff`, release_1, 03c3e98 |
| boundary skew and OCV | 0.4 ns | 0.111 + 0.184 = 0.295 ns slow, 0.145 ns fast | `make clock-skew-core`, release_1, 03c3e98 |
| scan chains | at most 1,000 flops, one clock | 28 chains, 15,577 flops, all flushed | `make scan-flush` on the routed databases, release_1, 03c3e98 |
| flat timing, both levels linked | 0 or more | func +0.324 ns setup slow, +0.043 ns hold fast; shift +0.609 / +0.043 ns | `make flat-timing`, release_1, 03c3e98 |
| `scan_en` timed in shift | budgeted at both levels | 0.0 to 0.7 ns from the mean clock arrival at the top, 20.00 ns at the partition pin; shift setup +0.530 ns top, +12.685 ns partition | `signoff`, release_1, 03c3e98 |
| top clock insertion, slow corner | shortest trunk that meets skew | top registers 3.149 to 3.317 ns after the pin (route_3: 3.91 to 4.29) | `make clock-skew-core`, release_1, 03c3e98 |
| long buses | as the specification plans | 20 buses, 19 stations in their boxes, 18 budget rows, no difference | `make bus-plan`, release_1, 03c3e98 |
| stricter antenna deck | no net over 200 | 0 items at both levels | `make antenna-strict`, release_1, 03c3e98 |
| top gate-level simulation | all runs pass | 22 of 22 | `signoff`, release_1, 03c3e98 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, the clock gate and synchronizers are behind wrappers |
| `tb/` | reference model (`zs_model.sv`), the self-checking top-level bench `zs_core_tb` and the four-state reset bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) and a flow SDC per level |
| `flow/` | ORFS synthesis configuration per level and the project's own Tcl stages |
| `scripts/` | the floorplan and scan check, scan flush, own checks, flat timing, bus plan, layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, bus plan, integration notes, release notes |
| `runs/` | table of runs, run records, layout pictures |
| `views/` | LEF and Liberty views of both levels and the manifest of the hand-off files, generated by `make views` and `make handoff` |

## Tools

The project needs the installed `signoff` command (the sign-off of record: only `SIGNOFF PASS` counts as
signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

`make ci` is the test command, and `.ci/run` calls it. It takes about 10 minutes on 8 threads and runs:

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
| `check-latency` | ADC pins to each partition's first register (at most 4 cycles, equal on all 32 channels), each partition's stream to the link pins with the buffer empty (at most 8), and the calibration pass-through (exactly 3 on every bit) |
| `check-util` | partition utilization against the floorplan's 52% |
| `check-tm2` | 5 um beside TopMetal2 lines wider than 5 um over parallel runs of more than 50 um |
| `scan-flush` | every chain of both levels shifted in a gate-level Verilator run, flop by flop |
| `scan-reset-gates` | the routed netlists of both levels with random data shifted into every chain and `test_mode` high, then `rst_n` low while `test_mode` falls, then traffic: no SRAM enable while `test_mode` is high, every reset station low at the release, all partitions and the top out of reset in one cycle with equal counters, and the first link word the frame-0 header with the reset flag |
| `lef-antenna-bad` | the antenna annotation of the LEF views on a three-pin case and six damaged inputs, each of which must be refused |
| `flat-timing` | both levels linked flat, `func` and `shift` at the slow and fast corner, one session each |
| `bus-plan` | every bus over 500 um traced in the top's routed database, compared with the plan of the specification's "Long buses" section (station boxes, layers, longest bit and segment, repeaters, latency, slack over both modes), and every partition port budget checked against the top's routed path, written to `doc/bus_plan.rst` |
| `antenna-strict` | the kit's antenna deck made stricter at run time (a diode that only a higher metal joins is not counted) on both levels' final GDS; any net over the ratio of 200 fails |
| `handoff-timing` | the top timed in a plain OpenSTA session from the hand-off files alone, against the sign-off figures |
| `pin-table` | the pin table of `doc/integration.rst` against the top's LEF |

Each stage writes a database under `build/` and is redone when the content of its inputs changes:

    make synth-part floorplan-part pdn-part place-part
    make abstract-part synth-core floorplan-core pdn-core place-core
    make cts-part route-part finish-part abstract-part
    make cts-core route-core finish-core

`make signoff` takes both levels from their RTL to GDS (the partition's finish, its views, the top's finish,
each in a make of its own), builds the LEF and Liberty views that sign-off compares with the committed ones
in `views/`, runs `signoff run` on the partition and then on the top (into `build/signoff/`;
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), then the project's own checks, the scan flush, the
clock skew measurement, the scan test and reset run, flat timing, the bus plan and the stricter antenna deck
on the routed databases, and `make handoff`, which collects GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of both levels
under `build/handoff/` with a manifest, and times the top from those files alone. The Liberty views are
timing models written one corner a session, and the LEF views carry the antenna areas of every pin. The GDS
files and the hand-off SPEF carry no date, so a rebuild reproduces the manifest. Every step runs, and the target fails at the end if any
failed. `make integration-notes RUN=name` then writes the tables of `doc/integration.rst` and
`doc/release_notes.rst` from that run, and `make handoff-manifest` copies its manifest to `views/`.

## Open items

- The LEF views of both levels carry no antenna areas, so the top's sign-off antenna check does not reach
  the partition's inputs, and the chip's router cannot judge nets to the block's pins. The stricter
  antenna deck reads both GDS files instead, and the integration notes give the cells on every top port
  with their gate and diffusion areas (`make port-cells`).
- At a release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules, and density
  is not checked, since the block carries no metal fill.
- The station registers are fixed, and repair never resizes a fixed cell, so a station that drives a long
  wire keeps `sg13g2_sdfrbpq_1`: in release_1 the last reset station, `reset_top_local_n`, drives 157 fF at a
  0.99 ns slew before its buffer tree (recovery slack +3.03 ns). Sizing the stations up before they are
  fixed was not tried.
- The `scan_en` budget counts from the mean clock arrival at the top's registers, as every port budget
  does, so its window at the `clk` pin moves with the corner; the integration notes give it per corner.
- `make route-refusals-bad` is not part of `make signoff`. Its commands ran on release_1's partition at
  commit `078d1c4`, each damage refused as it must: one detailed-routing iteration (1,564 DRC markers),
  no detailed routing in the finish stage, no repair in the finish stage (slew missed at 4 pins), and
  no antenna repair (0 DRC markers and 21 antenna violations, so the antenna count refused alone).
- An extraction open at an antenna diode (route_2's `scan_en`) is not prevented by the flow. The finish
  stage's check reads slew, capacitance, fanout, setup and hold but not the parasitics' completeness;
  sign-off's parasitics check finds it.
- The bus plan counts a planned layer that carries no wire as a difference, so buses that route alike but
  not on the same layers need rows of their own (the streams of `u_part1` and `u_part2`).
- The top's own logic places as 10,265 cells against the plan's 11,000 (5,474 synthesized); the partition
  places as 18,927 against 16,000 at `FIR_TAPS` = 4. Neither is padded or cut.
- The eight mutants left alive by the bench at `4b42a49` were each traced through the RTL and the
  interface, and none has an output that a short run can change. Two need the
  16-bit DAMAGED counter to reach its saturation, about 65,500 damaged clusters. The other six change
  nothing that the interface lets an output show: a register that is cleared within the minimum reset
  length although it has no reset of its own (`block_owned` of one cluster row, the baseline's
  `a_valid`), a payload stage that equals the one read while strobes are at least 12 cycles apart, an
  index bit read only with channel 0, SRAM writes under `test_mode` that only a core reset can follow,
  and extra ring SRAM reads whose data are not used. The DAMAGED counter's bit 7, alive in release_1, is
  caught since `4b42a49` by the run `test=damage`, which is not part of release 1.0.
- One coverage exclusion (`zs_apb`, the idle state's wait for a stale acknowledge) holds only for resets of
  at least the minimum length of the interface.
