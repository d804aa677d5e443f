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

![Top level, routed](runs/top_closure_3.png)

The picture shows the routed `scamper_top` (record [Top level, third
closure build](runs/top_closure_3.rst)): the four partitions (dark blue, as
black boxes) in a row under the north edge with 6.4 um channels, and the
54.5 um strip below them with the state-FIFO macros, the APB control
(purple) and the splitter (green) at the west end and the in-order merge and
output FIFO (orange) across the east half towards the `rast_` pins. The
routed partition itself is pictured in [Partition, second closure
build](runs/part_closure_2.rst).

## Status

The design is not signed off. The partition `reorder_part` gives **SIGNOFF
PASS** at its level. Its build was repeated from an empty build folder at
commit 2eef001 and gave the same figures as the recorded build D
([Partition, second closure build](runs/part_closure_2.rst)): port skew
47.8 ps against 50 ps, no pin over the slew limit, routing and LVS clean,
static IR drop 0.47% against its 0.6% share, and timing in every mode and
corner (setup +1.1 ps, hold +6.2 ps).

The top `scamper_top` was rebuilt from placement at commit 2820bbe on the
routed partition's views ([Top level, third closure build](runs/top_closure_3.rst)),
with global-route hold repair kept clear of setup-critical paths and far
clock sinks moved to a near leaf. Its sign-off gives **SIGNOFF FAIL**:
setup misses by 56.4 ps on the `rast_ready` to `rast_data` paths (76
endpoints, open on its pending row); the scan-output and clock-slew misses
of the last build are gone, so their pending rows were removed; and the
levels check found no partition run in its folder, so that run also left
the partitions' power out of its power and IR figures. Routing, DRC, LVS,
the grid, hold (+10.0 ps), removal and the function checks pass. Flat
timing of both final netlists misses setup by 88.1 ps at the slow corner.
The last build with the partition's run in place ([Top level, second
closure build](runs/top_closure_2.rst), commit a245c5b) gave SIGNOFF OPEN
with IR drop 1.18% against 1.8%. On the RTL the sign-off command passes its
function checks at both levels (testbench, coverage and mutants, with the
survivors and their reasons listed in the verification chapter), and CI
runs them with coverage. Every known miss stands in `signoff/pending` with
its figure.

**RTL freeze** is declared at commit 683d1a9: the RTL of both levels is
frozen as it stands there, and the run table records it. The last change
before it started two assertion blocks only once the reset has been low,
after the partition's gate-level runs showed them judging one cycle of
random state. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit. Two such changes have followed, both in
the merge. Commit fe2744c keeps `head_seq + 1` in a register, because global
routing of the top showed the end-of-batch flag at the carry-in of that
sum, 12 gates deep ([Top level, closure build](runs/top_closure_1.rst)).
Commit 2361436 keeps that register's increment and the outstanding count's
decrement as nets of their own, because synthesis had again moved the flag
into the increment's carry chain, eight gates after `pair_ready`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2.0 primitives per cycle, no bubble at batch boundaries | 2.000; 0 bubble cycles at 63 judged boundaries | bench `+test=workload`, commit 2361436 |
| Read latency, head partition to `rast_` | at most 6 cycles | 5 cycles, worst over 1,024 beats | bench `+test=workload`, `FIGURE read_latency_cycles`, commit 2361436 |
| Partition setup slack, slow corner, 1.0 GHz | not negative after routing | +1.1 ps, sign-off, every mode | [part_closure_2](runs/part_closure_2.rst), 05db17e, repeated at 2eef001 |
| Top setup slack, slow corner, 1.0 GHz | not negative after routing | -56.4 ps, sign-off, 76 endpoints, the worst from `rast_ready`; flat timing of both levels -88.1 ps | [top_closure_3](runs/top_closure_3.rst), 2820bbe |
| Hold | not negative at any corner | partition +6.2 ps and top +10.0 ps, sign-off, every mode and corner; flat timing +6.2 ps at worst | [part_closure_2](runs/part_closure_2.rst), [top_closure_3](runs/top_closure_3.rst) |
| Floorplan | 2:1, partitions in a row on the north edge | 337.4 x 168.7 um, four partitions of 71.8 x 109.4 um, strip 54.5 um | [top_closure_2](runs/top_closure_2.rst), `make targets` |
| Partition utilization | 56% | 62.8% routed (4,810 of 7,659 um2) | [part_closure_2](runs/part_closure_2.rst), `make targets` |
| Channels between partitions | at most 10 um | 6.4 um | [top_closure_2](runs/top_closure_2.rst), `make targets` |
| SLVT share | at most 32% of cells | 0.6% (partition, 98 of 16,757 cells) and 0.4% (top, 152 of 40,954 cells), both routed | [part_closure_2](runs/part_closure_2.rst), [top_closure_2](runs/top_closure_2.rst), `make targets` |
| Pin edges | engines north, command and APB west, rasterizer east | 2,423 top pins, none misplaced; the partition's held by `make check-floorplan` | [top_closure_2](runs/top_closure_2.rst), `make targets` |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7 | [part_closure_2](runs/part_closure_2.rst), [top_closure_2](runs/top_closure_2.rst) |
| Static IR drop | 3% at 1.25 times the virus power | partition 0.47% (VDD) against its share of 0.6%; top 1.18% at worst over the four head windows against 1.8%; at the partition cells 2.04% at 1.25 times | [part_closure_2](runs/part_closure_2.rst), [top_closure_2](runs/top_closure_2.rst), `make ir-split` |
| DRC, LVS | no error beyond a stock block's | DRC and LVS pass at both levels | [part_closure_2](runs/part_closure_2.rst), [top_closure_2](runs/top_closure_2.rst) |
| Scan shift, 100 MHz | every chain shifts | 17 chains (16 of 1,211 to 1,213 flops, one of 177), 0 failed, on both final netlists | [top_closure_2](runs/top_closure_2.rst), `make scan-shift` |
| Memory BIST | every macro tested, on the final netlist | 36 macros, done 787 cycles after the start, fail map 0; a planted macro fault fails (`make bist-netlist-fault`) | [top_closure_2](runs/top_closure_2.rst), `make bist-netlist` |
| Four-state reset | no control output unknown after reset | 34 control outputs, none unknown in 401 cycles | [top_closure_2](runs/top_closure_2.rst), `make xcheck` |

Partition cells: 11,976 at synthesis with `BATCH_TABLE_DEPTH` 60 and 16,757
placed in the routed database (sign-off's count), against a plan of about
20,000. The top's own logic: 18,629 at
synthesis and 31,077 placed cells routed (partitions and macros among
them), against a plan of 14,000, of which 6,797 are hold buffers
([Top level, third closure build](runs/top_closure_3.rst)); the build
before held 40,954 cells with 16,697 hold buffers, most of them on the
partitions' engine-link inputs. The run
records in [runs/](runs/runs.rst) give the causes.

## Tools

The project needs the installed tools where they lie: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, `rumur` for the
protocol models, `jq`, and the installed **`signoff`** command, which is the
project's sign-off. Configurations are in `signoff/`; the limits files there
are the specification's and are never edited.

## Running

| Command | What it does |
| --- | --- |
| `.ci/run` | the landing test: `make ci` (function sign-off with mutants at both levels, the partition through global placement, the floorplan check and its planted fault, early sign-off at both levels) |
| `make bench` | every testbench run on Verilator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make place` | both levels through global placement |
| `make checks` | the project's own checks: four-state reset simulation, scan shift, memory BIST on the netlists, flat timing (with the scan-enable arrival in shift mode), floorplan and Vt targets, the IR split between the levels, and the pins by edge of each level's hand-off LEF |
| `make handoff` | the hand-off views of both levels from their final databases: GDS, LEF, netlists with and without physical cells, SPEF, Liberty at three corners and SDC for each mode (integration notes, Hand-off views) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each level, then `make checks` (hours, outside CI) |
| `signoff run signoff/reorder_part.toml` | sign-off of the partition |
| `signoff run signoff/scamper_top.toml` | sign-off of the top |

Build products go to `build/`, which is not committed.

## Documents

The specification is in [doc/](doc/index.rst): the plan, the interface
(ports, registers and ordering rules), control and resets, the protocol
models, constraints, the flow, verification, the design review and the
integration notes.
