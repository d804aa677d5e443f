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

![Top level after its clock tree](runs/top_route_3.png)

The picture shows `scamper_top` after its clock tree on the routed
partition's views (record [Top level, first route](runs/top_route_3.rst)):
the four partitions (dark blue, as black boxes) in a row under the north edge
with 6.4 um channels, and the 45.4 um strip below them with the state-FIFO
macros, the APB control (purple) and the splitter (green) at the west end and
the in-order merge and output FIFO (orange) across the east half towards the
`rast_` pins. The routed partition itself is pictured in
[Partition, timing ECO and first sign-off](runs/part_signoff_1.rst).

## Status

The design is not signed off. The partition `reorder_part` is routed to its
final database and GDS and has had its first whole sign-off run: 23 checks
pass, DRC, LVS, timing in every mode and corner (setup +22.1 ps, hold
+4.0 ps), gate-level simulation, equivalence, crossings and mutants among
them, and three fail: static IR drop (1.64% against 0.6%), port skew
(100 ps against 50 ps) and slew (31 pins over 320 ps) ([Partition, timing
ECO and first sign-off](runs/part_signoff_1.rst)). The top `scamper_top` is
synthesized, placed, scan-stitched and given its clock tree on the routed
partition's views, and is in its routing stage; it has no GDS and no whole
sign-off run yet ([Top level, first route](runs/top_route_3.rst)). On the
RTL the sign-off command passes its function checks at both levels
(testbench, coverage and mutants, with the survivors and their reasons listed
in the verification chapter), and CI runs them with coverage. The project's
own checks pass on the top's clock-tree netlist with the partition's final
netlist: the four-state reset check, the scan shift through all 17 chains,
the memory BIST of all 36 macros and the floorplan and Vt targets. Flat
timing on the same netlists, without parasitics, misses hold by up to 118 ps.
Every known miss stands in `signoff/pending` with its figure.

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
| Top setup slack, slow corner, 1.0 GHz | not negative after routing | +15.7 ps after its clock tree; -196.2 ps at global route after repair (estimates); not routed yet | [top_route_3](runs/top_route_3.rst) |
| Hold | not negative at any corner | partition +4.0 ps, sign-off, every mode and corner; top +9.7 ps (fast) after its tree and -413.5 ps at global route before hold repair, estimates | [part_signoff_1](runs/part_signoff_1.rst), [top_route_3](runs/top_route_3.rst) |
| Floorplan | 2:1, partitions in a row on the north edge | 319.2 x 159.6 um, four partitions of 71.8 x 109.4 um, strip 45.4 um | [top_route_3](runs/top_route_3.rst), `make targets` |
| Partition utilization | 56% | 63.2% routed (4,842 of 7,659 um2) | [part_signoff_1](runs/part_signoff_1.rst), `make targets` |
| Channels between partitions | at most 10 um | 6.4 um | [top_route_3](runs/top_route_3.rst), `make targets` |
| SLVT share | at most 32% of cells | 0.4% (partition, 61 of 17,288 cells, routed) and 0.3% (top, 65 of 24,197 cells, after its tree) | [part_signoff_1](runs/part_signoff_1.rst), [top_route_3](runs/top_route_3.rst), `make targets` |
| Pin edges | engines north, command and APB west, rasterizer east | 2,423 top pins, none misplaced; the partition's held by `make check-floorplan` | [top_route_3](runs/top_route_3.rst), `make targets` |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition routed on M2 to M6; top grid built so, top not routed | [part_signoff_1](runs/part_signoff_1.rst) |
| Static IR drop | 3% at 1.25 times the virus power | partition 1.64% (VSS) at the virus power, against its share of 0.6%; top not run | [part_signoff_1](runs/part_signoff_1.rst) |
| DRC, LVS | no error beyond a stock block's | partition passes both; top not run | [part_signoff_1](runs/part_signoff_1.rst) |

Partition cells: 11,976 at synthesis with `BATCH_TABLE_DEPTH` 60 and 17,288
routed, against a plan of about 20,000. The top's own logic: 18,498 at
synthesis and 24,197 after its clock tree, against a plan of 14,000. The run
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
