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

## Release 1.1

Release 1.1 is commit 180ea15. Its figures come from one `make signoff`
from a clean checkout of that commit with an empty build folder (record
[Release 1.1](runs/release_1_1.rst)), which rebuilt both levels to GDS in
2 h 35 min with both sign-off runs and the project's checks (partition about
25 min to its views, top 1 h 45 min from synthesis to GDS), followed by
`signoff run signoff/NAME.toml --release` at both levels.

**Both levels give SIGNOFF PASS** in that run: `reorder_part` (27 checks
passed) and `scamper_top` (28 checks passed, the partition's run of the same
build under `levels`). The `--release` runs gave SIGNOFF PASS for
`reorder_part` (28 passed) and SIGNOFF PASS (29 passed) for `scamper_top`.

**Flat timing of both levels now passes** in every mode and corner
(`make flat-timing` on the final netlists and SPEF): setup +1.9 ps at the
slow corner (func and bist, on the batch hand-off loop) and +758.4 ps in
shift; hold +6.2 ps at the fast corner (func and bist) and +7.0 ps in
shift. The +1.9 ps is thin: the detailed router alone moved this loop by
1.5 ps between builds of the same code.

**The design is still not signed off as a whole**, because the top's
hand-off Liberty model fails `make liberty-vs-flat`: it gives `rst_n` 41.0 ps
(slow) and 29.9 ps (fast) more setup slack than flat timing of the same
netlists, and twelve scan outputs `test_scan_out` up to 29.6 ps, against
20 ps. Hold now passes (+11.9 and +12.7 ps). The cause at `rst_n` is traced
(the partition's view gives its input checks as scalars at an ideal pin
transition, while the top drives `u_part3/rst_n` with 216 ps), the scan
outputs' only in part, and the miss stands in `signoff/pending`; until it is fixed, a user of the model should add 45 ps
of margin at its ports or time the block flat with the hand-off netlists and
SPEF (integration notes, Status of the views).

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
| Hand-off Liberty against flat timing | at most 20 ps apart at every port | setup +41.0 ps (slow) and +29.9 ps (fast) at `rst_n`, up to +29.6 ps at 12 `test_scan_out` ports, FAIL; hold +11.9 and +12.7 ps (`make liberty-vs-flat`), a listed miss |

Closed in this release: flat timing (release 1.0: -7.6 ps of setup on the
hand-off loop and -1.8 ps of hold in shift). The top's loop registers take
their clock 40 ps after the register mean, plus the latest partition's
lateness, with 15 ps of extra setup uncertainty in the flow for what the
partition's views leave out; the partitions' clock pins take extra hold
uncertainty; and the flow's port budgets count from the register that
sign-off picks, chosen on estimated wires, which the first build of this
release got 30 ps wrong (Top-level flow; record Release 1.1). Open: the
Liberty model above, and the top's FIFO macro clock pins, which stand 46.8
to 60.1 ps before the register mean at the fast corner against the plan's
30 ps.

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
