Top-level flow
==============

The top level ``scamper_top`` is built on views of the partition. The
four ``reorder_part`` instances are hard macros with an abstract LEF and a
Liberty timing model, so the top's own flow deals only with the strip logic,
the port buffers, the four state FIFO macros and the wiring between them.
The scripts are in ``flow/top/``, the views are written by
``flow/scripts/part_views.tcl``, and ``flow/top.mk`` drives both. The library
lists and run-time copies are the partition flow's (``flow/flow.mk``), and the
views and databases go to ``build/part_views/`` and ``build/scamper_top/``.

Running it
----------

From the top of the checkout::

    make part-views     # partition LEF and Liberty from its database
    make place-top      # the top through global placement, views included
    make scan-top       # scan chains stitched
    make cts-top        # clock trees and repair at both corners
    make route-top      # routing, timing ECO, final database, netlist and GDS

``synth-top``, ``floorplan-top`` and ``pdn-top`` stop after their stage, and
``synth``, ``floorplan``, ``pdn`` and ``place`` take both levels. ``make
build/scamper_top/route.odb`` stops after detailed routing and fill, before
the timing ECO. OpenROAD runs with ``TOP_THREADS`` threads (12 by default),
since the top's stages follow the partition's. Detailed routing comes out
differently with another thread count, so a recorded run names it. The views are read from
``build/reorder_part/place.odb``, so asking for a top stage also brings the
partition up to date. Once the partition is routed, its final database gives
the views that the top is signed off with::

    make route-top PART_VIEW_DB=build/reorder_part/final.odb

To work on the top while the partition's flow is busy, take a copy of its
database and name it::

    cp build/reorder_part/place.odb build/part_views/scratch/part_place.odb
    make place-top PART_PLACED_DB=build/part_views/scratch/part_place.odb

A new view reruns the top from placement. Synthesis reads only the
partition's ports from the slow view, and the abstract is rewritten only
when it changes, so the floorplan stays as it is.

Each stage has a stamp in ``build/scamper_top/stamps/`` (the views in
``build/part_views/stamps/``) that holds a hash of its scripts, constraints,
libraries and settings, as in the partition's flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Saves
     - Reports
   * - partition views
     - ``flow/scripts/part_views.tcl``
     - ``reorder_part.lef``, ``reorder_part_slow.lib``,
       ``reorder_part_typical.lib``, ``reorder_part_fast.lib``
     - ``logs/*.log`` under ``build/part_views/``
   * - synthesis
     - ``flow/top/synth.tcl``
     - ``synth.v``
     - ``synth/own_cells.txt``, ``synth/stat_own.txt``, ``synth/stat.txt``
   * - floorplan
     - ``flow/top/floorplan.tcl``, ``flow/top/pins.tcl``
     - ``floorplan.odb``
     - ``floorplan/design_area.txt`` and the ``floorplan:`` lines of its log
   * - power grid
     - ``flow/top/pdn.tcl``, ``flow/top/power_sources.tcl``
     - ``pdn.odb``, ``pdn/power_sources.toml``
     - the grid check in ``logs/pdn.log``
   * - placement
     - ``flow/top/place.tcl``
     - ``place.odb``
     - ``place/summary.txt``, ``place/timing.txt``, ``place/worst_paths.txt``,
       ``place/setup_paths.txt``, ``place/area.txt``, ``place/cells.txt``,
       ``place/vt_mix.txt``, ``place/check_setup.txt``
   * - scan
     - ``flow/top/scan.tcl``
     - ``scan.odb``
     - ``scan/chains.txt``
   * - clock tree
     - ``flow/top/cts.tcl``, ``flow/top/corners.tcl``
     - ``cts.odb``
     - ``cts/summary.txt``, ``cts/skew.txt``, ``cts/setup_paths.txt``,
       ``cts/hold_paths.txt``, ``cts/area.txt``, ``cts/cells.txt``
   * - routing
     - ``flow/top/route.tcl``
     - ``route.odb``
     - ``route/summary.txt``, ``route/congestion*.rpt``, ``route/drc.rpt``,
       ``route/global_route_timing.txt``, ``route/antennas.txt``
   * - timing ECO
     - ``flow/top/eco.tcl``, ``flow/scripts/eco_route.tcl``,
       ``flow/scripts/write_final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - ``eco/summary.txt``, ``eco/before.txt``, ``eco/before_slew.txt``,
       ``eco/congestion.rpt``, ``eco/drc.rpt``, ``eco/slew.txt``,
       ``eco/skew.txt``, ``eco/latency.txt``,
       ``eco/setup_paths.txt``, ``eco/hold_paths.txt``, ``eco/area.txt``,
       ``eco/cells.txt``
   * - GDS
     - ``flow/top.mk``
     - ``final.gds``
     - ``logs/gds.log``

Partition views
~~~~~~~~~~~~~~~

The abstract is ``write_abstract_lef -bloat_occupied_layers``. Every layer
that the partition uses, M1 to M6, is one obstruction over the whole block,
and the pins and the M6 supply stripes stay as they are. The script fails if
any of M1 to M6 is left open, if M7 to M9 are obstructed, or if either supply
has no M6 shape.

The Liberty views are written by ``write_timing_model``, one OpenROAD session
per corner with only that corner's libraries loaded. With several corners in
one session the fast view picks up the slow clock to output, which hides hold
misses at the top. The view constraints are a bare clock on ``clk``. They set
no derate, because ``write_timing_model`` leaves derates out of the model (a
slow view written with and without the partition's derates came out
byte-identical), so the partition's own variation is judged by flat timing.
They have no driving cell, because ``write_timing_model`` would count the driver
into every arc, and no uncertainty or case analysis, which the top adds in
each mode. A view with fewer setup arcs than 90% of the inputs, or fewer
clock-to-output arcs than 90% of the outputs, is refused.

What a view holds depends on the database it is written from:

.. list-table::
   :header-rows: 1

   * - Partition database
     - Clock
     - Wires
     - Insertion delay
   * - placed (``place.odb``)
     - ideal
     - estimated from placement
     - set to zero
   * - after the clock tree (``cts.odb``)
     - propagated through the tree
     - estimated from placement
     - the tree's, estimated
   * - routed (``final.odb``)
     - propagated through the tree
     - extracted
     - the tree's, extracted

The script takes the clock as ideal when ``clk`` still reaches more than 100
pins, that is before the tree. A placed view's output arcs leave out the
clock latency inside the partition, and ``write_timing_model`` still gives it
an insertion delay (``max_clock_tree_path``) of 700 to 1,200 ps from the
unbuffered clock net. The top's tree balances the partitions by that figure,
so it is zeroed. Views from the other two databases carry the tree, and their
insertion delay is the one that the top's clock spine balances to. Every top
figure that rests on views without extracted wires is an estimate.

For a routed database the script extracts, writes the SPEF and reads it
back. ``extract_parasitics`` alone leaves the timer with no wire at all: the
views of the partition's final database were first written so, with an
insertion delay of 141.2 to 217.0 ps at the slow corner against 263 to
421 ps with the SPEF read, and every top run up to the run record Top
level, wider strip rests on those views. Flat timing, which reads both
levels' SPEF, showed the gap.

Synthesis
~~~~~~~~~

Synthesis reads the top's RTL (``designs/scamper_top.json`` without the
partition's ``reorder_*`` files) and takes ``reorder_part`` from its slow
Liberty view and ``fakeregfile_128x64`` from the partition flow's run-time
copy, both as black boxes. The flop, scan-twin and clock-gate rules are the
partition's: every flop maps to ``DFFHQNx1`` to ``DFFHQNx3`` so that it has an
``SDFH`` twin, the clock gates are the RTL's own ``clock_gate`` instances, and
register names are kept for equivalence. The one exception is the nine flops
of ``reset_control`` that clear asynchronously, four in the two reset
synchronizers (``reset_sync``) and five in the core reset pipeline.
``DFFASRHQNx1`` is the only ASAP7 flop with a clear, so the top allows it.

ABC maps for delay but does not size. On the merged library that this Yosys
caches for ABC, every ABC command that times the netlist (``stime``,
``buffer``, ``upsize``, ``dnsize``) ends in a segmentation fault, and ABC's own
``read_lib`` on the same files works. Sizing is therefore left to the
placement stage's repair. Synthesis gives 13,792 cells of the top's own,
against the 14,000 planned. Note that the cache problem will reach the
partition's synthesis too once its cached library is rebuilt.

Floorplan
---------

The die is derived from the partition's outline, read from its LEF.

.. list-table:: Floorplan rules
   :header-rows: 1

   * - Item
     - Rule
   * - Partition pitch
     - Partition width plus a 6 um channel, rounded up to 0.432 um (the
       common grid of the M5 tracks and the placement sites)
   * - Die width
     - Four partitions, three channels and 2.5 um at each end, rounded up to
       0.432 um, or wider if the strip needs it (it does)
   * - Die height
     - Half the width
   * - Partition row
     - Under the north edge, leaving 5 um for the port buffers, on a row
       boundary, then raised one row at a time until the gcell row that
       holds the partitions' south-edge pins lies at least 0.3 um in the
       strip
   * - Strip
     - The rest of the height, at least 54 um. Otherwise the die grows.

The strip's floor comes from its wires. A vertical cut of the strip crosses
about 790 wires (the 512-bit read chain, the 147-bit descriptor broadcast and
its valids, the configuration and the sideband), and M4 and M6 give about 36
horizontal tracks a micron. The Scamper-PD plan, Top strip and die, keeps the
cut near half of them and plans 45 um. With the measured partition the 2:1
rule alone leaves 41.31 um (a 311.472 x 155.736 um die). Global routing
overflowed along the partitions' south edge at that height (run record Top
level, scan to routing, first attempt), where about 700 pins a partition
escape into the strip beside the wires that run its length.

At 45.36 um the FIFO macros at the west end set the floor instead. They are
33.6 um tall and block M1 to M4, so across the east pair only M6 runs
horizontally, and above them 9.6 um of every layer: about 780 horizontal
tracks after the power straps and the 15% reserve, against 776 nets that
crossed the pair in global routing. Global routing cleared the last
overflow there only by detours. One register clock net ran 545 um of guides
round ``u_part0``, up the west end and back along the north margin, for
54 um between its pins, and its leaf buffers saw the clock 440 ps late, so
hold repair faced -381 ps. With 5 rip-up rounds in place of 50, 1,519 gcells
stayed over capacity, nearly all between x = 40 and 60 um (run record Top
level, wider strip). The floor is therefore 54 um, which leaves 18.2 um
above the macros and about 1,170 tracks across the pair. The die grows
until the strip holds 54 um and one row, which allows for rounding the
partition row down to the row grid::

    width = 2 x (5 + 109.35 + 54 + 0.27) = 337.24, rounded up to 337.392 um

Global routing cuts the die into gcells of 0.57 um from the origin, and the
partitions' abstracts obstruct M1 to M6, so a gcell row that lies mostly in
the partitions has next to no capacity. On the row grid the partition row
would once have started at 45.09 um, only 0.06 um into the gcell row from
45.03 to 45.60 um that holds the south-edge pins. That gcell row then had no
capacity at all, and every route to those pins, and every broadcast trunk
that joins four of them, overflowed there (run record Top level, routable
floorplan). The rule raises the row until 0.3 um of that gcell row lies in
the strip. With the 54 um floor the row grid gives 54.54 um, which already
leaves 0.36 um, and the north margin is 4.81 um.

.. list-table:: Outline from the current partition
   :header-rows: 1

   * - Item
     - Size (um)
   * - Partition
     - 71.820 x 109.350
   * - Channels
     - 6.372
   * - Die
     - 337.392 x 168.696
   * - Strip
     - 54.54 (die edge to the partitions' south edge)
   * - North margin
     - 4.81
   * - West and east ends
     - 15.552 and 15.444

The floorplan prints these on its ``floorplan:`` log lines (run record Top
level, wider strip). The 45.36 um strip and its 319.248 x 159.624 um die
were trial F in the run record Top level, routable floorplan. The first
estimate in the Scamper-PD plan was 347 x 174 um for an 81 x 124 um
partition. The measured partition is smaller, and the die follows it.

Rows stop at the partition row, so no cell is placed in the channels or at
the ends beside the partitions. No placement blockage is needed there. The
channels carry the power straps and nothing else. Rows remain in the strip and
in the north margin. Taps stand every 25 um with an endcap at each end of a
row, and rows are cut 1.08 um around the FIFO macros.

State FIFO macros
~~~~~~~~~~~~~~~~~

The four ``fakeregfile_128x64`` macros of ``u_state_fifo`` stand in one row
at the west end of the strip, 2.16 um above the south edge, beside a 15.12 um
input zone for the logic of the ``cmd_`` and ``apb_`` pins. Two stacked would
be 67.2 um tall and would not fit the strip, and rotated they would turn their
pin edge to the north or south, where the strip's bus runs. Each row pair
stands back to back with its pins outward, and the two pairs face each other
across a 10.8 um band, so every pin edge faces logic.

.. list-table:: FIFO macros, west to east
   :header-rows: 1

   * - Instance
     - Orientation
     - Pins face
   * - ``u_state_fifo.u_row0_slice0.u_macro``
     - R0
     - the input zone to the west
   * - ``u_state_fifo.u_row0_slice1.u_macro``
     - MY
     - the 10.8 um band
   * - ``u_state_fifo.u_row1_slice0.u_macro``
     - R0
     - the same band
   * - ``u_state_fifo.u_row1_slice1.u_macro``
     - MY
     - the strip's logic to the east

The row runs from 15.66 to 59.93 um from the die's west edge. The macros' y
origin sits on the 2.16 um grid of the rows and the M4 tracks, so that their
pins land on tracks, and their x origins on the site grid.

The macros first stood at the east end, with the output register in a zone
beside the ``rast_`` pins. There the 528-bit ``rast_`` bus and the read chain
had only about 1,000 horizontal tracks to get past the macros, and that added
to the overflow. At the west end only the 128-bit word read crosses the
strip. Fences that held the output FIFO's flops in one part of the strip
made the overflow worse, because the FIFO's multiplexers stayed outside, and
they were dropped (trials B and C in the run record Top level, routable
floorplan).

Pins and port buffers
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Span
   * - north
     - ``engN_*``
     - above ``u_partN``
   * - west
     - ``cmd_*``, ``apb_*``
     - the strip's height
   * - east
     - ``rast_*``
     - the strip's height
   * - south
     - ``test_*``, ``clk``, ``rst_n``
     - the whole edge

Pins go on M4 and M6 on the west and east edges and on M5 on the north and
south edges. They are placed once in the floorplan and again after the first
global placement, each group within its span. A port that belongs to no group
stops the floorplan.

Every port but ``clk`` has a buffer between the pin and any partition pin:
``buffer_ports`` puts a ``BUFx2`` behind each input and a ``BUFx4`` in front of
each output. It leaves out ports under case analysis, so ``test_mode`` and
``test_scan_en`` get theirs from ``insert_buffer`` on their partition loads.
``clk`` gets its buffers from the clock tree. The floorplan fails if any other
port still reaches a partition pin directly.

After the first placement and its repair, each buffer that a port drives
alone, or that alone drives a port, is moved just inside its pin, and the
short net between them is marked ``dont_touch`` so that later repair leaves
it unbuffered. The top's Liberty model counts the wire between a port and its
buffer as a lumped load on the buffer, without the wire's resistance. In
release 1.0 the output buffer of ``rast_data[206]`` stood far from its pin,
and the model came out 27.8 ps optimistic in setup against flat timing
(chapter Project checks, Liberty against flat timing). Placement moved 2,400
buffers this way, for 1% of wire length in the legalized placement.

Power grid
----------

.. list-table:: Straps
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54, on the rails
     - strip and north margin rows
   * - M5
     - 0.12
     - 2.7
     - strip and north margin, clear of the FIFO macros' pin edges
   * - M6
     - 0.288
     - 5.4
     - strip and north margin
   * - M7
     - 0.544
     - 5.4
     - whole die, landing on the partitions' M6 pins
   * - M8
     - 1.9
     - 6
     - whole die, power only
   * - M9
     - 1.9
     - 6
     - whole die, power only, aligned to the bumps

The pitches are those of each net, with VDD and VSS straps alternating. The
FIFO macros' M4 supply stripes connect to the M5 straps, and the partitions'
M6 pins to the M7 straps, through macro grids that add only vias. The via
arrays between M6 and M7 use a cut pitch of 0.078 um, because pdngen's default
of 34 nm breaks the deck's 45 nm V6 spacing, and those between M8 and M9 use
0.114 um. M8 and M9 get the extraction rules' resistance by ``set_layer_rc``
(8.4 and 8.9 mohm a square), since the platform gives them none.

The top's share of the IR budget is 1.8% of 0.7 V (12.6 mV) from the bumps to
the partitions' M6 pins and to its own cells. In the power-virus window the
block draws 119 mW, 170 mA a rail, of which the four partitions take 94 mW
(sign-off counts each at the head partition's 23.6 mW). Each rail has 14
bumps, so a bump feeds about 12 mA. M8 and M9 carry power alone, and sign-off
gives them 0.4 ohm a square. Their straps are 1.9 um wide at 1.1 um spacing,
near the deck's widest (2 um) at its spacing for long wires (1 um), so each
net covers about a third of both layers, a sheet of about 1.3 ohm a square
each way. The first grid had 1.6 um straps on a 10 um pitch, a sixth of each
layer, and M7 at 10.8 um. Its drop was 8 to 12 mV across the strip and
12 to 18 mV at the partitions' pins, above the share before any hot spot.

In the strip the cells see the partition's problem again. The worst point of
the first grid, 17.9 mV, was the clock tap buffer beside a FIFO macro, on a
rail whose via stacks the 1.08 um macro halo had removed. The strip now has a
macro halo of 0.54 um, the FIFO macros have M5 pairs of their own as the
partition's macros do, and the strip's M5 pairs repeat every 2.7 um, placed
clear of the FIFO macros' pin edges by ``flow/scripts/strap_offset.tcl``. In
the partition that pitch did not route (Implementation flow, Power grid). The
strip has not been routed with it yet.

The new grid was tried on the routed top of record Top level, wider strip,
with its grid taken up and built again (run record Top grid trial). Sign-off's
IR check gave 8.2 mV (1.17%) at worst, at ``u_part0``'s pins on VDD, and
6.2 mV at the top's own cells.

Bumps
~~~~~

VDD and VSS bumps form one 50 um array over the whole die, centred on it and
alternating as a checkerboard. Each bump is a 16 um pad, and the array
takes as many columns and rows as fit with a whole pad inside the die. On
the current die that is seven columns by four rows, 14 VDD and 14 VSS bumps.
The M9 VDD straps are centred 1.5 um west of every bump column and VSS
1.5 um east, every 6 um, so each pad spans two or three straps of each net.

``flow/top/power_sources.tcl`` reads the M9 straps back from the grid and
writes, for each bump, three points 5 um apart along each of its net's straps
whose centre lies under the pad (103 VDD and 114 VSS points). The list goes to
``build/scamper_top/pdn/power_sources.toml`` and, when it differs, to
``flow/top/power_sources.toml``, which is committed and the sign-off settings
take it as ``power.sources`` by naming it in their ``include`` list. A bump
without a strap of its net under its pad stops the stage.

Constraints
-----------

The top is timed on ``clk`` and ``apb_pclk`` in three modes. Each mode has a
clock file in ``constraints/``, and ``func`` and ``bist`` share the port
budgets in ``scamper_top.io.sdc``. ``shift`` sets its own budgets. Units are
picoseconds and femtofarads.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Files
     - ``clk``
     - Case analysis
   * - ``func``
     - ``scamper_top.func.sdc``, ``scamper_top.io.sdc``
     - 1,000 ps
     - ``test_mode`` 0, ``test_scan_en`` 0, ``test_bist_mode`` 0
   * - ``bist``
     - ``scamper_top.bist.sdc``, ``scamper_top.io.sdc``
     - 1,000 ps
     - ``test_mode`` 0, ``test_scan_en`` 0, ``test_bist_mode`` 1
   * - ``shift``
     - ``scamper_top.shift.sdc``
     - 10,000 ps
     - ``test_mode`` 1, ``test_scan_en`` 1

``apb_pclk`` is 10,000 ps in every mode. Every clock has 30 ps of setup and
8 ps of hold uncertainty, and every mode has a 5% early and late derate on
cell and net delays and 10% on the register file, whose only view is typical.
Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_L``, and
every output sees 10 fF.

.. list-table:: Port budgets in ``func`` and ``bist``
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (max, min)
   * - ``engN_*``
     - ``clk``
     - 500, 0
   * - ``cmd_*``
     - ``clk``
     - 450, 0
   * - ``rast_*``
     - ``clk``
     - 400, 0
   * - ``apb_*`` with ``apb_presetn``
     - ``apb_pclk``
     - 5,000, 0
   * - ``test_*``, chains 0 to 15
     - ``clk``
     - 500, 0
   * - ``test_scan_in[16]``, ``test_scan_out[16]``
     - ``apb_pclk``
     - 500, 0

In ``shift`` every port but the APB ports and chain 16 gets 4,000 ps against
``clk``, the APB ports keep 5,000 ps and chain 16 gets 4,000 ps against
``apb_pclk``. Budgets count from the registers' mean clock arrival through
``at_mean_arrival``, which is the ideal edge until the clock tree is built.

The exceptions are these, each with its reason in the file:

- Crossings between ``clk`` and ``apb_pclk`` are bounded to 1,000 ps by
  ``set_max_delay -ignore_clock_latency`` and have no hold check. Every one is
  a toggle handshake or a held register behind a ``sync_2ff``.
- ``rst_n`` is asynchronous at the pin and reaches only the data input of the
  core synchronizer while ``test_mode`` is 0. It is bounded the same way in
  ``func`` and ``bist``. In ``shift`` the reset bypass carries it to the
  reset pipeline, whose asynchronous clears then showed a removal miss of
  65.6 ps at the slow corner (run record Top level, wider strip). The tester
  holds ``rst_n`` high through every shift cycle, so its release never meets
  a shift edge. In ``shift`` it is bounded to one shift period (10,000 ps)
  with no hold or removal check, and the scan shift testbench asserts that
  ``rst_n`` stays high while ``test_scan_en`` is high (``make scan-shift``;
  ``make scan-shift-fault`` pulses it low and must fail).
- The case analysis of each mode, as in the table.
- In ``func`` and ``bist`` the paths from the ``bist_mode`` register through
  the BIST muxes of all 36 macros have two cycles for setup, with hold at the
  launch edge. ``bist_mode`` changes only when no macro port is used in the
  next cycle. A launch waits for the fence and an idle block, and the first
  BIST access comes two cycles later. A finish waits for every BIST engine,
  and the fence holds the function until the next core reset. At the first
  edge the macros ignore their pins, and each enable has both mux inputs low.
  An assertion in ``reorder_part`` and one in ``state_fifo`` check that every
  macro port enable is low in the cycle after every change, in every run of
  the bench on the RTL. Both stand under ``ifndef SYNTHESIS`` and keep no
  register of their own, so that the netlists are exactly those of the RTL
  without them (run record Release 1.0 shows why). With ``idle`` left out of
  ``bist_launch`` in a copy of ``scamper_control``, the ``bist`` run stopped
  on the assertion in ``u_part0`` at 774 ns. The
  path is not seen by the top's sign-off, where the partitions hold
  ``bist_mode`` by case analysis, but flat timing showed it at -33.2 ps at the
  slow corner, from the register to ``u_part3``'s far bank (record Top level,
  fifth closure build).

There is no false path beyond the hold checks of these bounded paths.

Placement
---------

Placement checks the constraints first and stops if ``check_setup`` reports an
unconstrained endpoint, a loop or a broken generated clock. The stage then
places the cells at a target density of 0.6, places the pins again within
their spans, and runs global placement a second time, timing-driven and
routability-driven. The routability mode spreads the cells where the
estimated congestion is high, and on the west-end floorplan it cut the first
pass of global routing from 70,962 to 47,775 gcells over capacity (trials D
and D2 in the run record Top level, routable floorplan). Each tied pin then
gets a tie-high cell of its own 0.5 um away (``repair_tie_fanout``): synthesis
leaves one ``TIEHIx1`` for the FIFO macros' ``wmask_in`` and reset_control's
set and data pins, 272 pins, and ``repair_design`` does not buffer a tie net,
so the routed top had up to 895.6 ps of slew there (run record Top level,
wider strip; no top run has been placed with the tie cells yet).
``repair_design`` fixes slew, capacitance and long wires, and ``repair_timing`` (two passes at
most) sizes the cells of any failing path, since synthesis left every cell at
its first size. The first placement had none to fix. Timing is reported at
the slow corner with the ``func`` constraints and the partitions' slow views,
after detailed placement, with ideal clocks and wires estimated from
placement.

``place/worst_paths.txt`` lists the 30 worst endpoints with their slack, the
number of cells between the launching and capturing registers, the distance
between start and end point, and the sum of the wire delays on the path.

Scan chains
-----------

The top has 17 chains, stitched by ``flow/top/scan.tcl`` on the placed
database. Chains 0 to 15 run on ``clk``. Each is a segment of the top's own
flops followed by one partition chain, so chain ``k`` enters at
``test_scan_in[k]``, passes about 360 top flops, enters
``u_part(k / 4).test_scan_in[k mod 4]`` and leaves the partition at
``test_scan_out[k mod 4]`` for ``test_scan_out[k]``. The partition's chains are
stitched inside it and are only pins here. Chain 16 holds the 177 flops on
``apb_pclk``. The nine ``DFFASRHQNx1`` flops of ``reset_control`` have no
scan twin and stay off the chains.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Clock
     - Top flops each
     - Then
   * - 0 to 15
     - ``clk``, gated branches included
     - 360 or 361
     - partition chain ``k mod 4`` of ``u_part(k / 4)``
   * - 16
     - ``apb_pclk``
     - 177
     - ``test_scan_out[16]``

The core flops are sorted west to east and cut into 16 slices of equal
length, so every chain is the same length when the partition's chains are.
Within a slice the order is a nearest-neighbour walk that finishes one clock
net (one clock gate's branch) before it moves on, so hold delay is needed
only where the chain changes branch. The walk starts at the partition's scan
input and is then reversed, so that the segment ends beside that pin. The APB
chain starts at the south edge below its westernmost flop.

A chain never ends on a synchronizer's first stage (``*sync*.stage1``). When
the walk would end on one, the nearest flop before it that is not a first
stage moves to the end. The script stops if a flop is already stitched, if a
flop is clocked from a port other than ``clk`` or ``apb_pclk``, if any scan
input stays open, if a chain holds two clocks or if a chain still ends on a
first stage.

The RTL ties ``test_scan_out`` low and leaves ``test_scan_in[16]`` unread. The
script removes the tie cell, keeps the floorplan's port buffer on each of
``test_scan_in[0..15]`` and moves its load from the partition pin to the
segment's first flop, and adds a ``BUFx2`` on ``test_scan_in[16]``. Each
``test_scan_out`` is driven by an ``AND2x4`` (``port_gate_test_scan_out_<k>``)
of the chain's end and ``test_mode``, taken behind the ``test_mode`` port
buffer. The partition chains end on flops without a reset, so an ungated
scan output would be unknown in function mode. Gated, every scan output is 0
while ``test_mode`` is 0. The scan pins then move to free M5 tracks on the
south edge, below their buffers and gates.

``build/scamper_top/scan/chains.txt`` lists each chain from scan input to
scan output, one flop a line with its netlist name. A line that names a
partition (``0 360 u_part0 0``) stands for that partition's chain, which the
partition flow lists in ``build/reorder_part/scan/chains.txt``. ``SDFH`` has
only ``QN``, so every stage inverts.

Clock tree
----------

Both levels' clocks share the port ``clk``, so the top's clock also reaches the
partitions' registers through their ``clk`` pins. ``flow/top/cts.tcl`` first
takes the FIFO macros' ``rclk`` and ``wclk`` and the partitions' ``clk`` off
the net, because the tree builder would put them on a macro tree of their own,
which clocked the macros well before the registers and the partitions after
them. It then builds the register trees on ``clk`` and ``apb_pclk`` with
``BUFx4``, ``BUFx8`` and ``BUFx12`` and a ``BUFx12`` root, with the wire
resistance of M5 (the platform assumes 51 ohm/um for clock wires), and with
``-obstruction_aware`` so that no tree buffer is placed on a partition or a
macro and thrown to its far side by legalizing. A ``BUFx12`` beside the
``clk`` port (``clock_port_buffer``) then takes every load of the port net,
which drove the spine's first buffers and the register tree's root delay
chain over about 100 um (41 fF, 141 ps of slew at the port).

Far sinks
~~~~~~~~~

Right after the trees are built, a register more than 40 um from its leaf
buffer moves to the nearest leaf buffer of the same tree, if one is nearer.
The builder had clustered two output FIFO registers into leaves 70 and
55 um away, and routed, the 70 um leaf gave 99.5 ps of clock slew at the
typical corner against 60 ps (run record Top level, second closure build).
A tree is traced up through the builder's ``clkbuf_*`` buffers to the cell
that roots it, and clock gates stay where the builder put them: traced
through every buffer, the register tree and the clock gates' tree had one
root, and a payload clock gate moved onto a register leaf took the clock
70 ps late (run record Top level, fourth closure build). A register that
is still more than 40 um from its leaf buffer, moved or not, has that buffer
moved to the centre of its sinks' bounding box instead. In the partition
the nearest other leaf of the gated descriptor clock still stood 50 um from
the ``bat_gap`` flops. The builder leaves a
leaf buffer at its branch point, which can lie at one end of its sinks: the
leaf of one payload clock gate stood at the west end of its six registers,
48.3 um from ``rast_data[0]``, which saw 64.3 ps of clock slew at the typical
corner (run record Top level, fifth closure build). Moved, its farthest
register was 24.5 um away. The moves go to ``cts/far_sinks.txt``. The
step is ``flow/scripts/far_sinks.tcl``, and the partition's clock-tree stage
runs it too.

Partition spine
~~~~~~~~~~~~~~~

A partition's own tree takes about 155 ps at the fast corner and 251 ps at
the slow one from its ``clk`` pin to its registers, as estimated in the views
from its clock-tree database. That is more than the top's tree leaves between
its root and its registers. Hung on the register tree, the partitions came
out up to 156 ps late, and hold repair ran out of buffers (``RSZ-0060``).

The partitions therefore hang on a spine of their own from the port buffer.
A ``BUFx12`` under each partition's ``clk`` pin drives that pin and the next
partition's spine buffer, from ``u_part1`` to ``u_part3``, so ``u_part3`` sees
the clock last. ``u_part0``'s buffer hangs on the port buffer's net beside
``u_part1``'s: a link from ``u_part0`` to ``u_part1`` runs through the 5 um
between the state FIFO macros and the partition row, and global routing gave
it 500 um of guides for 78 um between its pins, over 300 ps (run record Top
level, first route). The earlier partitions get ``BUFx4`` delay buffers in front
of their pins until each arrives within 8 ps of ``u_part3`` at the fast
corner, with 12 at most on each. ``BUFx4`` buffers then go between the port
buffer and the register tree's root until the registers' mean arrival
at the fast corner reaches the partitions' registers, that is the spine's
arrival plus the partition's insertion delay, with 16 buffers at most. The
insertion delay is read from the partition's view at each corner, midway
between its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

FIFO macro taps
~~~~~~~~~~~~~~~

The FIFO macros stay on the register tree. Each macro gets a ``BUFx12`` of
its own beside its pins, since its two clock pins load 50 fF: a ``BUFx4``
there gave 105 ps and 162 ps of slew. The pins aim 30 ps before the
registers' mean arrival at the fast corner, which gives the macro inputs
their hold margin and the read path more time (Scamper-PD plan, Hold at the
macro pins). The candidates are the ungated tree nets within 200 um whose
load nearest the macro, plus 15 ps for the tap buffer, arrives before that
target. They are tried latest first, each measured with the tap buffer on
it, and the first that does not pass the target keeps the tap (the earliest
measured if none is in time). ``BUFx4`` delay buffers then go ahead of the
tap buffer until the pins come within half a buffer of the target. Within
the first 80 um no net ran early enough, and three of the four taps came out
on the registers' mean. While only the latest eight candidates were tried,
``u_row0_slice1`` stayed on the mean (4.3 ps early at the fast corner, run
record Release 1.1). Chosen by the
nearest load alone, without measuring, the taps were scattered from 7 ps
early to 35 ps late, because the wire from a distant net adds its own delay.

Hand-off loop registers
~~~~~~~~~~~~~~~~~~~~~~~

``pair_ready`` and ``last_pair`` leave registers in the partitions and end at
the merge's head registers (``head``, ``head_seq``, ``head_seq_plus``,
``read_ok``, ``slots``, ``outstanding`` and the rest), after the hand-off
gate beside the partition and the wire along the strip. At the slow corner
the partitions' registers take the clock later than the top's, so this half
of the loop launches late and captures early, and flat timing missed it by
7.6 ps in release 1.0. The other half, from ``head`` and ``read_ok``
through ``rd_en`` into the partition, kept 163 ps through the views in the
same build. So every top register that a ``pair_ready`` or ``last_pair``
pin reaches takes its clock after the registers' mean at the slow corner.
The registers of each leaf get a ``BUFx4`` of their own at their centre,
and further ``BUFx4`` ahead of it until their mean arrival comes within 6 ps
of the aim. The registers are found by a query of the timing graph
(``loop_registers`` in ``flow/top/corners.tcl``), 51 of them on 18 leaves in
release 1.1's closure build, and each leaf's arrival before and after goes
to ``cts/loop_skew.txt``. Some of them (``read_ok``, ``slot_ok``, ``slots``)
also take ``rast_ready``, and the query marks every register that a path
from or to a port also starts or ends at (the clocks, ``rst_n`` and the test
pins aside). Those aim at 25 ps, which keeps them inside the 50 ps port
skew limit. The others aim at 40 ps: at 25 ps for all, the closure build
read -26.9 ps of flat setup on this half on the extracted routes before
repair. The cost falls on paths from these registers into the partitions,
which had 163 ps, and on paths from them to other top registers, which
repair sees.

Flat timing reads this half below the top's timing through the views:
10.7 ps in release 1.0 (-7.6 against +3.1 ps) and 9.5 ps on the extracted
routes of the closure build (-26.9 against -17.4 ps). The flow therefore
gives the loop registers' clock pins 45 ps of setup uncertainty, 15 ps
beyond the clock's 30 ps, so that repair leaves flat timing that margin
plus the detailed router's spread (below). Their hold uncertainty stays at
the clock's 8 ps. A pin's uncertainty replaces the clock's for both checks,
and a check that the pin leaves unset gets none, so both are set.
Sign-off reads the mode files alone and sees no such margin.

Repair
~~~~~~

With the tree built, the constraints are read again after ``set
clock_tree_built 1``, so that the port budgets count from the registers'
mean arrival. Repair then runs at the slow and fast corners, with the
partition's slow and fast views: ``repair_design``, setup repair with 10 ps of
margin and hold repair with 10 ps, then detailed placement.

The stages from the tree on read ``func`` with ``test_mode``,
``test_scan_en`` and ``test_bist_mode`` free, so that the shift paths through
the scan inputs and the BIST paths get repaired too. The three pins are
static in every mode, so the flow drops the setup checks of their own paths
(``set_false_path -setup`` from the pins, in the flow only). Without that the
scan enable, which reaches about 6,000 flops and the four partitions, misses
its 500 ps budget by up to 300 ps and repair chases it. Their hold checks
stay. With ``test_mode`` free, ``rst_n`` also reaches every register's reset
through the bypass that only ``shift`` uses, so the flow gives it the shift
mode's bound (10,000 ps) in place of the functional 1,000 ps. At 1,000 ps
these paths read up to -141.8 ps at global routing and held half of the
TNS that repair went after (run record Top level, closure build).

The partitions' clock pins also take extra hold uncertainty in the flow, 10%
of the longest insertion delay in the partition's fast view (21 ps in
release 1.0's view). The view's hold arcs hold the partition's own clock
latency and input paths without their 5% derate, which flat timing applies,
and flat timing missed hold by 1.8 ps from ``eng2_bat_credit`` into
``u_part2`` (run record Release 1.0). With the margin, hold repair puts
its delay on the input paths ahead of the partition pins. The same pins keep
the clock's 30 ps of setup uncertainty by name: the closure build set only
the hold value there, which left the partitions' inputs with no setup
uncertainty in the flow. Sign-off reads the mode files alone and sees no
such margin.

Routing
-------

``flow/top/route.tcl`` routes signals on M2 to M7 and the clocks on M4 to M7.
M1 holds the cell pins and rails, and M8 and M9 carry power only. Over the
partitions only M7 is free, because their abstracts obstruct M1 to M6. Every
layer keeps 15% of its capacity in reserve in global routing, which takes up
to 50 rip-up rounds and goes on with whatever overflow remains, for the
detailed router to settle. Repair runs once, on global-route parasitics read
back from SPEF, inside one incremental route: slew and capacitance with a
40% slew margin, a 20% capacitance margin and every wire cut at 100 um, setup
with a 40 ps margin, hold with 40 ps, and slew and capacitance again for the
nets that timing repair made. The margins are what extraction took from the
global-route figures in run record Top level, closure build (setup -41.2 to
-94.9 ps, hold +17.0 to -15.3 ps, 40 pins over the slew limit). Placement
cuts wires at 100 um too. Detailed routing takes 12 rounds at most, as in
the partition's flow. The kit has no antenna rules and no diode cell, so
``check_antennas`` is run before and after detailed routing and is expected
to find nothing. The stage writes the database that goes into detailed
routing as ``route_global.odb``, the routed database as
``route_detailed.odb``, and then repairs on its extracted wires (below).

Detailed routing does not repeat from run to run at 12 threads. Three
builds of the code of release 1.0 (the release build, a rebuild at b90a673,
and a rebuild in this release's work) gave the same figures through global
routing, -306.8 ps of setup before repair and +10.1 ps after it, and hold
-40.3 and +12.4 ps, but three different routed databases: setup on the
extracted wires before repair came out at -24.4, -25.9 and -25.6 ps, and
hold at 0.0, +0.5 and +0.7 ps, with 498,217 um of wire in the last. The
first step that differs between builds is therefore the router itself, on
the same placement and global routes. ``route_global.odb`` lets two builds
be compared at the router's input. Between the release build and its
rebuild the spread carried through to sign-off: setup +3.1 and +3.3 ps,
hold +10.8 and +10.3 ps, and flat hold in shift -1.8 and -6.5 ps. The
margins of release 1.1 (the loop registers' 25 to 40 ps of clock delay and
15 ps of extra setup uncertainty, the partitions' extra hold uncertainty)
are several times that spread. The router does repeat at times: the build
of release 1.1 at 48bcacc, whose flow differs from that of 180ea15 only in
a rewrite of the clock-tree and routing scripts that keeps their results,
and in the hand-off views, wrote the same final netlist, DEF and SPEF of the
top as the build of 180ea15, byte for byte (record Release 1.1).

The hold margin of 40 ps turned out too large. In run record Top level,
second closure build, it put two hold buffers (69 ps) on each of the worst paths from
``rast_ready`` to the ``rast_data`` registers, which then missed setup by
42.3 ps at sign-off, while the repair after detailed routing found only
4.7 ps of hold to repair.

Repair after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/top/route_repair.tcl`` runs in the routing session, right after
detailed routing. It extracts the wires, writes and reads back the SPEF over
placement estimates, and opens an incremental global route. The clock is
balanced again first: extraction of the detailed routes put the register
tree's mean 38.5 ps (slow) and 26.3 ps (fast) earlier than global routing
had, while the partitions' ``clk`` pins moved less, so the partitions' registers
came out 14 to 49 ps after the top's mean where global routing had left them
within 16 ps (run record Release 1.1.1, second build). Delay buffers go
ahead of the register tree and the partitions as the global-route balance
places them (Clock balance after global routing), counted from the lags on
the extracted wires with the buffer delay of the balance's last round, and
put in by ``insert_buffer``, so that the nets they change are estimated from
placement until routed. The lags and counts are appended to
``route/clock_balance.txt``. Repair follows: slew
and capacitance (20% and 10% margins), then the slew step of the
partition's ECO (``flow/scripts/slew_step.tcl``) on the extracted wires of
both corners, setup with a 20 ps margin and no buffer removal, hold with 10
ps where setup keeps the same margin, and slew again. ``repair_design``
judges a net by its estimated wire, so in the build of 5d1d24d it left a
``BUFx3`` on a long wire at 366.8 ps and a ``BUFx16f`` whose far loads read
327.1 ps at the fast corner (run record Release 1.1.1, fifth build). The
step gives such a driver the next stronger cell of its family, and where
there is none it puts a ``BUFx8`` at the centre of the pins over the limit
to drive them. Its passes go to ``route/repairN_slew_left_PASS.txt``. Only new and resized cells may move in legalization. Global routing
then closes, the wires of every net of a new, resized or moved cell are
cleared, and detailed routing runs again (12 rounds at most). The router
keeps its own copy of every other wire from the first route, so only the
cleared nets are routed anew.

Before each round's repair, the port budgets are checked against the
extracted wires. The routing stage reads its constraints on global-route
wires, so the budgets count from the register that was nearest the mean
arrival there, while sign-off picks the register nearest the mean on the
final wires, one corner at a time. An input delay with a reference pin
can't be set again in OpenSTA, so the stage measures how far its reference
register has drifted from the one that sign-off would pick and adds the
drift as uncertainty at the registers behind each clock's inputs: the part
by which the reference is late at the fast corner to hold, and the part by
which it is early at the slow corner to setup. In the build of 9a25672 the
reference was one of the command inputs' own registers, 15.9 ps late on the
final wires, the flow read their hold at +10.0 ps, and sign-off found 19 of them short by up
to 3.4 ps (run record Release 1.1.1, fourth build). The drift of each round goes to
``route/reference_drift.txt``. Output budgets are not corrected this way.

The nets that repair changes are estimated from placement until they are
routed, and routed they came out slower: setup read +20.4 ps after repair
and +0.1 ps once extracted in run record Top level, fourth closure build.
A second round therefore extracts the first round's routes and, where a pin
is over the slew or capacitance limit, setup is under 10 ps or hold under
0 ps (with the drift counted), repairs with
a 10 ps setup margin and routes the changed nets once more. The round also
runs where the balance on the new extraction asks for a delay buffer, and it
balances again before its repair. The stage logs the figures that decided it
(``route: after the first round ...``), and the partitions' lags on that
extraction go to ``route/clock_balance.txt`` as ``detailed_second``.

The order matters. Clearing the wires before global routing closed crashed
OpenROAD (signal 11) in run record Top level, closure build. A routed
database read into a session of its own can't be routed again in part: on
the partition's routed database, with only the changed nets cleared and
every other net's guides put back exactly as routed, the router's first
round reached 674,945 violations. Extraction drops the router's patches
(the small shapes that mend end-of-line and enclosure rules) from every
wire, so the routes of the first round are written to
``route_round1.odb`` before their extraction, and that copy becomes
``route.odb`` where no second round follows; after a second round the
session is written as it was routed. The stage counts
the router's violations before and after the repair in
``route/summary.txt``.

Hand-off gates
~~~~~~~~~~~~~~

The merge gives each partition ``rd_en = head & pair_ready & read_ok`` in
the cycle that ``pair_ready`` comes out of the same partition. The placer
puts that ``AND3`` with the merge, which drives three of its five pins, so
``pair_ready`` runs to the merge and ``rd_en`` comes back: for ``u_part0``
about 150 um each way. At global routing that loop missed setup by 403 ps
(run record Top level, first route). Before any wire is laid, the routing
stage (``flow/top/handoff.tcl``) moves each partition's ``rd_en`` gate, and
any buffers between it and the pin, to two rows below the partition's
``rd_en`` pin, and legalizes. The loop is then a few microns long, and only
one-way paths cross the strip: ``pair_ready`` to the merge, and ``head`` and
``read_ok`` from it. The moves go to ``route/handoff.txt``. The script stops
if a partition's ``rd_en`` does not come from an ``AND3``.

Clock balance after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is balanced on placement estimates, and global routing moves the
two sides apart. With the partition views from its clock-tree database, the
register tree's mean arrival at the fast corner went from 340.7 ps to
437.4 ps with global-route parasitics, and the partitions' ``clk`` pins only
from 179 to 184 ps to 203 to 259 ps, so the partitions' registers ran 23 to
79 ps ahead of the top's, and hold repair faced -299.6 ps (run record Top
level, routable floorplan). The routing stage therefore balances the clock
again right after the first global route, with global-route parasitics.
``BUFx4`` delay buffers go ahead of each partition's ``clk`` pin until its
registers, the pin's arrival plus the view's insertion delay, reach the
top's mean arrival within half a buffer, counted as the mean of the slow
and the fast corner's lag. Until release 1.1 the lag was that of the fast
corner alone. A ``BUFx4`` delay buffer takes about 1.9 times as long at the
slow corner as at the fast one, and the register tree about 1.53 times, so
a partition behind many delay buffers came out late at the slow corner:
``u_part0``, behind eleven, by 40.2 ps, which the hand-off loop from its
``pair_ready`` paid in full (run record Release 1.1). Where a
partition comes out later than the registers, the round also delays the
register tree, at the input of its first root delay buffer, and gives every
other partition what it then lacks. Rounds that delayed either the tree or
the partitions, never both, left the partitions 9 to 42 ps early at the fast
corner after four rounds (run record Top level, wider strip).

OpenROAD can't estimate global-route parasitics while global routing is open
for incremental work, so each round counts the buffers from the measured
lags, places them inside one incremental route, and measures again once it
is closed: the first round takes 13 ps a buffer, the next the delay that
the buffers gave, for four rounds at most. A placement estimate goes before
each global-route estimate, because the new cells' supply connections leave
nets marked invalid that repair would otherwise refuse (``EST-0104``). The
lags before and after, and the buffers of each round, go to
``route/clock_balance.txt``.

The hand-off loop's registers are then aimed again, on global-route wires,
at 40 ps after the registers' new mean, plus however late the latest
partition's registers still are at the slow corner (25 ps after the mean
for those on port paths). The balance leaves each partition within about
half a buffer of the mean of its two corners' lags, and a dry run of this
stage on the first build's clock-tree database left ``u_part0`` 22.7 ps
late at the slow corner and 1.7 ps early at the fast one. The
balance has moved the whole tree, and the leaves drift apart between
placement estimates and routed wires: in the first build of release 1.1,
flat timing on the extracted routes found ``u_merge.head_seq[1]`` 16.7 ps
before the mean while ``u_part0``'s ``pair_ready`` register took the clock
at 821.7 ps. Each group that lies more than 6 ps short of its aim gets as
many whole ``BUFx4`` (25 ps each at the slow corner) as fit within 6 ps over
the lack, at its centre, inside one incremental route, for up to three
rounds. The arrivals of each round go to ``route/loop_skew.txt``. Only then
does repair start.

Port budgets and their reference register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off SDC counts each port budget from the register nearest the
registers' mean arrival (``at_mean_arrival``), which sign-off picks on the
extracted wires, one corner at a time. The flow reads the same files, but
each stage used to read them right after its database, before any wire was
estimated, and picked the register on pin loads alone. In the first build
of release 1.1 the routing stage's reference register took the clock 30.1
ps before sign-off's at the slow corner (726.5 against 756.6 ps), so every
input budget read 30 ps short at the slow corner in the flow, and hold
budgets read long at the fast corner. Hold repair then put five hold
buffers (140 ps at the slow corner) on ``eng2_prim_valid``, whose hold
sign-off found 59 ps over at the fast corner, and sign-off missed setup by
12.9 ps on that port into ``u_part2``'s input clock gate (flat timing -27.4
ps). The budgets can't be read a second time in a session once set,
because OpenSTA can't replace an input delay that has a reference pin.

``read_constraints`` therefore reads the mode files through a copy in which
``at_mean_arrival`` becomes ``flow_mean_arrival``. Once the tree is built,
that propagates the clocks and, unless the stage has its own parasitics
(``::flow_keep_parasitics``), estimates the wires from placement before it
calls ``at_mean_arrival``. The chosen register goes to the stage's log. The
routing stage reads its constraints only after the first global route, on
global-route parasitics: nothing before that point times the design, and
the balance that follows moves the register tree at its root and the
partitions at their pins, which leaves the registers' order by arrival as
it is. On the first build's routed database, a placement estimate picked a
register 16.5 ps after sign-off's (773.1 ps), which is why the routing
stage waits for global routing.

Repair on global-route parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With global-route parasitics estimated live, every move of ``repair_timing``
reroutes its nets incrementally: on the top, setup repair took about 30
minutes and hold repair had not finished after 50 (run record Top level,
first route). The routing stage therefore writes the global-route estimate
of every net to SPEF once, reads it back at both corners over a placement
estimate, and repairs inside one incremental route, as the timing ECO does
with extracted parasitics. A net that repair changes is then estimated
again from placement, and every other net keeps its global-route figure.
On the same database, repair_design took 14 s, setup repair 36 s and hold
repair under 2 minutes this way. The incremental route opens before the
first move, because a net made by repair outside it crashed the router in
detailed placement (``grt::GlobalRouter::addDirtyNet``). After repair the
stage estimates from global routing again and writes the slack before and
after to ``route/global_route_timing.txt``.

Timing ECO
----------

Global-route parasitics are only an estimate, so ``flow/top/eco.tcl``
repairs the routed database again with extracted parasitics. Its steps are
the partition's, shared in ``flow/scripts/eco_route.tcl`` and
``flow/scripts/write_final.tcl`` and described in Implementation flow,
Timing ECO: repair inside an incremental global route that keeps every
other net's guide, then detailed routing of the whole level again from the
guides, fill, and the final files with a second extraction. The top's ECO
keeps its routing stage's layers (signals M2 to M7, clocks M4 to M7) and
15% capacity reduction. Besides the partition's summary lines,
``eco/summary.txt`` gives the mean register arrival on ``clk`` and
``apb_pclk``.

The repair runs only with ``TOP_ECO_REPAIR=1``. By default (0) the stage
fills the routed database with fillers of all three Vt flavours and writes
the final files from it, with the routing stage's router report, and makes
no repair, because the routing stage has already repaired on the extracted
wires (Routing, Repair after detailed routing). The ECO with repair routes
every net again, which takes about an hour at the top, and it has not been
run on the top.

GDS
---

``final.gds`` is streamed by KLayout from ``final.def`` with the cell layouts,
and with ``build/reorder_part/final.gds`` merged in for the partition once
that file exists. The register file has no layout and stays an empty cell
(``GDS_ALLOW_EMPTY``). Until the partition is routed it stays empty too, and
the make rule says so.

Results
-------

The figures below are those of the release build (run record Release 1.0),
made by ``make signoff`` from an empty build folder at commit 821b84c. The
top's figures rest on Liberty views of the partition, which leave out the
paths inside it, and on the register file's typical-only view.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
     - Notes
   * - placement
     - +150.3 ps
     - not judged
     - ideal clocks
   * - clock tree
     - +25.3 ps
     - +9.8 ps
     - one far sink left (``rast_data[0]``), its leaf moved to the centre of its sinks
   * - detailed route, extracted, before repair
     - -24.4 ps
     - 0.0 ps
     - 0 router violations
   * - final database, extracted
     - +3.1 ps
     - +6.2 ps
     - after two repair rounds; 0 pins over the slew or capacitance limits, 33,622 placed cells
   * - sign-off
     - +3.1 ps
     - +10.8 ps
     - every mode and corner

Global routing trials
~~~~~~~~~~~~~~~~~~~~~

On the first floorplan, with the FIFO macros at the east end, global routing
left 11,590 gcells over capacity after one pass, along the partitions' south
edge and in the strip's upper half (run record Top level, scan to routing,
first attempt). The floorplan and placement trials that followed were
judged by global routing of the placed database (run record Top level,
routable floorplan):

.. list-table:: Gcells over capacity
   :header-rows: 1

   * - Floorplan and placement
     - First pass
     - After rip-up
   * - 45 um strip, FIFO macros east, partition row at 45.09 um,
       timing-driven
     - 76,682
     - 27,318 after 15 rounds
   * - FIFO macros west, partition row at 45.36 um, routability-driven
     - 49,330
     - 38 after 30 rounds

The strip was then widened to 54 um, and global routing left no gcell over
capacity after 3 rounds (run record Top level, wider strip).

Open items
----------

An open miss is listed in ``signoff/pending`` with its figure and cause,
and the README gives the state of each target.

The top is repaired in ``func`` only, with the test pins free. In ``shift``
the output FIFO's registers behind clock gates are untimed by OpenSTA,
because an ICG whose ``SE`` is held at 1 passes no edge there, and sign-off
times them.
