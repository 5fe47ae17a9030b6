# TPC zero-suppression core

The zero-suppression core of a 32-channel continuous-readout TPC front-end ASIC, in IHP SG13G2 at 120 MHz.
It subtracts time-bin pedestals from 32 channels of 10-bit samples at 10 MS/s, filters them with a FIR,
tracks each channel's baseline and keeps only clusters above a threshold, with three pre-samples and two
post-samples. Four identical channel partitions (`zs_part`, 8 channels each) feed a top (`zs_core`) that
merges their clusters with time-frame headers into a 1,024-word output buffer and a 32-bit valid/ready link
stream. Configuration and pedestal loading come through APB on a 20 MHz clock. The block is a 4:1 strip
under the ADC row, with 14 SRAMs.

![routed top level](runs/zs_core_final.png)

**Status: both levels signed off at the frozen RTL** (`SIGNOFF PASS zs_part`, `SIGNOFF PASS zs_core`, run
route_3). The RTL is frozen at commit `9cfe990` (partition 1190 x 922.32 um at 51.93% at the floorplan and
56.71% routed, die 4889.36 x 1287.32 um). `make signoff SIGNOFF_FLAGS=--record` built both levels from a
clean clone of `e160021` with an empty build folder to GDS in 62 minutes and ran the sign-off command on
each. That commit's `make signoff` had lost the recipe of its own scripts; they ran on the same build with
`make signoff-scripts` at `e490bc9`, which restores it, and passed (run record route_3 in `runs/`). `signoff/pending`
is empty. The open items are listed below.

## Targets and results

| target | goal | measured | run, commit |
|---|---|---|---|
| throughput, 32 channels | at least 320 MS/s | 320.01 MS/s | bench `test=workload`, 804e78e |
| calibration pass-through latency | exactly 3 cycles | 3 cycles | bench, every run, 804e78e |
| bench runs | at most 12, under 40 s | 11 runs, 7.1 s in Verilator | `signoff --only bench`, 823bf3e |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | `zs_core` 26 of 30 and 20 of 20, `zs_part` 28 of 30 and 17 of 20 | `signoff`, route_3, e160021 |
| line and branch coverage | 90% | lines 100% at both levels; branches 99.59% partition, 99.78% top (2 exclusions with reasons) | `signoff`, route_3, e160021 |
| partition size | about 16,000 cells | 14,650 synthesized, 17,206 placed | place_3, 804e78e |
| top's own size | about 11,000 cells | 5,420 synthesized, 7,784 placed (off plan) | place_3, 804e78e |
| `FIR_TAPS` | 4 to 8, nearest 16,000 cells placed | 4 | taps_count, a92e210 |
| partition utilization | 52% | 52.07% at the floorplan, 53.43% placed | place_3, 804e78e |
| partition outline | width set by the channel pitch | 1190 x 922.32 um | route_3, e160021 |
| die | 4:1 strip | 4889.36 x 1287.32 um | route_3, e160021 |
| placed setup WNS, slow corner, partition | at least -0.42 ns | +0.679 ns, TNS 0 | place_3, 804e78e |
| placed setup WNS, slow corner, top | at least -0.42 ns | +0.480 ns, TNS 0 | place_3, 804e78e |
| global-route overflow after placement | 0 | 0 at both levels | place_3, 804e78e |
| partition utilization, routed | 52% at the floorplan | 51.93% at the floorplan, 56.71% routed (clock tree, hold and port buffers added) | route_3, e160021 |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks | `make signoff SIGNOFF_FLAGS=--record`, route_3, e160021 |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | `make signoff SIGNOFF_FLAGS=--record`, route_3, e160021 |
| partition setup / hold slack | 0 or more | +0.545 ns slow / +0.042 ns fast | `signoff`, route_3, e160021 |
| partition static drop | 1.5% | 0.078% | `signoff`, route_3, e160021 |
| top setup / hold slack | 0 or more | +0.428 ns slow / +0.054 ns fast | `signoff`, route_3, e160021 |
| top static drop | 1.4% | 0.355% | `signoff`, route_3, e160021 |
| DRC, LVS | clean | 0 and clean at both levels | `signoff`, route_3, e160021 |
| clock-pin slew at typical | at most 150 ps | 51.9 ps partition, 64.5 ps top | `signoff`, route_3, e160021 |
| boundary skew and OCV | 0.4 ns | 0.144 + 0.185 = 0.329 ns slow, 0.171 ns fast | `make clock-skew-core`, route_3, e490bc9 on the build of e160021 |
| scan chains | at most 1,000 flops, one clock | 28 chains, 15,577 flops, longest 585, all flushed | `make scan-flush` on the routed databases, route_3, e490bc9 on the build of e160021 |
| flat timing, both levels linked | 0 or more | func +0.428 ns setup slow, +0.024 ns hold fast; shift +6.187 / +0.047 ns | `make flat-timing`, route_3, e490bc9 on the build of e160021 |
| top gate-level simulation | all runs pass | 22 of 22 | `signoff`, route_3, e160021 |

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
| `check-latency` | ADC pins to each partition's first register (at most 4 cycles, equal on all 32 channels), each partition's stream to the link pins with the buffer empty (at most 8), and the calibration pass-through (exactly 3 on every bit) |
| `check-util` | partition utilization against the floorplan's 52% |
| `check-tm2` | 5 um beside TopMetal2 lines wider than 5 um over parallel runs of more than 50 um |
| `scan-flush` | every chain of both levels shifted in a gate-level Verilator run, flop by flop |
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
each in a make of its own), runs `signoff run` on the partition and then on the top (into
`build/signoff/`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), then the project's own checks, the scan flush, the clock skew measurement,
flat timing and the bus plan on the routed databases, and `make handoff`, which collects GDS, LEF,
Liberty, netlists, SPEF and SDC of both levels under `build/handoff/`. The top's Liberty views are timing
models written one corner a session, as the partition's are. Every step runs, and the target fails
at the end if any failed.

## Open items

- The finish stage's ECO sees no wire on the nets that its own `repair_design` creates (the session reads
  SPEF, and a new net has none until it is extracted), so a first round can leave a buffer too weak; in
  route_3 four pedestal SRAM pins were at 0.97 ns after the first round and passed after the second. A miss
  left after the second round would be found by sign-off, not by the stage.
- The extraction open of route_2 (an antenna diode reached by a via at the end of a Metal2 segment, whose
  resistor joins nothing else) is gone from route_3 because `scan_en` was routed again behind its new port
  buffer. The flow does not prevent it elsewhere; sign-off's parasitics check is what finds it.
- The routing stage's refusals have been seen to fail on damaged inputs: overflow and missed setup at the
  gate to detailed routing (`make route-part-mutated`), and DRC markers after detailed routing cut to one
  iteration (1,591 markers); so has the finish stage's refusal of a repair round that leaves nets unrouted
  (`make route-refusals-bad`, about 8 minutes). The antenna count in the same refusals has not been seen
  to fail on its own.
- The stricter antenna deck of the kit's notes (a diode that only a higher metal joins is not counted) finds
  two nets over its ratio of 200 in route_3's top GDS: 200.5 (Metal1 and Metal2) at a scan flop of
  `u_calpipe.cal_out_data[61]`, and 201.9 (Metal1 to Metal4) at a gate inside the SRAM
  `u_outbuf.g_pair[0].u_sram.u_macro`, each reported once a gate and a metal level (20 items). They are
  not repaired. The sign-off antenna check passes at both levels.
- The top's own logic places as 10,153 cells against the plan's 11,000 (5,474 synthesized); the partition
  places as 18,871 against 16,000 at `FIR_TAPS` = 4. Neither is padded or cut.
- Mutants left alive are listed in the sign-off reports: the saturation of the 16-bit DAMAGED counter,
  which needs 65,535 events, and changes that no output can show.
- One coverage exclusion (`zs_apb`, the idle state's wait for a stale acknowledge) holds only for resets of
  at least the minimum length of the interface.
