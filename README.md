# TPC zero-suppression core

The zero-suppression core of a 32-channel continuous-readout TPC front-end ASIC, in IHP SG13G2 at 120 MHz.
It subtracts time-bin pedestals from 32 channels of 10-bit samples at 10 MS/s, filters them with a FIR,
tracks each channel's baseline and keeps only clusters above a threshold, with three pre-samples and two
post-samples. Four identical channel partitions (`zs_part`, 8 channels each) feed a top (`zs_core`) that
merges their clusters with time-frame headers into a 1,024-word output buffer and a 32-bit valid/ready link
stream. Configuration and pedestal loading come through APB on a 20 MHz clock. The block is a 4:1 strip
under the ADC row, with 14 SRAMs.

![routed top level](runs/zs_core_final.png)

**Status: release 1.2** (commit `7f74fbe`, release run release_1_2; release 1.1 is commit `5f3a898`
and release 1.0 commit `03c3e98`). Release 1.2 adds a per-channel mask, CHANNEL_MASK at word 11 of each
partition page, as a functional ECO on the routed databases of 1.1: outline, pins, ports, pin order,
placement and clock trees of both levels are 1.1's, and the ECO added 118 cells to the partition and 20 to
the top and moved none. `rtl/` and `tb/` hold 1.1, and `eco/` the patches of the change. It also corrects
five faults of the 1.1 hand-off (H8 to H12 in `doc/design_review.rst`), among them that `preset_n` must be
low with `rst_n` while `test_mode` falls. The run of record, route_8, from a clean clone of commit
`8d106d6` with an empty build folder, and the release run, release_1_2, from a clean clone of
`7f74fbe` with route_8's build folder, both gave `SIGNOFF PASS` for `zs_part`, `zs_core`, `zs_part_eco`
and `zs_core_eco`, with every own script passing on the ECO'd design in the same make (route_8's two runs
of 1.1 found no locked limits beside their folder, see Open items). The clock trees stay as in 1.1, so the shorter trunk and H (H2) stays open. `signoff/pending`
is empty. The release notes and the integration notes in `doc/` are written from release_1_2, and
`views/manifest.tsv` gives the size and SHA-256 of every hand-off file of that run.

## Targets and results

| target | goal | measured | run, commit |
|---|---|---|---|
| throughput, 32 channels | at least 320 MS/s | 320.01 MS/s | bench `test=workload`, release_1_2, 7f74fbe |
| calibration pass-through latency | exactly 3 cycles | 3 cycles | bench, every run, release_1_2, 7f74fbe |
| bench runs | at most 12, under 40 s | 12 runs, 7.5 s top and 8.2 s partition in Verilator, one after another; two runs carry two tests each (`corereset,apbreset`, `mask,hotmask`) | `signoff` of the ECO, release_1_2, 7f74fbe |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | `zs_core_eco` 26 of 30 and 20 of 20, `zs_part_eco` 28 of 30 and 18 of 20 (as 1.1) | `signoff`, release_1_2, 7f74fbe |
| line and branch coverage | 90% | lines and branches 100% at both levels of the ECO (2 exclusions with reasons) | `signoff`, release_1_2, 7f74fbe |
| partition size | about 16,000 cells | 14,837 synthesized from the patched RTL, 17,295 placed (1.1), 19,047 at the end | `signoff` figures, release_1_2, 7f74fbe |
| top's own size | about 11,000 cells | 5,474 synthesized, 7,925 placed (1.1), 10,389 at the end (off plan) | `signoff` figures, release_1_2, 7f74fbe |
| `FIR_TAPS` | 4 to 8, nearest 16,000 cells placed | 4 | taps_count, a92e210 |
| partition utilization | 52% | 51.93% at the floorplan, 53.27% placed (1.1, kept by the ECO) | `make size-figures`, release_1_1, 5f3a898 |
| partition outline | width set by the channel pitch; at most 1,097,600 um2 | 1190 x 922.32 um, 1,097,560.8 um2 | `signoff` goal, release_1_2, 7f74fbe |
| die | 4:1 strip; at most 6,294,200 um2 | 4889.36 x 1287.32 um, 6,294,170.9 um2 | `signoff` goal, release_1_2, 7f74fbe |
| placed setup WNS, slow corner, partition | at least -0.42 ns | +0.450 ns, TNS 0 | placement stage, route_7 (reused by release_1_1), 574abfa |
| placed setup WNS, slow corner, top | at least -0.42 ns | +0.505 ns, TNS 0 | placement stage, route_7 (reused by release_1_1), 574abfa |
| global-route overflow after placement | 0 | 0 at both levels | placement stage, route_7 (reused by release_1_1), 574abfa |
| partition utilization, routed | 52% at the floorplan | 51.93% at the floorplan, 56.91% routed with the ECO (56.74% in 1.1) | release_1_2, 7f74fbe |
| partition sign-off | SIGNOFF PASS | `zs_part` (1.1) and `zs_part_eco` (1.2) PASS with the release bars | `make signoff SIGNOFF_FLAGS=--release`, release_1_2, 7f74fbe |
| top sign-off | SIGNOFF PASS | `zs_core` (1.1) and `zs_core_eco` (1.2) PASS with the release bars | `make signoff SIGNOFF_FLAGS=--release`, release_1_2, 7f74fbe |
| ECO cells added | at most 200 partition, 50 top | 118 and 20 | `signoff` goals, release_1_2, 7f74fbe |
| ECO cells moved | at most 10 at each level | 0 and 0 (6 and 17 gates of 1.1 removed, 386 and 85 nets rerouted) | `signoff` goals, release_1_2, 7f74fbe |
| 1.1 layout kept | ports, pins, pin order, outline, placement, clock tree | `frozen` passes at both levels, with the new flops and removed gates listed | `signoff`, release_1_2, 7f74fbe |
| channel mask | cases E1 to E6 of the review | `test=mask,hotmask` at both levels, RTL and gate level; failed on eight broken copies | `signoff`, release_1_2, 7f74fbe |
| partition setup / hold slack | 0 or more | +0.411 ns slow / +0.035 ns fast (1.1: +0.412 / +0.038) | `signoff`, release_1_2, 7f74fbe |
| partition static drop | 1.5% | 0.078% | `signoff`, release_1_2, 7f74fbe |
| top setup / hold slack | 0 or more | +0.466 ns slow / +0.036 ns fast (1.1: +0.467 / +0.036) | `signoff`, release_1_2, 7f74fbe |
| top static drop | 1.4% | 0.446% | `signoff`, release_1_2, 7f74fbe |
| DRC, LVS | clean | 0 and clean at both levels, 1.1 and the ECO | `signoff`, release_1_2, 7f74fbe |
| clock-pin slew at typical | at most 150 ps | 44.8 ps partition, 46.7 ps top | `signoff`, release_1_2, 7f74fbe |
| boundary skew and OCV | 0.4 ns | 0.093 + 0.193 = 0.286 ns slow, 0.214 ns typical, 0.163 ns fast | `make clock-skew-core`, release_1_2, 7f74fbe |
| scan chains | at most 1,000 flops, one clock | 28 chains, 15,641 flops, all flushed; the 16 new flops of each partition on its chain 2 (601) | `make scan-flush` on the ECO netlists, release_1_2, 7f74fbe |
| scan test then reset | no SRAM enable with `test_mode` high, one release cycle | no macro enable with `test_mode` high, partitions and top out of reset 7 cycles after `rst_n` rises, first link word the frame-0 header; a damaged partition fails | `test=resets` and `make scan-reset-gates` on the ECO netlists, release_1_2, 7f74fbe |
| APB after a scan test | every transfer ends within 40 `pclk` cycles | with `preset_n` low too, 8,344 transfers in each of 20 seeds (every register page with word 11, every pedestal loaded), all ended within 8 cycles; `preset_n` held high leaves the first core access without `pready` | `make scan-reset-gates` and `make scan-reset-hang` on the ECO netlists, release_1_2, 7f74fbe |
| SRAM writes after a scan test | only where the reset or the pedestal reload covers them | between the fall of `test_mode` and each reset, 20 seeds: 52 output buffer writes in 17 seeds, no pedestal or pool write | `make scan-reset-gates` on the ECO netlists, release_1_2, 7f74fbe |
| flat timing, both levels linked | 0 or more | func +0.480 ns setup slow, +0.032 ns hold fast; shift +7.672 ns setup slow | `make flat-timing`, release_1_2, 7f74fbe |
| `scan_en` timed in shift | the tester's window at every corner | 10 ns from the mean clock arrival at the top like every input; every input pin 3.12 to 11.50 ns after the clock edge at every corner for both clocks; `clk` and `pclk` in phase, setup and hold; shift setup +7.672 ns top, +12.677 ns partition | `signoff` and `make integration-notes`, release_1_2, 7f74fbe |
| top clock insertion, slow corner | mean below 2.5 ns | top registers 3.182 to 3.344 ns, mean 3.284 ns, the clock trees of 1.1 (H2, open) | `make clock-skew-core`, release_1_2, 7f74fbe |
| station drive | each station sized for its planned load | 155 of 588 `sg13g2_sdfrbpq_2`; slowest output 1.655 ns slow (1.0: 1.808 ns), last reset station 0.232 ns (1.0: 0.993 ns) | `make station-drive`, release_1_1, 5f3a898 |
| long buses | as the specification plans | every planned figure met on the ECO'd top | `make bus-plan`, release_1_2, 7f74fbe |
| antenna data in the LEF views | gate and diffusion area of every pin that reaches a cell | partition: gate 120, diffusion 56, metal 176 of 178 pins; top: 451, 168 and 633 of 635 (LEF views equal to 1.1's) | `make views`, release_1_2, 7f74fbe |
| stricter antenna deck | no net over 200 | 0 items on both ECO GDS files | `make antenna-strict`, release_1_2, 7f74fbe |
| top gate-level simulation | all runs pass | 24 of 24 on the ECO netlists | `signoff`, release_1_2, 7f74fbe |
| hand-off rebuild | the manifest reproduced | `views/manifest.tsv` of release_1_2 equal to route_8's, GDS and SPEF included | `make handoff`, release_1_2, 7f74fbe |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of release 2.0, one module per file; SRAMs, the clock gate and synchronizers are behind wrappers |
| `tb/` | reference model (`zs_model.sv`), the self-checking top-level bench `zs_core_tb` and the four-state reset bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) and a flow SDC per level |
| `flow/` | ORFS synthesis configuration per level, the project's own Tcl stages, and the ECO's stage in `flow/eco/` |
| `scripts/` | the floorplan and scan check, scan flush, own checks, flat timing, bus plan, layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tests/` | inputs of the own checks, and the deliberate test bugs that sign-off plants as faults (`tests/cases/faults`) |
| `doc/` | specification, interface, design review, bus plan, integration notes, release notes |
| `runs/` | table of runs, run records, layout pictures |
| `views/` | LEF and Liberty views of both levels and the manifest of the hand-off files, generated by `make views` and `make handoff`, and release 1.2's LEF views in `views/release_1_2`, the reference of `make check-abstract` |

## Tools

The project needs the installed `signoff` command (the sign-off of record: only `SIGNOFF PASS` counts as
signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

`make ci` is the test command, and `.ci/run` calls it. It takes about 13 minutes on 8 threads and runs:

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
| `check-util` | partition utilization of the function cells against the floorplan's 52%, with the spares' share beside it |
| `check-spares` | every spare cell group of both levels complete, tied within its group, with open outputs, and every function cell within 350 um of a spare of each kind; a table and a map of each level. A copy with a spare removed and one with a floating spare input must fail (`check-spares-bad`) |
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
| `check-abstract` | both levels' LEF views against release 1.2's (`views/release_1_2`): outline, pins, their shapes, layers and order; a copy with one pin moved must fail |

Each stage writes a database under `build/` and is redone when the content of its inputs changes:

    make synth-part floorplan-part pdn-part place-part
    make abstract-part synth-core floorplan-core pdn-core place-core
    make cts-part route-part finish-part abstract-part
    make cts-core route-core finish-core

`make signoff` takes both levels from their RTL to GDS, builds the LEF and Liberty views that sign-off
compares with the committed ones in `views/`, and runs `signoff run` on `zs_part` (beside the top's build)
and `zs_core` (into `build/signoff/`), every own check (scan flush, scan test and reset, clock skew, spares,
flat timing, bus plan, stricter antenna deck and the rest), `make handoff`, which collects GDS, LEF,
Liberty, netlists, SPEF and stand-alone SDC of both levels under `build/handoff/` with a manifest and
times the top from those files alone, and `make check-abstract`. `SIGNOFF_FLAGS=--record` writes the
figures of both runs to `runs/signoff.csv`. The Liberty views are timing models written one corner a
session, and the LEF views carry the antenna areas of every pin. The GDS files and the hand-off SPEF carry
no date, so a rebuild reproduces the manifest. Every step runs, and the target fails at the end if any
failed. `make integration-notes RUN=name` then writes the tables of `doc/integration.rst` and
`doc/release_notes.rst` from that run, and `make handoff-manifest` copies its manifest to `views/`.

A change of function on a routed release can be made as an ECO on its routed databases, as release 1.2
was: its patches go in `eco/`, `make eco-sources` applies them to copies of `rtl/` and `tb/`, `make
eco-part eco-part-views eco-core` runs `scripts/eco_patch.py` and `flow/eco/eco.tcl` on each level, and its
sign-off configurations hold the start layout frozen ("Specification of the zero-suppression core",
Functional ECO). Release 2.0 has no ECO. Release 1.2 is rebuilt, with its ECO, by `make signoff` from a
clean clone of commit `7f74fbe`.

## Open items

- The top's clock tree is route_5's, eight `buf_16` stages from the pin to a partition port, and its
  registers sit at 3.285 ns mean at the slow corner, over the 2.5 ns aimed at. The trial of commit
  `ab36676` (an H over the output SRAMs on Metal5, five stages to a port, double width and spacing) routed
  without DRC and put them at 2.441 ns, but its global route sent 16 calibration inputs around the channel
  west of `u_part1`, and with Metal4's full capacity given back at the top, which cured that, the finish
  stage missed hold by 29 ps and an SRAM output's capacitance limit (run record route_7). It was reverted,
  and the ECO of 1.2 keeps the clock trees of 1.1, so this stays open (H2).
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
- Cases of the channel-mask review with no test of their own (rows M7 to M9 of `doc/design_review.rst`):
  the mask and THRESHOLD taken into use by one commit at the same sample, reads of words 12 to 15 of a
  partition page, and a mask written just after the pending flag falls. A shadow write to COEFF k at or
  above `FIR_TAPS` while a commit is pending is refused by the RTL and the model, and no test checks it.
  "Until 16 cycles after that heartbeat" does not say where the heartbeat is counted, and the bench ends
  the pending state at least 40 cycles after the heartbeat at the pins.
- In route_8, the run of record of 1.2, the clone's parent folder held no copy of the locked limits when
  1.1's two sign-off runs started, so `lock` was not applicable to them; the ECO's runs of route_8 and all
  four runs of release_1_2 passed it.
- The ECO checks antennas at the rule's limits and uses the 1.1 flow's repair, which adds diodes within
  20% of them, only on a violation, since that repair crashed on the top (signal 11 in `setDiodeLoc`). Two
  of the top's nets stand at 181.6 of 200 in `check_antennas`; the stricter deck passes both GDS files.
- The eight mutants left alive in release_1_2, the same as in release_1_1 and at `4b42a49`, were each traced through the RTL and the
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
