# Scamper-PD

Scamper-PD is the draw-order primitive distributor of a GPU with four geometry
engines. It cuts the command stream into draw batches, deals them out to the
engines in strict rotation, collects the transformed primitives in four
reorder partitions and hands them to the rasterizer in draw order at two
primitives per cycle, with render-state words slotted back between the batches
they separated. It is built in ASAP7 at 1.0 GHz as two levels: the reorder
partition `reorder_part`, placed four times as `u_part0` to `u_part3`, and the
top `scamper_top` with the batch splitter, the state-bundle FIFO, the in-order
merge, the APB configuration slave and the BIST sequencer. Every memory is the
kit's two-port `fakeregfile_128x64`, 36 in all.

![Top level, routed](runs/release_1_1.png)

The routed `scamper_top` of release 1.1: the four partitions (dark blue,
drawn as black boxes) in a row under the north edge with 6.4 um channels,
and the 54.5 um strip below them with the state-FIFO macros, the APB control
(purple) and the splitter (green) at the west end, and the in-order merge
and output FIFO (orange) across the east half towards the `rast_` pins.

## After release 1.1: repairs, not yet signed off

Commit 27ac074 repairs three faults of release 1.1, with release 1.1's flow:

* `engN_prim_ready` no longer falls with one reorder entry free when the
  last beats taken were culled (bench run `+test=reorder_fill`, which fails
  on release 1.1's RTL);
* `STATUS` shows `BIST_DONE` only together with its `BIST_FAIL`, and
  `BIST_RUNNING` ends as `BIST_DONE` rises, because the BIST state crosses
  as a started and a done bit and APB forms the bits from one capture
  (`make control-crossing`, a simulation of the control block with random
  synchronizer input delays, which fails on release 1.1's RTL);
* hold at the 36 register-file macros is checked with the 10% early check
  derate (55 ps plus the 8 ps uncertainty), which the mode files lacked.

Its first build from a clean checkout failed sign-off at the partition and
was stopped in the top's routing (record
[Release 1.1.1, first build](runs/release_1_1_1_first_build.rst)). The flow
changes since then (placement's fanout limit and input port buffers beside
their pins, the clock tree's far-sink and cross-column steps, constraints
read again in the ECO, and a clock balance of the top on the extracted
wires after detailed routing) answer those misses.

The second build, `make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout of commit 3030588 (record
[Release 1.1.1, second build](runs/release_1_1_1_second_build.rst)), gave
**SIGNOFF PASS at both levels** (`reorder_part` 28 checks passed, and 29 in
its `--release` run; `scamper_top` 29 passed), and every project check
passed but one: **flat timing of both levels fails**, setup -78.1 ps at the
slow corner on `u_part3`'s hand-off loop (`pair_ready` out, `rd_en` back in
to a register file's read enable), which the top's flow constraints time
through the partition's views at +18.8 ps because the views leave out the
partition's own 5% derate, and hold -5.0 ps
(func, fast) and -12.4 ps (shift, fast) at `eng3_prim_valid` into `u_part3`.
`runs/signoff.csv` holds that build's figures.

Since then (record
[Release 1.1.1, third build](runs/release_1_1_1_third_build.rst)):

* `STATUS` shows the finished BIST in the first read after an APB reset
  alone (bench run `+test=bist`, which fails on the earlier RTL);
* placement puts the `pair_ready` register beside its pin and the hand-off
  loop's budgets are shared anew (`rd_en` 460 ps, `pair_ready` 640 ps), and
  the partition flow holds the flops behind `eng_prim_valid` and
  `eng_bat_credit` to 38 ps of hold uncertainty, for the flat-timing misses;
* the partition's grid has one more M5 pair at its east edge, and its ECO
  steps a driver over the slew limit until its extracted net is 20 ps under.

Three builds from a clean checkout (commits bc7479e, 881d15e and 047d03e)
each failed the partition's own sign-off checks and were stopped before
the top's sign-off. The last one missed the port skew by 59.6 ps, because
the clock tree's cross-column step put 30 leaf buffers of the read-data
clock on one buffer, and the VDD drop, one slew pin and one short. The
grid and ECO changes answer the last three, and a cross-column step that
moves such a tree buffer to its loads answers the port skew: a scratch
partition of commit 471ccc2 passes every sign-off check that it ran (port
skew 29.6 ps, VDD drop 0.484%), but no clean build of that commit has been
made.
**Flat timing of both levels passes** on the build of 047d03e (its top
routed and written, then `make flat-timing`): setup +14.9 ps (func and
bist, slow), hold +4.7 ps (fast) and +10.1 ps (shift, fast), against
-78.1, -5.0 and -12.4 ps in the second build. The partition misses of
those builds are listed with their figures in that record.

The clean build of commit 9a25672, the flow of 471ccc2 (record
[Release 1.1.1, fourth build](runs/release_1_1_1_fourth_build.rst)), gave
**SIGNOFF PASS for `reorder_part`** (port skew 29.6 ps, VDD drop 0.484%,
setup +6.8 ps, hold +9.8 ps) and missed hold at the top by 3.4 ps at 19
`cmd_data` registers, which flat timing shows too (-3.9 ps). The top's
routing stage had counted the input budgets from a register 15.9 ps late
on the final wires; its repair now adds that drift to the inputs'
registers (commit 5d1d24d).

The clean build of 5d1d24d (record
[Release 1.1.1, fifth build](runs/release_1_1_1_fifth_build.rst)) passed
hold at the top (+8.8 ps), setup (+23.9 ps) and **flat timing of both
levels in every mode** (setup +3.2 ps, hold +5.2 ps func and +6.3 ps
shift), and the partition signed off again, but the top failed sign-off
on slew: one pin at 366.8 ps at the slow corner and 16 at up to 327.1 ps at
the fast one, against 320 ps, which the routing stage's `repair_design`
had left because it judges a net by its estimated wire. The top's repair
rounds now run the partition's slew step on the extracted wires, with a
buffer at the loads where the driver has no stronger size; no clean build
has been made with it.
**Release 1.1 below remains the signed-off design.**

The area and power flow that was tried after release 1.1 (scan-enable tree,
`HB` hold cells, a measured hold margin at the partitions' clock pins and a
centred partition spine; record
[Release 1.2, first trial](runs/release_1_2_trial.rst)) is not part of the
repairs. It runs from commit 0822580.

## Release 1.1

Release 1.1 is commit 48bcacc. Its figures come from one `make signoff`
from a clean checkout of that commit with an empty build folder (record
[Release 1.1](runs/release_1_1.rst)), which rebuilt both levels to GDS with
both sign-off runs and the project's checks in 2 h 59 min, followed by
`signoff run signoff/NAME.toml --release` at both levels. Both levels came
out byte for byte as in the first build of this release at commit 180ea15
(final netlists, DEF and SPEF), whose hand-off model failed its check. Of
the results, only the top's Liberty model changed.

**Both levels give SIGNOFF PASS** in that run: `reorder_part` (28 checks
passed) and `scamper_top` (29 checks passed, the partition's run of the same
build under `levels`). The `--release` runs gave SIGNOFF PASS for
`reorder_part` (29 passed) and SIGNOFF PASS (30 passed) for `scamper_top`,
both with the limits compared against their locked copies.

**Flat timing of both levels passes** in every mode and corner
(`make flat-timing` on the final netlists and SPEF): setup +1.9 ps at the
slow corner (func and bist, on the batch hand-off loop) and +758.4 ps in
shift; hold +6.2 ps at the fast corner (func and bist) and +7.0 ps in
shift. The +1.9 ps is thin: the detailed router alone moved this loop by
1.5 ps between builds of the same code.

**The top's hand-off Liberty model agrees with flat timing**
(`make liberty-vs-flat`): at most 7.2 ps apart in setup and 14.0 ps in hold
at any port, against 20 ps. The model is now written from both levels'
netlists and SPEF linked flat, with every input at the transition that a
`BUFx4_ASAP7_75t_L` gives it, where the first build's model, written
through the partition's view, gave `rst_n` 41.0 ps too much setup slack.
With every target met at both levels, flat timing and the model passing,
the design is signed off as a whole in this release.

| Target | Specification | Measured |
| --- | --- | --- |
| Throughput | 2.0 primitives per cycle, no bubble at batch boundaries | 2.000 per cycle; 0 bubble cycles at batch boundaries (bench `+test=workload`) |
| Read latency, head partition to `rast_` | at most 6 cycles | 5 cycles, worst over every beat (bench `+test=workload`) |
| Setup, slow corner, 1.0 GHz | not negative after routing, every mode | partition +1.1 ps, top +13.7 ps (sign-off); flat timing of both levels +1.9 ps (func and bist), +758.4 ps (shift) |
| Hold | not negative at any corner | partition +6.2 ps, top +11.0 ps (sign-off); flat timing +6.2 ps (func and bist, fast), +7.0 ps (shift, fast) |
| Clock limits (sign-off) | port registers within 50 ps of the mean, clock-pin slew at most 60 ps (typical) | partition 47.8 ps and 36.3 ps, top 42.4 ps and 47.3 ps |
| Floorplan | 2:1, partitions in a row on the north edge | 337.4 x 168.7 um, four partitions of 71.8 x 109.4 um, strip 54.5 um (`make targets`) |
| Partition utilization | 56% | 62.8% (`make targets`) |
| Channels between partitions | at most 10 um | 6.372 um (`make targets`) |
| SLVT share | at most 32% of cells | 0.6% (partition, 98 of 16,757 cells) and 0.5% (top, 154 of 33,607 cells) (`make targets`) |
| Pin edges | engines north, command and APB west, rasterizer east | 2,423 top pins, none misplaced; the partition's 1,179 on their planned edges (`make targets`, `make pin-edges`) |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7 (sign-off) |
| Static IR drop | 3% per rail at 1.25 times the virus power | partition 0.474% (VDD) against its share of 0.6%; top 1.171% (VDD) against 1.8%; 2.04% at the partition cells at 1.25 times the virus power, worst of VDD and VSS (`make ir-split`, every head). Estimates: 1.2 mW per macro |
| DRC, LVS | no error beyond a stock block's | DRC and LVS pass at both levels (sign-off) |
| Scan shift, 100 MHz | every chain shifts | 17 chains (16 of 1,211 to 1,213 flops, one of 177), 0 failed, on both final netlists (`make scan-shift`) |
| Memory BIST | every macro, on the final netlist | 36 macros, done 787 cycles after the start, fail map 0 (`make bist-netlist`) |
| Four-state reset | no control output unknown after reset | 34 control outputs, none unknown in 401 cycles after reset (`make xcheck`) |
| Hand-off Liberty against flat timing | at most 20 ps apart at every port | setup +7.2 ps (slow, `apb_prdata[24]`) and +4.6 ps (fast); hold -14.0 ps (slow, `test_scan_out[4]`, the model pessimistic) and +7.2 ps (fast) (`make liberty-vs-flat`) |

Closed in this release: flat timing (release 1.0: -7.6 ps of setup on the
hand-off loop and -1.8 ps of hold in shift). The top's loop registers take
their clock 40 ps after the register mean, plus the latest partition's
lateness, with 15 ps of extra setup uncertainty in the flow for what the
partition's views leave out; the partitions' clock pins take extra hold
uncertainty; and the flow's port budgets count from the register that
sign-off picks, chosen on estimated wires, which the first build of this
release got 30 ps wrong (Top-level flow; record Release 1.1). The top's
Liberty model is written flat (integration notes, Hand-off views). The top's
FIFO macro clock pins stand 32 to 47 ps before the registers that feed and
read them at the fast corner, as planned, and the targets check's figure of
46.8 to 60.1 ps counts from the mean of all top registers, which the loop
registers pull late (record Release 1.1, The FIFO macro clock pins).

The first build of release 1.1, at commit 180ea15, gave the same databases
and sign-off verdicts, and its hand-off model failed `make liberty-vs-flat`
at `rst_n` (+41.0 ps) and twelve scan outputs; it stays buildable from its
commit.

## Release 1.0

Release 1.0 is commit 821b84c (record [Release 1.0](runs/release_1_0.rst)),
built by `make signoff` from a clean checkout and stays buildable from that
commit. It gave SIGNOFF PASS at both levels (`--release` runs: `reorder_part`
SIGNOFF PASS, `scamper_top` SIGNOFF PASS, 30 checks passed), with flat
timing at -7.6 ps of setup on the hand-off loop and -1.8 ps of hold in
shift, and the top's Liberty model up to 42.3 ps more optimistic than flat
timing, so it was not signed off as a whole.

The partition has 11,976 cells at synthesis (16,757 placed) against a plan
of about 20,000. The top's own logic has 19,172 cells at synthesis against a
plan of 14,000, and the routed top 33,607 placed cells in release 1.1,
partitions and macros among them, 8,642 of them hold buffers.

## Tools

The project needs the installed tools where they lie: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`,
`rumur` for the protocol models, `jq`, and the installed **`signoff`**
command, which is the project's sign-off. Configurations are in `signoff/`;
the limits files there are the specification's and are never edited.

## Running

| Command | What it does |
| --- | --- |
| `.ci/run` | the landing test: `make ci` (function sign-off with mutants at both levels, the partition through global placement, the floorplan check and its planted fault, the BIST status crossing simulation and its planted fault, early sign-off at both levels) |
| `make bench` | every testbench run on Verilator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make place` | both levels through global placement |
| `make checks` | the project's own checks: four-state reset simulation, scan shift, memory BIST on the netlists, flat timing (with the scan-enable arrival in shift mode), the top's Liberty against flat timing, floorplan and Vt targets, the IR split between the levels, the pins by edge of each level's hand-off LEF, and the BIST status crossing simulation |
| `make mutant-proofs` | formal equivalence of each surviving mutant's unit against the original (outside CI; fails while one proof is undecided, chapter Verification, Mutants) |
| `make measure`, `make measure-macro-hold` | figures of the final databases for the run records: hold buffers by class, power by group, clock arrivals, scan-enable arrival, and the worst hold path into a register file |
| `make handoff` | the hand-off views of both levels from their final databases: GDS, LEF, netlists with and without physical cells, SPEF, Liberty at three corners and SDC for each mode (integration notes, Hand-off views) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each level, then `make checks` (hours, outside CI; `SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` for the release) |
| `signoff run signoff/reorder_part.toml` | sign-off of the partition |
| `signoff run signoff/scamper_top.toml` | sign-off of the top |

Build products go to `build/`, which is not committed.

## Documents

The specification is in [doc/](doc/index.rst): the plan, the interface
(ports, registers and ordering rules), control and resets, the protocol
models, constraints, the flow, verification, the design review, the
power-virus IR report and the integration notes. The run records are in
[runs/](runs/runs.rst), with the closure table in
[runs/closure.rst](runs/closure.rst).
