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

![Placed top level](runs/scamper_top_place.png)

The picture shows `scamper_top` after global placement (run
[Top level, first placement](runs/top_place_1.rst), commit e0cf4ea): the four
partitions (dark blue, as black boxes) in a row under the north edge with 6.4
um channels, and the 41 um strip below them with the APB control (purple) and
splitter (green) towards the west, the in-order merge and output FIFO
(orange) across the east half, and the four state-FIFO macros at the east
end beside the `rast_` pins.

## Status

The design is not signed off. Both levels are synthesized and placed at full
size, and the sign-off command passes its function checks at both levels on
the RTL (testbench, coverage at 100% of lines and 98.6% of branches at the
top and 100% of both in the partition, and mutants, with the survivors and
their reasons listed in the verification chapter) and its constraint checks
before routing (early runs). The top has been scan-stitched and given its
clock tree, but its global routing overflowed along the partitions' south
edge ([top_route_1](runs/top_route_1.rst)), and the partition's detailed
routing was at 72 violations with -39.1 ps of hold after global routing
([part_route_1](runs/part_route_1.rst)). No GDS exists yet, and no whole
sign-off run has been made at either level. The misses known so far stand in
`signoff/pending`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2.0 primitives per cycle | 2.000 | bench `+test=workload`, commit fb4a3c0 |
| Read latency, head partition to `rast_` | at most 6 cycles | 5 cycles by design (read-data pipeline); not measured separately | |
| Partition setup slack, slow corner, 1.0 GHz | not negative after routing | +71.9 ps after placement (estimate) | [top_place_1](runs/top_place_1.rst), e0cf4ea |
| Top setup slack, slow corner, 1.0 GHz | not negative after routing | +86.4 ps after placement (estimate) | [top_place_1](runs/top_place_1.rst), e0cf4ea |
| Hold at the fast corner | not negative | top +9.3 ps after its clock tree, on views of the partition (estimate) | [top_route_1](runs/top_route_1.rst), 1ba5de7 |
| Floorplan | 2:1, partitions in a row on the north edge | 311.5 x 155.7 um, four partitions of 71.8 x 109.4 um | [top_place_1](runs/top_place_1.rst), e0cf4ea |
| Partition utilization | 56% | 57% after placement | [top_place_1](runs/top_place_1.rst), e0cf4ea |
| Channels between partitions | at most 10 um | 6.4 um | [top_place_1](runs/top_place_1.rst), e0cf4ea |
| SLVT share | at most 32% of cells | 0% at both levels after placement | [top_place_1](runs/top_place_1.rst), e0cf4ea |
| Pin edges | engines north, command and APB west, rasterizer east | placed so; the partition's held by `make check-floorplan` | [top_place_1](runs/top_place_1.rst), e0cf4ea |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power | grids built so; not routed yet | |
| Static IR drop | 3% at 1.25 times the virus power | not run | |
| DRC, LVS | no error beyond a stock block's | not run | |

Partition cells: 11,984 at synthesis with `BATCH_TABLE_DEPTH` 60, against a
plan of about 20,000. The top's own logic: 19,097 at synthesis, against a
plan of 14,000. The run records in [runs/](runs/runs.rst) give the causes.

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
| `make checks` | the project's own checks: four-state reset simulation, scan shift, flat timing, floorplan and Vt targets |
| `signoff run signoff/reorder_part.toml` | sign-off of the partition |
| `signoff run signoff/scamper_top.toml` | sign-off of the top |

Build products go to `build/`, which is not committed.

## Documents

The specification is in [doc/](doc/index.rst): the plan, the interface
(ports, registers and ordering rules), control and resets, the protocol
models, constraints, the flow, verification, the design review and the
integration notes.
