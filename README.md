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

![Top level, routed](runs/top_route_4.png)

The picture shows the routed `scamper_top` (record [Top level, wider
strip](runs/top_route_4.rst)): the four partitions (dark blue, as black
boxes) in a row under the north edge with 6.4 um channels, and the 54.5 um
strip below them with the state-FIFO macros, the APB control (purple) and
the splitter (green) at the west end and the in-order merge and output FIFO
(orange) across the east half towards the `rast_` pins. The routed partition
itself is pictured in [Partition, timing ECO and first sign-off](runs/part_signoff_1.rst).

## Status

The design is not signed off. Both levels are routed to GDS and each has
had a whole sign-off run, recorded in `runs/signoff.csv`. The partition
`reorder_part` passes 23 checks, DRC, LVS and timing in every mode and
corner (setup +22.1 ps, hold +4.0 ps) among them, and fails static IR drop
(1.64% against 0.6%), port skew (100 ps against 50 ps) and slew (31 pins)
([Partition, timing ECO and first sign-off](runs/part_signoff_1.rst)). The
top `scamper_top`, routed with no router violation on a 54.5 um strip, has
no timing ECO yet; its first whole run passes 21 checks, LVS, gate-level simulation,
clocks and the SDC checks among them. It misses setup by 35.4 ps and hold by
11.9 ps on the partition's views, static IR drop (2.56% against 1.8%) and
slew (246 pins); DRC finds 8 M4 spacing markers inside the partitions; the
levels check fails because the partition is not signed off; and crossings,
equivalence and RTL match failed on settings that the configuration lacked.
With those settings added, a second whole run on the same layout passes 24
checks, and those five misses stay open ([Top level, wider
strip](runs/top_route_4.rst)). The partition views that the top
was built on were written without the partition's wires, so its insertion
delay was about 120 to 200 ps short. Flat timing of both final netlists with
their SPEF, which does not rest on the views, misses setup by 316.1 ps and
hold by 86.5 ps; the view script is mended, and the top waits to be rebuilt
on the new views. On the RTL the sign-off command passes its function checks
at both levels (testbench, coverage and mutants, with the survivors and
their reasons listed in the verification chapter), and CI runs them with
coverage. The project's own checks pass on the final netlists of both
levels: the four-state reset check, the scan shift through all 17 chains,
the memory BIST of all 36 macros and the floorplan and Vt targets. Every
known miss stands in `signoff/pending` with its figure.

**RTL freeze** is declared at commit 683d1a9: the RTL of both levels is
frozen as it stands there, and the run table records it. The last change
before it started two assertion blocks only once the reset has been low,
after the partition's gate-level runs showed them judging one cycle of
random state. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2.0 primitives per cycle | 2.000 | bench `+test=workload`, commit fb4a3c0 |
| Read latency, head partition to `rast_` | at most 6 cycles | 5 cycles by design (read-data pipeline); not measured separately | |
| Partition setup slack, slow corner, 1.0 GHz | not negative after routing | +22.1 ps, sign-off, every mode | [part_signoff_1](runs/part_signoff_1.rst), fbeabd2 |
| Top setup slack, slow corner, 1.0 GHz | not negative after routing | -35.4 ps, sign-off, routed, no timing ECO, on the partition's views; flat timing of both levels -316.1 ps | [top_route_4](runs/top_route_4.rst) |
| Hold | not negative at any corner | partition +4.0 ps, sign-off, every mode and corner; top -11.9 ps (slow) and -4.6 ps (fast), sign-off, on the views; flat timing -86.5 ps (slow) and -56.4 ps (fast) | [part_signoff_1](runs/part_signoff_1.rst), [top_route_4](runs/top_route_4.rst) |
| Floorplan | 2:1, partitions in a row on the north edge | 337.4 x 168.7 um, four partitions of 71.8 x 109.4 um, strip 54.5 um | [top_route_4](runs/top_route_4.rst), `make targets` |
| Partition utilization | 56% | 63.2% routed (4,842 of 7,659 um2) | [part_signoff_1](runs/part_signoff_1.rst), `make targets` |
| Channels between partitions | at most 10 um | 6.4 um | [top_route_4](runs/top_route_4.rst), `make targets` |
| SLVT share | at most 32% of cells | 0.4% (partition, 61 of 17,288 cells) and 0.2% (top, 56 of 25,781 cells), both routed | [part_signoff_1](runs/part_signoff_1.rst), [top_route_4](runs/top_route_4.rst), `make targets` |
| Pin edges | engines north, command and APB west, rasterizer east | 2,423 top pins, none misplaced; the partition's held by `make check-floorplan` | [top_route_4](runs/top_route_4.rst), `make targets` |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7 | [part_signoff_1](runs/part_signoff_1.rst), [top_route_4](runs/top_route_4.rst) |
| Static IR drop | 3% at 1.25 times the virus power | partition 1.64% (VSS) against its share of 0.6%; top 2.56% (VSS) with u_part0 as head against 1.8%, both at the virus power | [part_signoff_1](runs/part_signoff_1.rst), [top_route_4](runs/top_route_4.rst) |
| DRC, LVS | no error beyond a stock block's | partition passes both in its own run; the top passes LVS, and its DRC finds 8 M4 spacing markers inside the partitions, at two spots that the partition's own sample of windows missed | [part_signoff_1](runs/part_signoff_1.rst), [top_route_4](runs/top_route_4.rst) |

Partition cells: 11,976 at synthesis with `BATCH_TABLE_DEPTH` 60 and 17,288
routed, against a plan of about 20,000. The top's own logic: 18,498 at
synthesis and 25,781 routed, against a plan of 14,000. The run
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
| `make checks` | the project's own checks: four-state reset simulation, scan shift, memory BIST on the netlists, flat timing, floorplan and Vt targets, and the IR split between the levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each level, then `make checks` (hours, outside CI) |
| `signoff run signoff/reorder_part.toml` | sign-off of the partition |
| `signoff run signoff/scamper_top.toml` | sign-off of the top |

Build products go to `build/`, which is not committed.

## Documents

The specification is in [doc/](doc/index.rst): the plan, the interface
(ports, registers and ordering rules), control and resets, the protocol
models, constraints, the flow, verification, the design review and the
integration notes.
