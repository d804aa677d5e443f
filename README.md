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

![Top level, routed](runs/release_1_1_1.png)

The routed `scamper_top` of release 1.1.1: the four partitions (dark blue,
drawn as black boxes) in a row under the north edge with 6.4 um channels,
and the 54.5 um strip below them with the state-FIFO macros, the APB control
(purple) and the splitter (green) at the west end, and the in-order merge
and output FIFO (orange) across the east half towards the `rast_` pins.

## Release 1.1.1

Release 1.1.1 is commit 5678529. It repairs release 1.1 and adds no
feature:

* `engN_prim_ready` stays high until the 256th surviving primitive of a
  reorder buffer has been taken, also when the last beats taken were
  culled (bench run `+test=reorder_fill`, which fails on release 1.1's RTL);
* a read of `STATUS` shows `BIST_DONE` only together with its `BIST_FAIL`,
  `BIST_RUNNING` falls as `BIST_DONE` rises, and the first read after an
  APB reset alone shows the core's BIST state, because the BIST state
  crosses as a started and a done bit and the APB side forms the bits from
  one capture that no APB reset clears (`make control-crossing`, a
  simulation of the control block with random synchronizer input delays,
  and bench run `+test=bist`, which fail on the earlier RTL);
* hold at the 36 register-file macros is checked with a 10% early check
  derate in every mode file of both levels, so that each macro input needs
  55 ps of hold plus the 8 ps uncertainty (Partition constraints);
* the comment on the splitter's `retired` count says that it counts every
  command of the input buffer.

Its figures come from one `make signoff SIGNOFF_CORES=12
SIGNOFF_ARGS=--record` from a clean checkout of that commit with an empty
build folder, followed by `signoff run signoff/NAME.toml --release` at both
levels (record [Release 1.1.1](runs/release_1_1_1.rst)).

**Both levels give SIGNOFF PASS** in that run: `reorder_part` (28 checks
passed) and `scamper_top` (29 checks passed, the partition's run of the
same build under `levels`). The `--release` runs gave SIGNOFF PASS for
`reorder_part` (29 passed) and SIGNOFF PASS (30 passed) for `scamper_top`, both with the
limits compared against their locked copies. **Flat timing of both levels
passes** in every mode and corner (`make flat-timing` on the final
netlists and SPEF), the top's hand-off Liberty model lies within 20 ps of flat
timing at every port (`make liberty-vs-flat`), and every other project check passes
(`make checks`), so the design is signed off as a whole.

| Target | Specification | Measured |
| --- | --- | --- |
| Throughput | 2.0 primitives per cycle, no bubble at batch boundaries | 2.000 per cycle; 0 bubble cycles at batch boundaries (bench `+test=workload`) |
| Read latency, head partition to `rast_` | at most 6 cycles | 5 cycles, worst over every beat (bench `+test=workload`) |
| Setup, slow corner, 1.0 GHz | not negative after routing, every mode | partition +6.8 ps, top +25.1 ps (sign-off); flat timing of both levels +9.2 ps (func and bist), +738.1 ps (shift) |
| Hold | not negative at any corner | partition +9.8 ps, top +10.2 ps (sign-off); flat timing +7.5 ps (func and bist, fast), +9.3 ps (shift, fast) |
| Hold at the register-file inputs | 50 ps with the 10% derate, plus 8 ps uncertainty | met with 10.6 ps to spare in the partition and 21.2 ps at the top, fast corner (`make measure-macro-hold`) |
| Clock limits (sign-off) | port registers within 50 ps of the mean, clock-pin slew at most 60 ps (typical) | partition 29.6 ps and 39.4 ps, top 42.2 ps and 23.9 ps |
| Signal slew (sign-off) | at most 320 ps | partition 318.9 ps, top 301.0 ps (slow corner) |
| Floorplan | 2:1, partitions in a row on the north edge | 337.4 x 168.7 um, four partitions of 71.8 x 109.4 um, strip 54.5 um (`make targets`) |
| Partition utilization | 56% | 62.7% (`make targets`) |
| Channels between partitions | at most 10 um | 6.372 um (`make targets`) |
| SLVT share | at most 32% of cells | 0.7% (partition, 114 of 16,631 cells) and 0.6% (top, 204 of 32,151 cells) (`make targets`) |
| Pin edges | engines north, command and APB west, rasterizer east | 2,423 top pins, none misplaced; the partition's 1,179 on their planned edges (`make targets`, `make pin-edges`) |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7 (sign-off) |
| Static IR drop | 3% per rail at 1.25 times the virus power | partition 0.546% (VSS) against its share of 0.6%; top 1.169% (VSS) against 1.8%; 2.14% at the partition cells at 1.25 times the virus power, worst of VDD and VSS (`make ir-split`). Estimates: 1.2 mW per macro |
| DRC, LVS | no error beyond a stock block's | DRC and LVS pass at both levels (sign-off) |
| Scan shift, 100 MHz | every chain shifts | 17 chains (16 of 1,211 to 1,213 flops, one of 175), 0 failed, on both final netlists (`make scan-shift`) |
| Memory BIST | every macro, on the final netlist | 36 macros, done 787 cycles after the start, fail map 0 (`make bist-netlist`) |
| Four-state reset | no control output unknown after reset | 34 control outputs, none unknown in 401 cycles after reset (`make xcheck`) |
| Hand-off Liberty against flat timing | at most 20 ps apart at every port | setup +7.0 ps (slow, `apb_pready`) and +4.6 ps (fast); hold -14.8 ps (slow, `test_scan_out[6]`, the model pessimistic) and -6.6 ps (fast) (`make liberty-vs-flat`) |

The partition has 12,017 cells at synthesis (16,631 placed) against a plan
of about 20,000. The top's own logic has 19,270 cells at synthesis against
a plan of 14,000, and the routed top 32,151 placed cells, partitions and
macros among them, 6,978 of them hold buffers (`make measure`).

The flow changes that these repairs needed, each judged in a build from a
clean checkout, are in the records of the six builds before this one
([first](runs/release_1_1_1_first_build.rst),
[second](runs/release_1_1_1_second_build.rst),
[third](runs/release_1_1_1_third_build.rst),
[fourth](runs/release_1_1_1_fourth_build.rst),
[fifth](runs/release_1_1_1_fifth_build.rst), and the sixth in the release
record); none of those builds was signed off.

## Earlier releases

* **Release 1.1**, commit 48bcacc (record [Release 1.1](runs/release_1_1.rst)):
  SIGNOFF PASS at both levels in its `make signoff` and `--release` runs,
  flat timing passing in every mode (setup +1.9 ps, hold +6.2 ps), and the
  top's Liberty model within 20 ps of flat timing. It has the faults that
  release 1.1.1 repairs, and is built by `make signoff` from a clean
  checkout of that commit.
* **Release 1.0**, commit 821b84c (record [Release 1.0](runs/release_1_0.rst)):
  SIGNOFF PASS at both levels, with flat timing at -7.6 ps of setup on the
  hand-off loop and -1.8 ps of hold in shift and the top's Liberty model up
  to 42.3 ps more optimistic than flat timing, so not signed off as a
  whole. It stays buildable from its commit.

The area and power flow tried after release 1.1 (scan-enable tree, `HB`
hold cells, a measured hold margin at the partitions' clock pins and a
centred partition spine; record
[Release 1.2, first trial](runs/release_1_2_trial.rst)) is not a release
and not part of these repairs. It runs from commit 0822580.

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
