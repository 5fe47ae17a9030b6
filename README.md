# TPC zero-suppression core

The zero-suppression core of a 32-channel continuous-readout TPC front-end ASIC, in IHP SG13G2 at 120 MHz.
It subtracts time-bin pedestals from 32 channels of 10-bit samples at 10 MS/s, filters them with a FIR,
tracks each channel's baseline and keeps only clusters above a threshold, with three pre-samples and two
post-samples. Four identical channel partitions (`zs_part`, 8 channels each) feed a top (`zs_core`) that
merges their clusters with time-frame headers into a 1,024-word output buffer and a 32-bit valid/ready link
stream. Configuration and pedestal loading come through APB on a 20 MHz clock. The block is a 4:1 strip
under the ADC row, with 14 SRAMs.

![routed top level](runs/zs_core_final.png)

**Status: release 1.1** (commit `5f3a898`, release run release_1_1; release 1.0 is commit `03c3e98`).
Release 1.1 fixes five of six faults found in a reading of release 1.0: scan timing as the
tester drives it, antenna data in the LEF views, the supply hand-off, a test of scan test followed by
reset, and the drive of the station registers. The sixth, a shorter and wider clock trunk and H, stays open
(Open items). Each has its row in `doc/design_review.rst`, as has the corrected plan of the long buses.
The run of record, route_7, from a clean clone of commit `574abfa` with an empty build folder, and the
release run, release_1_1, from a clean clone of `5f3a898` with route_7's build folder, both gave `SIGNOFF
PASS zs_part` and `SIGNOFF PASS zs_core` (30 and 31 checks with the record, 31 and 32 with the release
bars), with every own script passing in the same make.
Both rebuilt route_6's layout exactly. The RTL is that of commit `9cfe990` with simulation checks that stop
at a scan shift (partition 1190 x 922.32 um at 51.93% at the floorplan). `signoff/pending` is empty. The
release notes and the integration notes in `doc/` are written from release_1_1, and `views/manifest.tsv`
gives the size and SHA-256 of every hand-off file of that run, which a rebuild reproduces.

## Targets and results

| target | goal | measured | run, commit |
|---|---|---|---|
| throughput, 32 channels | at least 320 MS/s | 320.01 MS/s | bench `test=workload`, release_1_1, 5f3a898 |
| calibration pass-through latency | exactly 3 cycles | 3 cycles | bench, every run, release_1_1, 5f3a898 |
| bench runs | at most 12, under 40 s | 12 runs, 5.9 s in Verilator, one after another | `signoff`, release_1_1, 5f3a898 |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | `zs_core` 26 of 30 and 20 of 20, `zs_part` 28 of 30 and 18 of 20 | `signoff`, release_1_1, 5f3a898 |
| line and branch coverage | 90% | lines and branches 100% at both levels (2 exclusions with reasons) | `signoff`, release_1_1, 5f3a898 |
| partition size | about 16,000 cells | 14,733 synthesized, 17,295 placed, 18,927 at the end | `make size-figures`, release_1_1, 5f3a898 |
| top's own size | about 11,000 cells | 5,474 synthesized, 7,925 placed, 10,390 at the end (off plan) | `make size-figures`, release_1_1, 5f3a898 |
| `FIR_TAPS` | 4 to 8, nearest 16,000 cells placed | 4 | taps_count, a92e210 |
| partition utilization | 52% | 51.93% at the floorplan, 53.27% placed | `make size-figures`, release_1_1, 5f3a898 |
| partition outline | width set by the channel pitch; at most 1,097,600 um2 | 1190 x 922.32 um, 1,097,560.8 um2 | `signoff` goal, release_1_1, 5f3a898 |
| die | 4:1 strip; at most 6,294,200 um2 | 4889.36 x 1287.32 um, 6,294,170.9 um2 | `signoff` goal, release_1_1, 5f3a898 |
| placed setup WNS, slow corner, partition | at least -0.42 ns | +0.450 ns, TNS 0 | placement stage, route_7 (reused by release_1_1), 574abfa |
| placed setup WNS, slow corner, top | at least -0.42 ns | +0.505 ns, TNS 0 | placement stage, route_7 (reused by release_1_1), 574abfa |
| global-route overflow after placement | 0 | 0 at both levels | placement stage, route_7 (reused by release_1_1), 574abfa |
| partition utilization, routed | 52% at the floorplan | 51.93% at the floorplan, 56.74% routed (clock tree, hold and port buffers added) | release_1_1, 5f3a898 |
| partition sign-off | SIGNOFF PASS | PASS, 31 checks with the release bars | `make signoff SIGNOFF_FLAGS=--release`, release_1_1, 5f3a898 |
| top sign-off | SIGNOFF PASS | PASS, 32 checks with the release bars | `make signoff SIGNOFF_FLAGS=--release`, release_1_1, 5f3a898 |
| partition setup / hold slack | 0 or more | +0.412 ns slow / +0.038 ns fast | `signoff`, release_1_1, 5f3a898 |
| partition static drop | 1.5% | 0.078% | `signoff`, release_1_1, 5f3a898 |
| top setup / hold slack | 0 or more | +0.467 ns slow / +0.036 ns fast | `signoff`, release_1_1, 5f3a898 |
| top static drop | 1.4% | 0.445% | `signoff`, release_1_1, 5f3a898 |
| DRC, LVS | clean | 0 and clean at both levels | `signoff`, release_1_1, 5f3a898 |
| clock-pin slew at typical | at most 150 ps | 44.8 ps partition, 46.7 ps top | `signoff`, release_1_1, 5f3a898 |
| boundary skew and OCV | 0.4 ns | 0.088 + 0.192 = 0.281 ns slow, 0.210 ns typical, 0.161 ns fast | `make clock-skew-core`, release_1_1, 5f3a898 |
| scan chains | at most 1,000 flops, one clock | 28 chains, 15,577 flops, all flushed | `make scan-flush` on the routed databases, release_1_1, 5f3a898 |
| scan test then reset | no SRAM enable with `test_mode` high, one release cycle | no macro enable with `test_mode` high, partitions and top out of reset 7 cycles after `rst_n` rises, first link word the frame-0 header; a damaged partition fails | `test=resets` and `make scan-reset-gates`, release_1_1, 5f3a898 |
| APB after a scan test | every transfer ends within 40 `pclk` cycles | with `preset_n` low too, 8,344 transfers in each of 20 seeds (every register page, every pedestal loaded), all ended within 8 cycles; `preset_n` held high leaves the first core access without `pready` | `make scan-reset-gates` and `make scan-reset-hang` on release_1_1's databases, f3a9c07 |
| SRAM writes after a scan test | only where the reset or the pedestal reload covers them | between the fall of `test_mode` and each reset, 20 seeds: 51 output buffer writes in 17 seeds, no pedestal or pool write | `make scan-reset-gates` on release_1_1's databases, f3a9c07 |
| flat timing, both levels linked | 0 or more | func +0.483 ns setup slow, +0.030 ns hold fast; shift +7.672 / +0.030 ns | `make flat-timing`, release_1_1, 5f3a898 |
| `scan_en` timed in shift | the tester's window at every corner | 10 ns from the mean clock arrival at the top like every input, 3.12 to 11.54 ns after the `clk` pin at every corner; `clk` and `pclk` in phase, setup and hold; shift setup +7.672 ns top, +12.685 ns partition | `signoff`, release_1_1, 5f3a898 |
| top clock insertion, slow corner | mean below 2.5 ns | top registers 3.182 to 3.345 ns, mean 3.285 ns, as in 1.0 (3.228 ns); open, a reverted trial reached 2.441 ns (route_7) | `make clock-skew-core`, release_1_1, 5f3a898 |
| station drive | each station sized for its planned load | 155 of 588 `sg13g2_sdfrbpq_2`; slowest output 1.655 ns slow (1.0: 1.808 ns), last reset station 0.232 ns (1.0: 0.993 ns) | `make station-drive`, release_1_1, 5f3a898 |
| long buses | as the specification plans | 20 buses, 19 stations in their boxes, 18 budget rows, every planned figure met | `make bus-plan`, release_1_1, 5f3a898 |
| antenna data in the LEF views | gate and diffusion area of every pin that reaches a cell | partition: gate 120, diffusion 56, metal 176 of 178 pins; top: 451, 168 and 633 of 635 | `make views`, release_1_1, 5f3a898 |
| stricter antenna deck | no net over 200 | 0 items at both levels | `make antenna-strict`, release_1_1, 5f3a898 |
| top gate-level simulation | all runs pass | 24 of 24 | `signoff`, release_1_1, 5f3a898 |
| hand-off rebuild | the manifest reproduced | `views/manifest.tsv` of release_1_1 equal to route_7's and route_6's, GDS and SPEF included | `make handoff`, release_1_1, 5f3a898 |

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
| `scan-reset-gates` | the routed netlists of both levels with random data shifted into every chain and `test_mode` high, then `rst_n` and `preset_n` low while `test_mode` falls, then traffic, every register page read and every pedestal loaded through APB, once for each seed of `RESET_SEEDS`: no SRAM enable while `test_mode` is high, every reset station low at the release, all partitions and the top out of reset in one cycle with equal counters, the first link word the frame-0 header with the reset flag, and every APB transfer ended within 40 `pclk` cycles with the expected data. The SRAM writes between the fall of `test_mode` and each reset are counted over the seeds |
| `scan-reset-hang` | the same run with the APB side left idle with its request flag set by the last pattern: with `preset_n` high while `test_mode` falls the first access to the core must get no `pready`, and with `preset_n` low it must pass |
| `integration-notes-bad` | the port window check of the integration notes' generator on windows whose outputs hold the intersection of their corners, which must be refused |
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

- The top's clock tree is route_5's, eight `buf_16` stages from the pin to a partition port, and its
  registers sit at 3.285 ns mean at the slow corner, over the 2.5 ns aimed at. The trial of commit
  `ab36676` (an H over the output SRAMs on Metal5, five stages to a port, double width and spacing) routed
  without DRC and put them at 2.441 ns, but its global route sent 16 calibration inputs around the channel
  west of `u_part1`, and with Metal4's full capacity given back at the top, which cured that, the finish
  stage missed hold by 29 ps and an SRAM output's capacitance limit (run record route_7). It was reverted.
- At a release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules, and density
  is not checked, since the block carries no metal fill.
- Sized stations reach `sg13g2_sdfrbpq_2`, the kit's strongest scan flip-flop with reset, and the
  configuration stations that drive six long wires still switch at up to 1.655 ns at the slow corner
  (`make station-drive`).
- For up to five cycles after `test_mode` falls, the partitions and the top run on the state that the scan
  test left, before the reset that the stations carry reaches them, so a write to the pedestal, pool or
  output buffer SRAMs is possible then. The output buffer is written in most seeds (Targets and results).
  The reset empties the pool and the output buffer, and the interface asks for the pedestals to be loaded
  again after a scan test, with `preset_n` low together with `rst_n` while `test_mode` falls.
- `make route-refusals-bad` is not part of `make signoff`. Its commands ran on release_1's partition, whose
  layout release 1.1 keeps, each damage refused as it must.
- An extraction open at an antenna diode (route_2's `scan_en`) is not prevented by the flow. The finish
  stage's check reads slew, capacitance, fanout, setup and hold but not the parasitics' completeness;
  sign-off's parasitics check finds it.
- The bus plan counts a planned layer that carries no wire as a difference, so buses that route alike but
  not on the same layers need rows of their own (the streams of `u_part1` and `u_part2`).
- The top's own logic places as 7,925 and ends as 10,390 cells against the plan's 11,000; the partition places as 17,295
  and ends as 18,927 against 16,000 at `FIR_TAPS` = 4. Neither is padded or cut.
- The eight mutants left alive in release_1_1, the same as at `4b42a49`, were each traced through the RTL and the
  interface, and none has an output that a short run can change. Two need the
  16-bit DAMAGED counter to reach its saturation, about 65,500 damaged clusters. The other six change
  nothing that the interface lets an output show: a register that is cleared within the minimum reset
  length although it has no reset of its own (`block_owned` of one cluster row, the baseline's
  `a_valid`), a payload stage that equals the one read while strobes are at least 12 cycles apart, an
  index bit read only with channel 0, SRAM writes under `test_mode` that only a core reset can follow,
  and extra ring SRAM reads whose data are not used.
  The scan test at the start of `test=resets` does not catch the one that lets output buffer writes
  through under `test_mode`: the reset empties every queue, and each word is written again before it is
  read.
- One coverage exclusion (`zs_apb`, the idle state's wait for a stale acknowledge) holds only for resets of
  at least the minimum length of the interface.
