# TPC zero-suppression core

The zero-suppression core of a 32-channel continuous-readout TPC front-end ASIC, in IHP SG13G2 at 120 MHz.
It subtracts time-bin pedestals from 32 channels of 10-bit samples at 10 MS/s, filters them with a FIR,
tracks each channel's baseline and keeps only clusters above a threshold, with three pre-samples and two
post-samples. Four identical channel partitions (`zs_part`, 8 channels each) feed a top (`zs_core`) that
merges their clusters with time-frame headers into a 1,024-word output buffer and a 32-bit valid/ready link
stream. Configuration and pedestal loading come through APB on a 20 MHz clock. The block is a 4:1 strip
under the ADC row, with 14 SRAMs.

![routed top level](runs/zs_core_final.png)

**Status: release 2.1, not fully signed off** (RTL and flow at `e63aae6`, bench and checks at `ed45db7`; layout
built in route_10 and rebuilt from an empty build folder in route_11 and in route_13; run of record route_13,
`make signoff` at `ed45db7` from an empty build folder, whose hand-off equals route_10's file for file; release
run release_2_1b from a clean clone of `7ae6ae0` with route_10's build).
Release 2.1 is a full-layer revision of 2.0 that mends four faults of its function: each partition's descriptor
queue has 64 entries, one for each block, the member for a block's last slot is kept when no block is free,
the merger counts waiting frame headers in 64 bits, and the APB side takes the core reset through a two-flop
synchronizer. ID reads `0x5A530003`. The outline, ports, pin shapes, layers and pin order of both levels equal
1.2's (`make check-abstract`). The partition gives `SIGNOFF PASS` with the release bars. The top passes every
check but `mutants`, whose benches catch 25 of the 30 mutants drawn against 26 needed (`signoff/pending`, a
`tool:` row): the check's proofs end undecided at the top, where a proof of the project's own shows that one
survivor changes no output under any inputs and one more changes none in functional mode
(`make mutant-proofs`); of the other three, two are counters that no bench run fills and one is seen only at
SRAM pins. Flat timing closes in `func` and `shift`. Three targets are missed and stand under Open items: the bus plan differs from the
specification on four items, the top's registers sit at 2.517 ns mean insertion against the 2.5 ns aimed at,
and the partition's utilization is 65.25% at the floorplan against 52%, since the queue adds about 142,000 um2
to an outline that the locked die area keeps. Release 2.0 is commit `69cee6e`, 1.2 `7f74fbe` (rebuilt with its
ECO by `make signoff` from a clean clone of that commit), 1.1 `5f3a898` and 1.0 `03c3e98`. The release notes,
integration notes and bus plan in `doc/` are written from route_12, and the manifest in `views/` from route_10,
which the hand-offs of route_12 and route_13 equal.

## Targets and results

Every figure is from route_13, the run of record (`make signoff SIGNOFF_FLAGS=--record` at `ed45db7` from an
empty build folder; it rebuilt route_10's layout and repeats the layout figures of route_10 and route_12),
unless the row names another run.

| target | goal | measured | run |
|---|---|---|---|
| throughput, 32 channels | at least 320 MS/s | 320.01 MS/s | bench `test=workload` |
| calibration pass-through latency | exactly 3 cycles | 3 cycles | bench, every run |
| bench runs | at most 12, under 40 s | 12 runs; 22.0 s partition and 36.8 s top run one after another on the idle machine after route_13 (sign-off's `rtl_simulation_s` in route_13, beside the partition's sign-off and the own scripts: 19.9 s and 47.4 s) | `signoff`, runs in sequence |
| line and branch coverage | 90% | 100% and 100% at both levels (2 exclusions with reasons) | `signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | `zs_part` 28 of 30 and 19 of 20, `zs_core` 25 of 30 and 20 of 20; the top's missed, in `signoff/pending`, survivors under Open items | `signoff` |
| faults | each caught | 8 of 8 in `zs_part` (seven of the mask, the capture's strobe flop without reset), 4 of 4 in `zs_core` (two of the mask, the capture's strobe flop, the APB side's reset crossing) | `signoff` `faults` |
| partition size | about 16,000 cells | 20,005 synthesized, 26,254 at the end with 264 spares; over, see Open items | `signoff` figures |
| top's own size | about 11,000 cells | 6,027 synthesized, 11,115 at the end with 187 spares | `signoff` figures |
| `FIR_TAPS` | 4 to 8, nearest 16,000 cells placed | 4 | taps_count, a92e210 |
| partition utilization | 52% at the floorplan | 65.25% of function cells and macros at the floorplan, 73.06% of them at the end, spares 0.36% beside it; missed, see Open items | `make check-util`, `signoff` |
| partition outline | at most 1,097,600 um2 | 1190 x 922.32 um, 1,097,560.8 um2, as 1.2 | `signoff` goal |
| die | 4:1 strip; at most 6,294,200 um2 | 4889.36 x 1287.32 um, 6,294,170.9 um2, as 1.2 | `signoff` goal |
| abstract of 1.2 | outline, pins, shapes, layers, pin order equal | equal at both levels (178 and 635 pins) | `make check-abstract` |
| spare cells | 1 to 2% of placed cells, every cell within 350 um of each kind | 264 (1.01%), farthest 219.1 um; top 187 (1.68%), farthest 331.3 um, channels and north margin outside the bound | `make check-spares` |
| partition sign-off | SIGNOFF PASS | PASS, 31 checks; 32 with the release bars in release_2_1b (from a clean clone of `7ae6ae0`) | `make signoff SIGNOFF_FLAGS=--release` |
| top sign-off | SIGNOFF PASS | OPEN: 31 checks pass, `mutants` catches 25 of 30 (in `signoff/pending`, a `tool:` row); FAIL with the release bars in release_2_1b on `mutants` alone; missed | `make signoff SIGNOFF_FLAGS=--release` |
| partition setup / hold slack | 0 or more | +0.214 ns slow / +0.053 ns fast | `signoff` |
| top setup / hold slack | 0 or more | +0.339 ns slow / +0.043 ns fast | `signoff` |
| partition static drop | 1.5% | 0.095% | `signoff` |
| top static drop | 1.4% | 0.372% | `signoff` |
| DRC, LVS | clean | 0 and clean at both levels | `signoff` |
| clock-pin slew at typical | at most 150 ps | 75.1 ps partition, 46.4 ps top | `signoff` |
| top clock insertion, slow corner | mean below 2.5 ns | 2.388 to 2.665 ns, mean 2.517 ns (2.0: 2.552 ns); missed, see Open items | `make clock-skew-core` |
| boundary skew and OCV | 0.4 ns at every corner | 0.352 ns slow, 0.229 ns typical, 0.172 ns fast | `make clock-skew-core` |
| flat timing, both levels linked | 0 or more | func +0.214 ns setup slow, +0.043 ns hold fast; shift +7.666 ns setup slow, +0.056 ns hold fast | `make flat-timing` |
| long buses | as the specification plans | 4 differences (strobe and heartbeat, stream of `u_part1`, scan chains of `u_part3`); in `signoff/pending` | `make bus-plan` |
| scan chains | at most 1,000 flops, one clock | 28 chains, 22,758 flops, all flushed, longest 882; spare flip-flops off the chains | `make scan-flush` |
| scan test then reset | no SRAM enable with `test_mode` high, one release cycle | 20 seeds, every seed passed with `pready` read in every access cycle: no macro enable with `test_mode` high, every APB transfer within 40 `pclk` cycles (longest 8), 61 output buffer writes in 19 seeds between the fall of `test_mode` and the reset, no pedestal or pool write; the cut request fails on `apb` and `registers` alone, a stale `pready` fails `registers` with `preset_n` high and passes with it low, a stale wait for the core passes with `preset_n` high | `make scan-reset-gates scan-reset-gates-bad` |
| stricter antenna deck | no net over 200 | 0 items on both GDS files | `make antenna-strict` |
| hand-off rebuild | the manifest of the record reproduced | 30 files; route_12's, route_13's and release_2_1b's manifests equal route_10's (`views/manifest.tsv`), GDS and SPEF included; hand-off timing within 0.01 ns of sign-off (36 slacks) | `make handoff` |
| rebuild from an empty build folder | the same layout | route_11 from a clean clone with an empty build folder: final GDS, DEF and netlists of both levels and the partition's LEF and Liberty equal route_10's byte for byte | route_11 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of release 2.1, one module per file; SRAMs, the clock gate and synchronizers are behind wrappers |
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

`make ci` is the test command, and `.ci/run` calls it. It took 32 minutes from a clean clone of `ed45db7` with an empty HOME, beside the make of route_13, and runs:

| step | what it runs |
|---|---|
| `ci-function` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `ci-assertions` | the same bench built with Verilator's `--assert`, which the sign-off build leaves out, every run |
| `ci-views`, `ci-flow` | the partition's flow through placement, its views, the top's synthesis and `check-sdc` (every mode at both levels in OpenSTA; any warning fails) |
| `ci-early` | `signoff run --early` on the placed partition and on the synthesized top |
| `ci-floorplan` | `scripts/check_floorplan.tcl` on the placed partition, and on a damaged copy, which must fail |
| `ci-scan` | the scan flush of the partition's chains, and a damaged netlist, which must fail |
| `ci-own` | the project's own checks (below) and their damaged inputs, which must fail |
| `ci-proofs` | `make mutant-proofs`, with its failing inputs |

The project's own checks cover what the sign-off command does not measure:

| target | check |
|---|---|
| `check-xprop` | four-state Icarus run: no unknown `link_valid`, `cal_out_valid`, `pready` or `pslverr` after either reset |
| `check-latency` | ADC pins to each partition's first register (at most 4 cycles, equal on all 32 channels), each partition's stream to the link pins with the buffer empty (at most 8), and the calibration pass-through (exactly 3 on every bit) |
| `check-util` | partition utilization of the function cells and macros against the flow's plan (65% at the floorplan), with the spares' share beside it |
| `check-spares` | every spare cell group of both levels complete, tied within its group, with open outputs, and every function cell within 350 um of a spare of each kind; a table and a map of each level. A copy with a spare removed and one with a floating spare input must fail (`check-spares-bad`) |
| `check-tm2` | 5 um beside TopMetal2 lines wider than 5 um over parallel runs of more than 50 um |
| `scan-flush` | every chain of both levels shifted in a gate-level Verilator run, flop by flop |
| `scan-reset-gates` | the routed netlists of both levels with random data shifted into every chain and `test_mode` high, then `rst_n` and `preset_n` low while `test_mode` falls, then traffic, every register page read and every pedestal loaded through APB, once for each seed of `RESET_SEEDS`: no SRAM enable while `test_mode` is high, every reset station low at the release, all partitions and the top out of reset in one cycle with equal counters, the first link word the frame-0 header with the reset flag, and every APB transfer ended within 40 `pclk` cycles with the expected data. The SRAM writes between the fall of `test_mode` and each reset are counted over the seeds |
| `scan-reset-apb-bad` | the same run on a top netlist whose bridge request is cut from the core side: the first access to the core must get no `pready`, and the six checks that read no register must pass |
| `scan-reset-stale` | the same run with APB states that a last pattern can leave shifted in through the APB clock chain: `pready` left high must end the first transfer with the pattern's read data when `preset_n` stays high while `test_mode` falls, and pass with `preset_n` low; a wait for the core with the request flag low must pass with `preset_n` high |
| `integration-notes-bad` | the port window check of the integration notes' generator on windows whose outputs hold the intersection of their corners, which must be refused |
| `lef-antenna-bad` | the antenna annotation of the LEF views on a three-pin case and six damaged inputs, each of which must be refused |
| `flat-timing` | both levels linked flat, `func` and `shift` at the slow and fast corner, one session each |
| `bus-plan` | every bus over 500 um traced in the top's routed database, compared with the plan of the specification's "Long buses" section (station boxes, layers, longest bit and segment, repeaters, latency, slack over both modes), and every partition port budget checked against the top's routed path, written to `doc/bus_plan.rst` |
| `antenna-strict` | the kit's antenna deck made stricter at run time (a diode that only a higher metal joins is not counted) on both levels' final GDS; any net over the ratio of 200 fails |
| `handoff-timing` | the top timed in a plain OpenSTA session from the hand-off files alone, against the sign-off figures |
| `pin-table` | the pin table of `doc/integration.rst` against the top's LEF |
| `check-abstract` | both levels' LEF views against release 1.2's (`views/release_1_2`): outline, pins, their shapes, layers and order; a copy with one pin moved must fail |
| `mutant-proofs` | two survivors of the top's mutants check, each as a patch of the RTL (`tests/cases/mutant_proofs/`), proved to change no compared output on its scope by a miter of the RTL and the patched copy from all zeros, clocks and resets turned into data (Yosys `clk2fflogic`), unknown values free in each design, SRAM macros cut to compared pins and shared read data, reduced by signal correspondence and proved by ABC's `pdr`. Five inputs must fail (`mutant-proofs-bad`): the capture index bit cleared where it is used, an unknown value where the pedestal read data is 0, a changed byte mask of the pool's write port, the pool read enable held at 0, and the pool read enable held at 1 with `test_mode` free. The scopes and their cut points are stated in the wrappers |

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
Functional ECO). Releases 2.0 and 2.1 have no ECO, and these scripts stay outside their build and CI. They
run at commit `7f74fbe`, where `make signoff` from a clean clone rebuilds release 1.2 with its ECO.

## Open items

- Mutants at the top (`signoff/pending`, a `tool:` row). The benches catch 25 of the 30 mutants drawn
  against the 26 that sign-off asks for, and 20 of the 20 in control logic. The mutants check replaces a
  mutant that a proof shows to change no output, but its proofs stop at 20 s of CPU time at patience 2 and
  4 alike (the `prlimit` of its own command lines), where its help says that patience multiplies every
  tool's time-out, and at the top the proofs of all five end without a result (their logs are empty, in
  route_13 with signoff 1.6d as in route_12).
  `make mutant-proofs` stands in for two of them (a check of the project's own, below; run record
  proofs_1, where ABC takes under 10 s for each proof):
  - the capture index bit (`u_part0`'s `out_index[10]` cleared between strobes), which only the other arm
    of its register uses: proved to change no output of capture, pedestal and filter under any inputs,
    `test_mode` and clocks included, where the filter's index is compared at valid samples of channel 0,
    the only ones whose index `zs_baseline` reads. This is the kind of mutant that the check replaces;
  - the pool SRAM's read enable of `u_part1` held at 1: proved to change no output of the readout and no
    pin of the pool but its read enables with `test_mode` at 0, as functional mode holds it, where a read
    never changes the memory, as in the kit's behavioural model of the SRAM. With
    `test_mode` free it does change the stream (a read cut off by `test_mode` rising leaves the earlier
    extra read's data in the SRAM's output, frame 7), so whether the check's rule for "reads that no output
    uses" takes it depends on the check holding `test_mode` at 0, as the top's `[[inserted]]` entry says.

  The three other survivors no bench run shows. The output buffer's `~test_mode` stuck at 1 lets writes
  through under `test_mode`, against the interface's rule that SRAM enables are off there, and is seen
  only at the macro pins, which sign-off's design check does not let the bench bind to (every word written
  under `test_mode` is written again before it is read, and `make scan-reset-gates` reads those pins on
  the routed netlists). Bit 63 of the merger's 64-bit count of waiting frame headers stuck at 0 in its
  hold path is reached only by a count of 2^63 headers. The DAMAGED saturation compare of `u_part0` needs
  over 65,535 damaged clusters in one partition (the quickest stimulus tried made 0.24 damaged clusters a
  sample period, about 3.3 million cycles for the count; since each damaged cluster leaves its channel
  without a block and a partition takes on average at most one block a sample period, no stimulus needs
  fewer than about 786,000 cycles of full traffic, where the whole top bench takes 36.8 s run in sequence after route_13). The check
  draws another mutant in place of one that it replaces, so the count that replacing the capture index bit
  would give is not known.
  In the partition 28 of 30 are caught, and 19 of 20 in control: `block_owned` of a cluster row without
  reset (the row clock runs in reset and the bit loads another row's cleared value within the minimum reset
  length), a delay tap of the pedestal stage's apply flag, which is constant over a sample period, and in
  control the DAMAGED saturation compare.
- Partition utilization. The 64-entry queue adds about 142,000 um2, and the partition keeps 1.2's outline,
  which the locked die area of both levels and the top's floorplan hold, so standard cells and macros fill
  65.25% of its core at the floorplan against the 52% planned, and 73.42% after routing. The cell counts
  are over the plan for the same reason (26,254 placed cells in a partition against about 16,000).
- Bus plan (`signoff/pending`). The top's routed database differs from the specification's "Long buses"
  plan on four items: the strobe and heartbeat have 29% of their length on other layers and a top part of
  1.870 ns in `func` against the budget's top share of 1.80 ns, and the stream of `u_part1` (19%) and the
  scan chains of `u_part3` (17%) route partly on other layers. Flat timing is met. The bus plan measures a
  bit's length along its cells, not its wire (review row T2).
- Top clock insertion (H2). The top's registers are balanced to the partitions' registers, which sit at the
  port plus the middle of the partition view's latency (1.652 ns at the slow corner), so the ports at 0.85
  to 0.87 ns give a mean of 2.517 ns. Three trunk designs missed 2.5 ns (run record trunk_1). Inner pins of
  the trunk switch with up to 0.21 ns of slew at the slow corner (review row T1), while the clock pins stay
  within 150 ps.
- H15 and H17 of "Design review" (Review of release 1.2) concern the ECO scripts and are closed in the
  next ECO: the ECO's antenna margin, start cells and `cells_resized` goal, and `scripts/eco_patch.py`'s
  handling of loops, undriven nets and Liberty expressions, with the patch kept with the run record.
- Spare cells. A spare taken by a later ECO fails `make check-spares` until that ECO lists it. The 577 (route_12)
  repeaters and port buffers in the channels between the partitions and in the north margin are outside
  the bound (review rows S1 to S5).
- For up to five cycles after `test_mode` falls, the partitions and the top run on the state that the scan
  test left, before the reset that the stations carry reaches them, so a write to the pedestal, pool or
  output buffer SRAMs is possible then. The reset empties the pool and the output buffer, and the interface
  asks for the pedestals to be loaded again after a scan test, with `preset_n` low together with `rst_n`
  while `test_mode` falls.
- At a release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules, and density
  is not checked, since the block carries no metal fill.
- `make route-refusals-bad` and `make station-drive` are not part of `make signoff`. Both ran on route_10's
  databases in checks_1 (`runs/checks_1.rst`): every refusal as it must, the slowest station output at
  1.466 ns at the slow corner.
- An extraction open at an antenna diode (route_2's `scan_en`) is not prevented by the flow; sign-off's
  parasitics check finds it.
- One coverage exclusion (`zs_apb`, the idle state's wait for a stale acknowledge). The branch is reached
  only by an acknowledge that comes after the APB side gave up a request on a core reset, and `core_up`,
  which follows `rst_n` two `pclk` edges late in both directions, is then still low, for every reset of at
  least the minimum length of the interface.
- The bench's weaknesses: `test=damage` allows FREE_BLOCKS a range of 4 channels that may or may not hold a
  block, since the ports do not show whether the readout had freed a block when their last slots were
  written; a partition that lost or damaged no cluster is taken to have had a block free at every last
  slot, which the interface does not promise; and `test=damage,blockend` still checks its plan with waits
  of a fixed number of strobes, which a cluster store slower than about eight sample periods would fail.
  No run lets a core reset fall between a COMMIT write and the heartbeat that would apply it and then
  writes shadow registers without a commit before the next heartbeat. So the capture's pending-apply flag
  left without its reset, which carries the apply through the reset and takes such shadows into use at
  that heartbeat, passed all 12 runs at `ed45db7` (a copy of the RTL changed by hand and run with the
  bench, not a mutant of sign-off's draw).
- The readout can wait for the write of a held member (the last sample of a 56-sample part that closed
  while its channel found no free block) until that channel's next strobe, so with strobes stopped the
  cluster's last word waits ("Interface of the zero-suppression core", Clusters).
