Implementation flow
===================

The reorder partition is built by our own Yosys and OpenROAD scripts in
``flow/``, one script a stage, driven by ``flow/flow.mk``. Each OpenROAD stage
starts from the database of the stage before and writes its own, so a stage
can be rerun or inspected alone. The ASAP7 views are read where the ORFS
platform keeps them (``$FLOW_HOME/platforms/asap7``). Only run-time copies go
under ``build/``.

Running it
----------

From the top of the checkout::

    make place                  # the partition through global placement
    make place-part THREADS=8   # the same, naming the level and thread count
    make route-part THREADS=8   # the partition to its final database and GDS

``synth-part``, ``floorplan-part``, ``pdn-part``, ``scan-part`` and
``cts-part`` stop after their stage, and ``make build/reorder_part/route.odb``
stops after detailed routing and fill, before the timing ECO. The targets
without a suffix (``synth``, ``floorplan``, ``pdn``, ``place``) take every
level, and the top level adds its own stages to them. OpenROAD is
started with ``THREADS`` threads, 8 by default.

The source list comes from ``designs/reorder_part.json``. Each stage has a
stamp in ``build/reorder_part/stamps/`` that holds a hash of its scripts,
inputs and settings, and the stamp is rewritten only when that hash changes.
A fresh checkout over an old ``build/`` therefore reruns only the stages whose
inputs differ, whatever the file times say.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Saves
     - Reports
   * - synthesis
     - ``flow/synth.tcl``
     - ``synth.v``
     - ``synth/stat.txt``, ``synth/stat_no_buffers.txt``, ``synth/check.txt``
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
     - ``floorplan/design_area.txt``
   * - power grid
     - ``flow/pdn.tcl``
     - ``pdn.odb``
     - the grid check in ``logs/pdn.log``
   * - placement
     - ``flow/place.tcl``
     - ``place.odb``
     - ``place/timing.txt``, ``place/worst_paths.txt``,
       ``place/setup_paths.txt``, ``place/area.txt``, ``place/cells.txt``,
       ``place/vt_mix.txt``
   * - scan stitching
     - ``flow/scan.tcl``
     - ``scan.odb``
     - ``scan/chains.txt``
   * - clock tree and repair
     - ``flow/cts.tcl``
     - ``cts.odb``
     - ``cts/summary.txt``, ``cts/skew.txt``, ``cts/setup_paths.txt``,
       ``cts/hold_paths.txt``, ``cts/area.txt``, ``cts/cells.txt``
   * - routing and fill
     - ``flow/route.tcl``, ``flow/scripts/routing_layers.tcl``
     - ``route.odb``
     - ``route/summary.txt``, ``route/global_route_timing.txt``,
       ``route/global_route_hold_paths.txt``, ``route/congestion*.rpt``,
       ``route/drc.rpt``, ``route/antennas.txt``
   * - timing ECO
     - ``flow/eco.tcl``, ``flow/scripts/eco_route.tcl``,
       ``flow/scripts/eco_incremental.tcl``,
       ``flow/scripts/eco_markers.tcl``,
       ``flow/scripts/write_final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - ``eco/summary.txt``, ``eco/before.txt``, ``eco/before_slew.txt``,
       ``eco/congestion.rpt``, ``eco/drc_first.rpt``,
       ``eco/second*.txt``, ``eco/congestion_second.rpt``,
       ``eco/drc.rpt``, ``eco/slew.txt``,
       ``eco/skew.txt``, ``eco/latency.txt``,
       ``eco/setup_paths.txt``, ``eco/hold_paths.txt``, ``eco/area.txt``,
       ``eco/cells.txt``
   * - GDS
     - ``flow.mk`` (KLayout)
     - ``final.gds``
     - ``logs/gds.log``

All paths are under ``build/reorder_part/``, and each stage's log is in
``build/reorder_part/logs/``. ``place.odb`` is the database for the early
sign-off run (``signoff run signoff/reorder_part.toml --early
build/reorder_part/place.odb``), and ``final.odb`` with ``final.gds`` is the
one for the full run::

    signoff run signoff/reorder_part.toml -j 8 --out build/reorder_part/signoff

The top's views of the partition come from ``place.odb`` by default. Setting
``PART_VIEW_DB=build/reorder_part/final.odb`` on the command line of ``make
part-views`` writes them from the routed database instead, with extracted
wires and the built clock tree. Views from ``cts.odb`` carry the tree too,
with its latency estimated from placement (Top-level flow, Partition views).

Synthesis
~~~~~~~~~

Synthesis runs at the slow corner (SS, 0.63 V, 100 C) and is flat. It reads
the RTL with ``read_slang`` and the cells and the register file as black boxes
from their Liberty. The stock adder map is left out, and ABC runs a
delay-oriented script with buffering and sizing against the 1,000 ps period.
Logic is mapped to LVT only, so SLVT stays well under the specification's 32%
of cells and is left to timing repair. RVT is read because the RTL's clock
gate (``clock_gate``) instantiates ``ICGx1_ASAP7_75t_R``. No clock gates are
inferred, since the RTL places its own.

Register names are kept for equivalence by ``splitnets`` and ``rename -wire``
on the flops before ``dfflibmap``. ``DFFHQx4`` has no scan twin, so it is a
``dont_use`` cell, and every flop comes out as a ``DFFHQNx1`` to ``DFFHQNx3``.

Yosys caches merged Liberty under ``TMPDIR``. The flow gives it a private
folder in ``build/flow/tmp``, because a half-written cache in the shared
``/tmp`` once made ABC fail with status B.

Floorplan
~~~~~~~~~

The floorplan stage first swaps every ``DFFHQNxN`` for ``SDFHxN`` with the same
D, CLK and QN, connects SE to ``test_scan_en`` and leaves SI open for the
stitching after placement (``flow/scripts/scan_swap.tcl``). The scan flops
have only QN, like the flops they replace, so no inverter is added. The stage
fails if any flop is left without a scan twin.

The core is then sized from the scan netlist. The standard cells, the eight
macros and an estimate of the taps are divided by the 56% utilization, and
the result is given the plan's 81 by 124 um proportion. The die adds two rows
(0.54 um) on every side, which keeps the vias of the outermost rails inside
it. For the first full synthesis this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after scan swap
     - 1,987 um2
   * - macros
     - 8 x 280.9 um2
   * - core
     - 70.74 x 108.27 um
   * - die
     - 71.82 x 109.35 um
   * - utilization at the floorplan
     - 56%

The partition is smaller than planned (about 12,000 cells against 20,000),
so the outline is too, and the top's partition slots should follow it.

The macros are found by master (``fakeregfile_128x64``) and by name
(``u_buffer.u_bank<b>_slice<s>``) and placed in four columns of two across the
southern half:

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Macros
     - Orientation
     - Pins face
   * - west edge
     - bank 0, slices 0 and 1
     - MY
     - east, the west band
   * - middle, west
     - bank 0, slices 2 and 3
     - R0
     - west, the west band
   * - middle, east
     - bank 1, slices 0 and 1
     - MY
     - east, the east band
   * - east edge
     - bank 1, slices 2 and 3
     - R0
     - west, the east band

The two logic bands take the width left between the columns. Macro origins
lie on the site grid and on the 2.16 um grid that rows and M4 tracks share,
so every macro pin meets an M4 track. The lower macro of each column stands
one grid step (2.16 um) above the core's south edge. The pin placer takes no
slot where a macro touches the edge, and the south edge needs all of its
slots, about 770 pins on 71 um. Rows are cut 1.08 um around the macros, which
keeps their pin edges clear, and tap cells are placed every 25 um.

Pins are placed on M5 along the north and south edges:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``eng_*``
     - north
   * - ``rd_data[255:0]`` (lane 0)
     - south, centred under the west band
   * - ``rd_data[511:256]`` (lane 1)
     - south, centred under the east band
   * - everything else
     - south

Each lane's 256 pins need about 27 um of edge at every other M5 track, with
a tenth to spare, which is more than a band is wide. The span is centred on the band and reaches under
the macro columns beside it, which block only M1 to M4. The clock pin is
placed by the script on the M5 track nearest the gap between the two middle
columns, below the centre of the tree. At the west end of the edge, where the
pin placer had put it, it had 105 um of wire to the tree's root. The floorplan
places the pins once to fix the sides, and placement places them again once
the cells have positions. Routing is on M1 to M6.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails on every row, M5 stripe pairs (0.12 um, 5.4 um
pitch, and one more pair 1 um inside the core's east edge) and M6 stripe
pairs (0.288 um, 5.4 um pitch), with vias M1 to M2, M2 to M5 and M5 to M6.
The extra pair serves the rows below and above the east column, which
otherwise reach their last via stack 4.7 um from the edge. The port buffers
packed there drew the worst VDD drop, 0.550% to 0.721% against the 0.6%
share in three builds (run record Release 1.1.1, third build). The M6 stripes are the partition's VDD and VSS pins,
where the top's M7 straps land. The macros' supplies are M4 stripes across
their bodies, met by M5 pairs of a macro grid, two on a 5.4 um pitch 1.5 um
in from the macro's edge, which replace the cell grid's pairs over each
macro and its halo. When the top connects M7 to these M6 stripes it needs
``add_pdn_connect -cut_pitch``, because pdngen's default via arrays between
M6 and M7 break the deck's V6 spacing. The stage fails if any instance has a
supply pin on no net or either grid has an unconnected shape.

The partition's share of the IR budget is 0.6% of 0.7 V (4.2 mV) from its M6
pins to its cells, so the grid is judged by the current of the power-virus
window (23.6 mW, 33.7 mA, in the sign-off run of the partition). The eight
macros take 11.7 mW of it (about 2 mA each), the clock 3.3 mW, and the logic
in the two bands most of the rest. The resistances below are the sign-off
values for each layer and cut.

.. list-table::
   :header-rows: 1

   * - Element
     - Resistance
   * - M1 and M2 rails (0.018 um each), in parallel
     - 28 ohm/um
   * - Via stack M2 to M5 (3 V2, 2 V3 and 2 V4 cuts)
     - 20 ohm
   * - M5 stripe (0.12 um)
     - 3.9 ohm/um
   * - V5 array under each M6 crossing (2 cuts)
     - 5.9 ohm

A cell's current runs along its rail to the nearest via stack, up the stack
to M5, along M5 to an M6 crossing and through V5. In the bands the current
density is about 10 uA/um2, or 5.4 uA per um of rail for each net. With M5
pairs every 5.4 um this gives about 0.5 mV along the rail, 0.6 mV in the
stack, 0.8 mV along M5 and 1.7 mV in V5, about 3.6 mV in all. The first
sign-off run found the band cells at 1.5 to 3.5 mV, and the worst points
elsewhere, at two faults of the stock pattern around the macros:

* The macro grid's halo was 1.08 um, the same as the rows' cut, so the via
  stacks on the rails at the edge of the cut were removed. The VSS rail under
  the two middle columns went 17 um without one (11.4 mV). The halo is now
  0.54 um.
* Each macro clock buffer draws about 44 uA for its 50 fF load, and stood on
  a rail 3.5 um from the nearest stack, which alone is about 4 mV (7.9 mV in
  all there). The clock-tree stage now places it over the M5 strap nearest
  the macro's pin edge.

The M5 pairs keep at least 0.6 um from every macro pin edge
(``flow/scripts/strap_offset.tcl`` picks the offset from the placed macros).
A stripe that crossed the east middle column 0.07 um inside its pin edge put
its M4 via 38 nm from the signal wires on the pins, which broke M4.S.2 in
every partition copy.

Pairs every 2.7 um in the bands would halve every term above, to about
1.7 mV. That grid was built and routed: global routing kept 34 overflows at
the east middle column's pin edge after 50 rounds in every run (1,838 after
20), and hold at global route fell to -167 ps at 748 endpoints, so it was
taken back to 5.4 um.

Placement
~~~~~~~~~

Placement reads the functional mode's SDC and stops if ``check_setup`` finds
an unconstrained endpoint, a loop or a broken generated clock. The open SI
pins of the unstitched scan flops are the one exception. Any warning while the
SDC is read, such as a name that matches nothing, also stops the stage.

Global placement runs once without the pins, the pins are placed beside their
cells, and global placement runs again, timing driven, at a target density of
0.60. Each input port whose single load is a buffer (the port buffer, or a
buffer from synthesis) then has that buffer moved beside its pin, ``clk``
aside. The timing-driven placer had pulled them towards their loads, and
with the port's wire cut only at 60 um the top's driver carried up to 60 um
of the partition's wire: ``rd_en``, whose pin stands under the west middle
column, reached its first buffer 53 um away, east of the columns, and
sign-off found -44.4 ps on that route after the timing ECO had judged it on
a placement estimate (run record Release 1.1.1, second build). On the
current netlist 487 buffers move. The ``pair_ready`` register, its inverter
and its output buffer go beside the pin too, because the hand-off loop
through the top depends on that output (Partition constraints, The handoff
loop). Placed with the read control that feeds it, the register sat about
84 um from its pin, and the path from its clock to the pin took 674.1 ps at
the slow corner. ``repair_design`` then fixes slew and
capacitance, cuts every wire at 60 um and holds fanout to 24,
``detailed_placement`` legalizes the cells, and timing is reported with
placement parasitics at the slow corner, with ideal clocks, the 5% derate
and 30 ps of uncertainty.

Scan stitching
~~~~~~~~~~~~~~

The 3,406 scan flops are stitched into four chains of 851 or 852, from
``test_scan_in[i]`` to ``test_scan_out[i]``, by their placed positions. Flops
are first grouped by the clock net on their ``CLK`` pin, which is either
``clk`` or the output of one of the 127 clock gates. The groups are sorted
west to east by centroid and the sorted list is cut into four equal chains,
so each chain covers a vertical slice of the partition. Within a chain, the
groups are visited nearest first from the south edge, and the flops of each
group nearest first. Keeping a gate's flops together matters for hold,
because a link between two leaves of one gate sees little skew, while a link
between gates can see 40 ps or more. Compared with a plain serpentine, this
order costs about 3,000 um of estimated wire (3%).

``SDFHxN`` has only ``QN``, so ``QN`` of each flop drives ``SI`` of the next
and every stage inverts. The chain list ``scan/chains.txt`` gives chain,
position and instance from scan-in to scan-out, and the shift simulation
must account for the inversion at every position. The partition has no
synchronizer, so no chain can end on one, and the script stops if a chain's
last flop is named as one.

The RTL ties the four scan outputs low. The stage removes that tie cell and
gives each scan pin a port buffer (``BUFx2`` in, ``BUFx4`` out) beside the
end flop of its chain. The eight scan pins then move to free M5 tracks on the
south edge below those buffers, and every other pin keeps its place.

Clock tree
~~~~~~~~~~

Timing from here on is read at both corners at once: slow (SS, 0.63 V,
100 C) for setup and fast (FF, 0.77 V, 0 C) for hold, with the register
file's typical view at both. The flow reads the functional SDC but releases
the case analysis on ``test_mode``, ``test_scan_en`` and ``bist_mode``. The
scan links, the scan enable tree and the BIST multiplexers are then timed at
1 GHz and get their hold repair, and sign-off holds those pins again in each
mode. The three pins themselves never switch at speed, so paths that start
at them get ten cycles for setup and keep their hold check on the launching
edge. Without that, ``bist_mode`` read as a 1 GHz input and showed -427 ps at
the macros' write data.

The three flops behind ``eng_prim_valid`` and ``eng_bat_credit``
(``u_prim.in_valid``, ``eng_prim_ready`` and ``credit_return``) take 38 ps
of hold uncertainty in the flow instead of 8 ps. ``u_prim``'s input clock
gate, which ``eng_prim_valid`` enables, is left out, since a gate's
uncertainty reaches every register behind it (1,095 more hold buffers, and
global routing overflowed). At the top these two pins
leave no setup room for hold delay ahead of the partition, because the
engine's 500 ps and the partition's 550 ps budget leave the top's port
buffer about 50 ps, and flat timing derates the partition's own clock tree
late. ``eng3_prim_valid`` into ``u_part3/u_prim.in_valid`` missed flat hold
by 5.0 ps in ``func`` and 12.4 ps in ``shift`` at the fast corner (run record
Release 1.1.1, second build), with 15.5 ps in the partition alone. Hold
repair now puts the delay behind the pin, where only the short branch to
the register takes it. Sign-off keeps the clock's 8 ps.

The tree is built with ``BUFx4`` to ``BUFx12`` (LVT) and a ``BUFx12`` root,
on M5 wire RC (``set_wire_rc -clock -layer M5``), with
``-obstruction_aware`` so that no tree buffer lands on a macro. Without it
the read-data gate's level-three buffer was placed over the middle columns
and legalized to their east side, while all eight of its loads lay west of
them. Its 46 fF net gave 83 ``rd_data`` registers 100 ps more clock than the
rest, the partition's port skew miss. Three steps follow the builder:

1. The builder's latency balancing inserts chains of ``delaybuf_*`` buffers
   and overshoots. The free registers (those not behind a clock gate) came out
   about 45 ps after the gated ones at the fast corner. The stage takes
   buffers out of each chain, last first, while the registers below it stay
   more than 8 ps after the mean. On the current netlist it removes seven.
2. The builder's clusters take no notice of the macros, so some tree buffers
   drive loads on the far side of the middle columns. Routed, such a wire
   went round the north end of the columns, and the leaf of three
   ``bist_fail`` flops came out 67 ps after the port registers' mean (run
   record Partition, second closure build). Each such load is moved to a
   sibling net, one driven from the same parent net, whose driver stands on
   the load's own side or north of the columns, the nearest one, or else
   to a cousin net of the same depth under the grandparent, since a leaf
   net has no sibling across the columns. A driver that the builder stood
   over the columns counts on the side of their nearer edge, where
   legalizing puts it: a leaf built at the east edge and legalized just east
   of it kept one ``rd_data`` flop 25 um west across the columns, with
   106.1 ps of clock slew at the typical corner (run record Release 1.1.1,
   second build). Before any load moves, a tree buffer with most of its
   loads across the columns goes to the centre of those loads, so that one
   input wire crosses instead of several outputs. Moved load by load, the
   read-data clock's leaf buffers of the west band, hung from level-three
   buffers legalized at the columns' east edge, all went to the one
   level-three buffer west of them, and its 30 loads put 236 ``rd_data``
   registers over the port skew limit (run record Release 1.1.1, third
   build). The step logs how many buffers and loads it moves.
   Registers more than 40 um from their leaf buffer then go through the
   top's far-sink step (``flow/scripts/far_sinks.tcl``, Top-level flow). The
   builder had put eight ``bat_gap`` flops on a gated leaf 63 um from its
   buffer, which gave them 113 ps of clock slew (run record Release 1.1.1,
   first build).
3. The sixteen macro clock pins (``rclk`` and ``wclk``) are taken off
   ``clk`` before the builder runs, since it would give them a tree of their
   own balanced to the flops. Each macro then gets a ``BUFx12`` beside its pin
   edge, over the nearest M5 strap outside the rows' cut (Power grid), fed
   from the ungated tree net that brings the pins about 30 ps
   ahead of the registers' mean at the fast corner. The early clock gives the
   macro inputs their hold margin (the macro needs 50 ps of hold) and the read
   path more time. It is never used to help setup.

The SDC is then read again after ``set ::clock_tree_built 1``, so the port
budgets count from the registers' mean clock arrival. ``repair_design``
fixes slew and capacitance, which buffers the scan enable (about 3,500 pins),
``repair_timing`` repairs setup with a 10 ps margin and hold with a 10 ps
margin, and the cells are legalized again.

Routing
~~~~~~~

Signals are routed on M2 to M6 and the clock on M4 to M6, within the
partition's M6 limit, with the settings that the ECO shares
(``flow/scripts/routing_layers.tcl``). Global routing runs with a 25%
capacity reduction on M2 to M5 and 10% on M6, and the stage stops if overflow remains after 50
rounds or after the incremental route that follows repair. M6 carries no
cell pins, and over the middle macro columns, which block M1 to M4, it is
the only horizontal layer. With 25% held back there, the global router
took 333 nets round the north end of the columns, 35 um out of their way,
and their wires broke the slew limit and the port skew. At 10% the total
wire fell from 213,959 to 197,396 um, global routing reached no overflow
after 13 rounds instead of 31, and the routing stage took 19 minutes
instead of 52 at 8 threads (run record Partition, second closure build).
With M5 pairs every 2.7 um in the bands (Power grid), 34 gcells at the east
middle column's pin edge stayed one track over after 50 rounds in every
run, and holding back a sixth of M6 instead of a quarter left 143. The
cells are then repaired once on global-route parasitics written to SPEF and
read back at both corners, inside one incremental route, as in the top's routing stage
(Top-level flow, Repair on global-route parasitics): slew and capacitance,
setup with a 5 ps margin and hold with 8 ps, then detailed placement.
Estimated live, every move rerouted its nets at once, and hold repair of 556
endpoints had not finished its first pass after 10 minutes. The kit has no
antenna rules, so ``check_antennas`` has nothing to find and no diodes are
inserted. Detailed routing follows, and the stage writes ``route.odb``
unfilled and counts the router's violations in ``route/summary.txt``. The
timing ECO fills the rows once its own routing is done.

Timing ECO
~~~~~~~~~~

Global-route parasitics are only an estimate, so ``flow/eco.tcl`` repairs
the routed database again with extracted parasitics. It keeps the routing
stage's layers and capacity reduction, and its steps are shared with the
top in ``flow/scripts/eco_route.tcl`` and ``flow/scripts/write_final.tcl``:

1. Extract parasitics, make placement estimates, then read the SPEF at
   both corners over them, so that a net that repair changes is estimated
   again from placement rather than left with no wire. Report the slack and
   the slew and capacitance violations before repair (``eco/before.txt``,
   ``eco/before_slew.txt``). Then read the constraints again, so that the
   port budgets count from the register nearest the mean on the extracted
   wires, as in sign-off. Chosen before the extraction, that register stood
   17 ps later than sign-off's, and a scan input kept -7.6 ps of hold.
2. Take the fill out and open incremental global routing. Guides are kept
   in the database, so every net starts from the guide it was routed on.
3. Repair slew and capacitance (20% slew and 10% capacitance margin, wires
   cut at 60 um), then hold (10 ps margin), then setup (5 ps margin), then
   slew and capacitance once more for the nets that timing repair made,
   followed by detailed placement. Close incremental global
   routing, which gives new guides only to the nets that repair added or
   touched.
4. Remove every signal and clock wire, keep the guides, and route the
   whole level again in detailed routing (12 rounds at most), then fill the
   rows with fillers of all three Vt flavours.
5. A second round in the same session (``flow/scripts/eco_incremental.tcl``):
   extract the new wires, read them at both corners over placement
   estimates, read the constraints again, and open incremental global
   routing again. Repair slew and
   capacitance, hold and setup as before. In the slew step
   (``flow/scripts/slew_step.tcl``, which the top's repair shares), a
   driver that is still over the slew limit gets the next stronger cell of its family, or a
   ``BUFx4`` beside it where the family has none, since ``repair_design``
   buffers along a straight line over the middle columns, where no cell can
   stand. A resized driver keeps its net's extracted wire, so its loads are
   read again and it steps on, four times at most, until they are 20 ps
   under the limit, because the net is routed again: one step alone left
   ``output947/A`` at 320.2 ps after routing, and a net routed again came
   out 12 ps worse than before (run record Release 1.1.1, third build).
   Aiming every driver 20 ps under the limit resized 13 cells and left
   three shorts, so only drivers over the limit itself are touched. Ports,
   register-file pins and nets driven by tie cells have no limit of their
   own and are left out. Only new and resized cells may move in legalization. The wires of
   every net on a new, resized or moved cell, and of the nets in the first
   round's router violations, are removed, global routing closes, and the
   detailed router routes those nets within their guides while every other
   wire stays. If the router still reports a violation, the wires of every
   net whose guide comes within 1 um of it are cleared and routed once more
   (``flow/scripts/eco_markers.tcl``). A short between a net passing along
   the south edge and the read-data pins there had outlasted both rounds,
   and a trial of this pass on that database routed its 242 nets with none
   left. In the current build the second round leaves no violation, so the
   pass does nothing.
6. Write ``final.odb``, ``final.def`` and ``final.v``, then extract again,
   write ``final.spef`` and report timing with it at each corner.

The first round alone left 40 pins over the slew limit (worst 498 ps), on
nets that it had made and judged by placement estimates, and a short between
two ``rd_data`` outputs at the south edge. The second round works on a few
dozen nets, and the old wires can stay because they still lie in the guides
that the same session gave them. Kept in a session of its own, beside the
guides of a new global route, they left the router at 682,792 violations in
its first round (Top-level flow, Timing ECO).

Two earlier forms of step 4 failed. Old wires left in place beside new
guides shorted against the nets that the router took up again (319,774
violations halfway through the first round). A full global route of every
net after clearing the wires routed clean, but the clock nets took new paths:
the partition's fast-corner hold went from -37.6 ps before the ECO to -63.0 ps
after it, against the +10 ps that the repair had aimed at (run record
Partition, second routing).

The database, the DEF and the netlist are written before the second
extraction, which drops the router's patches. ``eco/summary.txt`` gives
setup and hold at each corner, the router's violations and the slew and
capacitance violations at the slow corner (listed in ``eco/slew.txt``).

GDS
~~~

The GDS is streamed by KLayout from ``final.def`` with the platform's layer
map and the kit's cell layouts. Its technology file is written beside the
DEF, because KLayout finds the LEFs relative to the DEF's folder and would
otherwise drop the vias with only a warning. The register file has no
layout, so its cell is allowed to stay empty.

Placed results
--------------

First placement of the partition's RTL, at the slow corner with ideal clocks.
Figures that involve the macros rest on their typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells (no taps or macros)
     - 11,694
   * - design area (cells, taps and macros)
     - 4,261 um2
   * - utilization
     - 56%
   * - worst setup slack
     - +99.8 ps
   * - total negative slack
     - 0 ps
   * - Vt mix
     - LVT 99.6%, RVT 0.4%, SLVT 0%

The worst paths all start at ``rd_en`` and end at a macro read enable or at
the batch table's counters, with up to eleven cells of logic. They are the
handoff loop of the constraints, and they meet its budget with about 100 ps
to spare. Hold is not judged here, because the clocks are still ideal and
the fast corner is not loaded.

The first routing of the partition, before the timing ECO stage existed, is
described in the run record Partition, first routing.
