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

![Top level, routed](runs/release_1_0.png)

The routed `scamper_top` of release 1.0: the four partitions (dark blue,
drawn as black boxes) in a row under the north edge with 6.4 um channels,
and the 54.5 um strip below them with the state-FIFO macros, the APB control
(purple) and the splitter (green) at the west end, and the in-order merge
and output FIFO (orange) across the east half towards the `rast_` pins.

## Release 1.0

Release 1.0 is commit 821b84c. Its figures come from one `make signoff`
from a clean checkout with an empty build folder (record [Release
1.0](runs/release_1_0.rst)), which rebuilt both levels to GDS in 1 h 50 min (partition 21 min to its views,
top 1 h 29 min from synthesis to GDS), ran `signoff` at both levels and the project's own checks, followed by
`signoff run signoff/NAME.toml --release` at both levels.

**Both levels give SIGNOFF PASS** in that run: `reorder_part` (28 checks
passed) and `scamper_top` (29 checks passed, the partition's run of the same
build under `levels`). The `--release` runs gave SIGNOFF PASS for
`reorder_part` and SIGNOFF PASS (30 checks passed) for `scamper_top`.
The design is not signed off as a whole, because the project's own flat
timing of both netlists misses setup by 7.6 ps at the slow corner on the batch hand-off loop across the
partition boundary, and the top's hand-off Liberty model gives port slacks up to
42.3 ps more optimistic than flat timing. Both stand in `signoff/pending` with
their causes.

| Target | Specification | Measured |
| --- | --- | --- |
| Throughput | 2.0 primitives per cycle, no bubble at batch boundaries | 2.000 per cycle; 0 bubble cycles at batch boundaries (bench `+test=workload`) |
| Read latency, head partition to `rast_` | at most 6 cycles | 5 cycles, worst over every beat (bench `+test=workload`) |
| Setup, slow corner, 1.0 GHz | not negative after routing, every mode | partition +1.1 ps, top +3.1 ps (sign-off); flat timing of both levels -7.6 ps (TNS -32.5 ps) across the boundary, a listed miss |
| Hold | not negative at any corner | partition +6.2 ps, top +10.8 ps (sign-off); flat timing -1.8 ps in shift at the fast corner, a listed miss; func and bist +6.2 ps |
| Clock limits (sign-off) | port registers within 50 ps of the mean, clock-pin slew at most 60 ps (typical) | partition 47.8 ps and 36.3 ps, top 31.4 ps and 49.5 ps |
| Floorplan | 2:1, partitions in a row on the north edge | 337.4 x 168.7 um, four partitions of 71.8 x 109.4 um, strip 54.5 um (`make targets`) |
| Partition utilization | 56% | 62.8% (sign-off) |
| Channels between partitions | at most 10 um | 6.372 um (`make targets`) |
| SLVT share | at most 32% of cells | 0.6% (partition, 98 of 16,757 cells) and 0.5% (top, 152 of 33,622 cells) (`make targets`) |
| Pin edges | engines north, command and APB west, rasterizer east | 2,423 top pins, none misplaced; the partition's 1,179 on their planned edges (`make targets`, `make pin-edges`) |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7 (sign-off) |
| Static IR drop | 3% per rail at 1.25 times the virus power | partition 0.474% (VDD) against its share of 0.6%; top 1.193% (VDD) against 1.8%, worst of the four head windows; 2.04% at the partition cells at 1.25 times the virus power (`make ir-split`, every head). Estimates: 1.2 mW per macro |
| DRC, LVS | no error beyond a stock block's | DRC (258 rules) and LVS pass at both levels (sign-off) |
| Scan shift, 100 MHz | every chain shifts | 17 chains (16 of 1,211 to 1,213 flops, one of 177), 0 failed, on both final netlists (`make scan-shift`) |
| Memory BIST | every macro, on the final netlist | 36 macros, done 787 cycles after the start, fail map 0; a planted macro fault fails (`make bist-netlist-fault`) (`make bist-netlist`) |
| Four-state reset | no control output unknown after reset | 34 control outputs, none unknown in 401 cycles after reset (`make xcheck`) |

Closed in this release: clock slew at the top (the leaf buffer of a far
register now moves to the centre of its sinks: 49.5 ps at the worst pin, was
64.3 ps), and the flat-timing path from the BIST select, now a two-cycle path
with an assertion in the RTL (Top-level flow, Constraints). Open, each
with its figure and cause in `signoff/pending`: flat timing (-7.6 ps on the
batch hand-off loop from `u_part0/pair_ready`, which sign-off times at
+3.1 ps through the partition's Liberty view, since the view leaves out the
5% derate on the partition's own clock tree and wires; -1.8 ps of hold in
shift), and the top's Liberty model, which is up to 42.3 ps more optimistic
at its ports than flat timing of the same netlists.

Work toward release 1.1 (record [Release 1.1, closure
build](runs/release_1_1_closure.rst)) changed the top's flow for both misses
and made the hand-off Liberty a late and early pair. Its closure build
reached detailed routing, where flat timing before repair passes hold in
every mode and still misses setup by 26.9 ps on the same loop path. No
release has been made from it, and release 1.0 above stays the one to use.

The partition has 11,976 cells at synthesis (16,757 placed) against a plan
of about 20,000. The top's own logic has 19,172 cells at synthesis against a
plan of 14,000, and the routed top 33,622 placed cells, partitions and
macros among them. In the fifth closure build most of that growth was hold
buffers (5,623 by the resizer's count); they were not counted in the
release build.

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
| `.ci/run` | the landing test: `make ci` (function sign-off with mutants at both levels, the partition through global placement, the floorplan check and its planted fault, early sign-off at both levels) |
| `make bench` | every testbench run on Verilator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make place` | both levels through global placement |
| `make checks` | the project's own checks: four-state reset simulation, scan shift, memory BIST on the netlists, flat timing (with the scan-enable arrival in shift mode), the top's Liberty against flat timing, floorplan and Vt targets, the IR split between the levels, and the pins by edge of each level's hand-off LEF |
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
