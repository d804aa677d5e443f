Top level, wider strip
======================

The top taken again from its floorplan after `Top level, first route
<top_route_3.rst>`_ had stopped in hold repair at global routing. Same RTL
(commit 683d1a9), same synthesis netlist and the same partition views (from
the partition's final database of `Partition, timing ECO and first sign-off
<part_signoff_1.rst>`_, one corner per session). Scripts of this record's
commit; eight threads for floorplan to clock tree, and the thread counts
named below for the trials.

Diagnosis at global routing
---------------------------

The routing stage of the previous record was run again from its clock-tree
database with a database written after the first global route and after the
clock balance. Global routing took 19 min 15 s and left 5 gcells over
capacity, all at x = 57.6 to 58.7 um over the east pair of FIFO macros. The
balance came out as before (13 buffers, partitions -2.7 to +6.7 ps against
the registers at the fast corner). With global-route parasitics, before any
repair::

    worst slack max -411.91
    worst slack min -381.45

Worst hold paths: input ports of the ``cmd_`` bus into
``u_splitter.buffer_data`` (-357.2 ps) and register paths into the APB
synchronizers. The capture clock of each ran through one register-tree net,
``clknet_3_3_0_clk_regs``::

     4   87.0   34.5   60.0  469.8 ^ clkbuf_3_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     8   14.4   60.6  440.7  910.5 ^ clkbuf_5_14__f_clk_regs/Y (BUFx12_ASAP7_75t_L)

That net's driver stands at (61.1, 8.6) um, east of the east macro pair, and
two of its four leaf buffers stand in the 10.8 um band between the pairs at
x = 41 to 42.5 um. Its pins span 54 um; its guides span 545 um. They leave
the band westwards under the macros, climb the 6.5 um west end beside
``u_part0`` to the north margin, run 73 um east along it and come down the
channel between ``u_part0`` and ``u_part1`` to the driver. The other long
paths were data nets of the same kind: ``pair_ready`` of ``u_part0`` to the
merge (72.5 fF) and the buffer back to ``rd_en`` (415 um of guides, 238 um of
them on M3, for a net 90 um long), which made the setup miss of -411.0 ps.

Horizontal nets crossing x = 51 um (the east macro pair) in that global
route, from the guides:

.. list-table::
   :header-rows: 1

   * - Layer
     - Above the macros (9.6 um)
     - Across and below them
   * - M2
     - 159
     - 43 (below only)
   * - M4
     - 161
     - 30 (below only)
   * - M6
     - 91
     - 292

776 nets in all, against about 780 tracks after the power straps and the
15% reserve: the macros leave only M6 across their 33.6 um and every layer
in the 9.6 um above them. At x = 240 um, with no macro, the same count is
about 1,500 against some 2,000 tracks.

Trials on that clock-tree database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route
     - Result
   * - M6 and M7 reserve 5% in place of 15% (6 threads)
     - over 50 rounds without clearing the overflow; the router then dropped
       the root net's non-default rule and began 50 more
     - stopped, worse than 15%
   * - 5 rip-up rounds in place of 50 (4 threads)
     - 4 min
     - 1,519 gcells over capacity, 1,478 of them between x = 40 and 60 um;
       no clock net over 106 um of detour; setup -85.4 ps, hold -30.5 ps
       before repair
   * - 15 rip-up rounds (4 threads)
     - stopped unfinished when the strip was widened
     -

So the rip-up rounds bought the last gcells with detours, and the cut
across the macros is full. The strip's floor goes from 45 to 54 um
(``flow/top/floorplan.tcl``): 18.2 um above the macros, about 1,170 tracks
across the pair.

Repair with SPEF in place of live global-route parasitics
---------------------------------------------------------

On the balanced database of the diagnosis (4 threads), the global-route
estimate written to SPEF and read back at both corners over a placement
estimate:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Write and read the SPEF
     - 48 s from the start
     - setup -409.5 ps, hold -381.6 ps
   * - ``repair_design``
     - 14 s
     - 98 cells resized, 11 buffers
   * - ``repair_timing -setup``
     - 36 s
     - -402.3 to -80.0 ps
   * - ``repair_timing -hold``
     - 111 s
     - -381.6 to -282.6 ps, 22 buffers, then ``RSZ-0064``; the late clock
       net above left nothing that hold buffers could take without breaking
       setup
   * - ``detailed_placement`` after ``global_route -start_incremental``
     -
     - crashed in ``grt::GlobalRouter::addDirtyNet``: the incremental route
       had been opened after repair, and did not know the nets that repair
       had made

In the routing stage the incremental route now opens before repair. Setup
repair with live global-route parasitics had taken about 30 minutes in the
previous record.

Hand-off gates
--------------

On the clock-tree database with placement estimates, each partition's
``rd_en`` gate and the buffers ahead of its pin moved to two rows below the
pin::

    handoff: u_part0/rd_en at x 31.5 um: place5094 from 95.1, _24684_ from 154.2
    handoff: u_part1/rd_en at x 109.7 um: _24681_ from 154.5
    handoff: u_part2/rd_en at x 187.9 um: _24678_ from 169.4
    handoff: u_part3/rd_en at x 266.1 um: place5093 from 170.4, _24686_ from 170.0

Those x figures are on the 45.36 um strip's floorplan. With placement
estimates, slack at ``u_part0/rd_en`` went from +316.6 to +99.7 ps and the
worst setup slack from +24.4 to -133.8 ps, at the inverter of ``read_ok``
that now drives gates 235 um apart (43 fF), which ``repair_design`` buffers
in the routing stage. Placement estimates here are far from global routing,
which gave -411.0 ps at ``u_part0/rd_en`` before the move.

Floorplan to clock tree on the 54 um strip
------------------------------------------

::

    floorplan: partition 71.820 x 109.350 um, die 337.392 x 168.696 um, strip 54.54 um, north margin 4.81 um, channels 6.372 um
    power_sources: 14 VDD and 14 VSS bumps, 76 and 76 source points, build/scamper_top/pdn/power_sources.toml
    place-top: 20982 cells of the top's own (taps aside), 3513 um2 in 17526 um2 of rows, 20.0% of the rows
    place-top: setup WNS 119.8 ps, TNS 0.0 ps at the slow corner
    scan: 5764 core flops in 16 chains, 177 APB flops in chain 16

The partitions now stand 15.55 um from the west edge and 15.44 um from the
east edge. The FIFO macros keep their places (15.66 to 59.93 um, 2.16 um
up).

.. list-table:: After the clock tree
   :header-rows: 1

   * - Item
     - Slow
     - Fast
   * - Setup WNS
     - +12.7 ps
     - +274.8 ps
   * - Hold WNS
     - +29.2 ps
     - +9.8 ps
   * - ``clk`` register mean
     - 414.4 ps
     - 257.3 ps
   * - Partitions' registers against it
     - -6.1 to +9.9 ps
     - -9.3 to -4.8 ps
   * - FIFO macro ``rclk`` against it (target -30 ps)
     - +4.9 to +10.3 ps
     - -4.3 to +0.5 ps

15 spine delay buffers, the register tree behind 1 root delay buffer, and
1,368 hold buffers (1,627 on the 45.36 um strip).

Routing
-------

Eight threads. The hand-off gates moved before global routing::

    handoff: u_part0/rd_en at x 40.6 um: place5261 from 142.4, _24684_ from 165.7
    handoff: u_part1/rd_en at x 118.8 um: _24681_ from 165.6
    handoff: u_part2/rd_en at x 197.0 um: _24678_ from 176.1
    handoff: u_part3/rd_en at x 275.2 um: place5260 from 177.2, _24686_ from 176.4

Global routing took 1 min 10 s, 3 rip-up rounds, and left no gcell over
capacity (19 min 15 s and 5 gcells on the 45.36 um strip). The clock balance
then ran its four rounds::

    route: fast register mean 287.3 ps, partitions against it: u_part0 -35.9, u_part1 -28.2, u_part2 -9.3, u_part3 +3.4
    route: round 0, 6 delay buffers ahead of partitions, 14.5 ps each at the fast corner
    route: round 1, 1 delay buffers ahead of the register tree, +16.8 ps at the fast corner
    route: round 2, 4 delay buffers ahead of partitions, 2.2 ps each at the fast corner
    route: round 3, 1 delay buffers ahead of the register tree, +14.2 ps at the fast corner
    route: 12 delay buffers in all
    route: slow register mean 507.5 ps, partitions against it: u_part0 +24.1, u_part1 +2.5, u_part2 -23.8, u_part3 -58.6
    route: fast register mean 318.4 ps, partitions against it: u_part0 -8.7, u_part1 -17.8, u_part2 -28.5, u_part3 -41.8

The balance alternates: a round either delays partitions or the register
tree, never both, so with 39 ps between the earliest and latest partition
each register-tree round leaves the others early, and the four rounds end
with every partition 8.7 to 41.8 ps early at the fast corner. This is left
as it is here and listed.

Repair on the SPEF of the global-route estimate (``route/global_route_timing.txt``)::

    before repair: worst slack max -391.9, worst slack min -30.8
    repair_design: 121 slew violations, 33 cells resized, 16 buffers
    repair_timing -setup: 131 endpoints, -112.6 to +5.8 ps (27 resized, 1 cloned)
    repair_timing -hold: 1,145 endpoints, 1,798 hold buffers
    after repair, global-route parasitics: worst slack max -71.6, tns max -2924.1, worst slack min 7.2

Setup met on the SPEF and placement estimates that repair judges by, and
missed by 71.6 ps once the hold buffers had been routed globally. The first
attempt at this stage stopped at ``detailed_route``: ``-bottom_routing_layer``
is refused by this OpenROAD (``DRT-0509``), and the layers come from
``set_routing_layers`` now.

Detailed routing: 13,253 violations after the first round (about 20 minutes),
1,752 after the second (about 22 minutes), at 18.6 GB.

Detailed routing went on: 29 violations after the fourth round, 2 after the
next and 0 after the sixth; the router took 1 h 12 min in all (8 h 38 min of
CPU), with a peak of 19.0 GB::

    route: 0 router violations

An ECO that clears only the wires of the nets that repair touches was tried
on the partition's routed database before the top's ECO stage was run
(6 threads): after repair (292 hold buffers) it found no net that still had
a wire and whose pins had changed, kept every wire, and the router's first
round stood at 682,792 violations at 90%. It was stopped. The top's ECO
would therefore route every net again, about as long as the routing stage,
so the top's final database is written without it (``TOP_ECO_REPAIR=0``,
now the default): fill and the final files only.

.. image:: top_route_4.png

Final database
--------------

``eco/summary.txt`` (extracted, both corners)::

    final: slow setup WNS   -35.4 ps  TNS     -69.8 ps  hold WNS   -11.9 ps  TNS     -18.7 ps
    final: fast setup WNS   206.6 ps  TNS       0.0 ps  hold WNS    -6.4 ps  TNS   -1898.5 ps
    final: 0 router violations
    final: 246 slew or capacitance violations at the slow corner
    final: clk register arrival, mean 461.2 ps slow, 288.4 ps fast
    final: apb_pclk register arrival, mean 103.2 ps slow, 61.5 ps fast

Worst setup: ``u_merge.read_ok`` to ``u_merge.head_seq[9]`` (-35.4 ps), the
register whose inverter now drives the four hand-off gates along the strip.
Worst hold at the fast corner: ``eng2_prim_data`` inputs into ``u_part2``
(-6.4 ps). 36,647 um2 of design area (65% by ``report_design_area``, the
partitions and macros counted), 25,781 cells of the top's own. Of the 246
slew pins at the slow corner, 187 are the outputs of placement buffers into
long strip wires (up to 467 ps) and most of the rest hang on one tie-high
net: ``TIEHIx1`` ``_29489_`` drives the four FIFO macros' ``wmask_in`` and
reset_control's set and data pins, 272 pins, up to 895.6 ps.

Whole sign-off run
------------------

``signoff run signoff/scamper_top.toml -j 12 --record`` on that final
database and GDS, with the configuration of commit ce41c44 (before the
crossing entries), about 36 minutes, DRC the longest at 2,150 s::

    SIGNOFF FAIL scamper_top (not signed off): 21 passed; failed: equiv, rtl, crossings, drc, electrical, levels; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, design, structure, placement, grid, coverage, bench,
macros, parasitics, gatesim (16 runs), corners, power, routing, mutants, LVS,
clocks, constrained, SDC, exceptions and goals. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, and what followed
   * - slack (open)
     - setup -35.4 ps at SS (27 endpoints, 353.6 ps in all); hold -11.9 ps
       SS, -6.4 ps TT, -4.6 ps FF; removal -65.6 ps in shift at SS
     - no timing ECO; the worst setup is ``read_ok`` to ``head_seq``, the
       worst hold ``cfg_scissor_ymax[6]`` into ``u_part0``, the removal
       ``rst_n`` into the core reset synchronizer in shift
   * - ir (open)
     - VDD 2.30% (16.1 mV at ``place5574``), VSS 2.56% (17.9 mV at the
       clock tap buffer of ``u_row0_slice1``), at most 1.8%
     - u_part0 as head; the other heads are below
   * - electrical
     - 246 pins over 320 ps at SS, worst 895.6 ps
     - one ``TIEHIx1`` for 272 pins, and 187 placement buffers into long
       wires; no ECO
   * - drc
     - 8 markers of M4.S.2 (M4 spacing), all inside the partitions, at the
       same two places in each copy that a window held: (44.22, 3.36) and
       (44.22, 66.34) um of the partition
     - the partition's own run judged a sample of its windows that held
       neither; 116 of the die's 578 windows ran here
   * - crossings
     - 124 crossings in func and bist with no entry
     - the top's configuration had no ``[[crossing]]`` entry at all, though
       the control chapter listed them; entries added (commit 6175bbb), and
       ``--only crossings`` then passed, 9 of 9 items
   * - equiv, rtl
     - 16 of 2,580 macro inputs differ: ``u_part*/test_scan_in[*]``
     - the layout's chain segments drive the partitions' scan inputs, where
       the RTL wires the ports; held at 0 in the functional comparison beside
       the scan enable (commit 6175bbb), ``--only equiv,rtl`` then passed,
       6 of 6 items each
   * - levels
     - ``reorder_part``'s report says FAIL
     - the partition's run fails ir, clocks and electrical

The ``--only`` runs are not sign-off runs. The whole run was then repeated
on the same database and GDS with the configuration of commit 6175bbb and
the pending rows of this record (``-j 13 --record``, about 34 minutes)::

    SIGNOFF OPEN scamper_top (not signed off): 24 passed; open: ir, drc, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Crossings (9 of 9 items), equiv and rtl (6 of 6 each) pass in it, the
other figures are those of the first run, and ``runs/signoff.csv`` kept
its rows.

IR with each partition as head
------------------------------

``signoff run signoff/scamper_top.toml -j 1 -D virus_head=N --only power,ir``
for N = 1 to 3, beside the whole run:

.. list-table::
   :header-rows: 1

   * - Head
     - VDD
     - VSS
   * - u_part0 (the whole run)
     - 2.30% (16.1 mV at ``place5574``)
     - 2.56% (17.9 mV)
   * - u_part1
     - 2.33% (16.3 mV at ``place5574``)
     - 2.56% (17.9 mV)
   * - u_part2
     - 2.26% (15.8 mV at ``u_part2``)
     - 2.56% (17.9 mV)
   * - u_part3
     - 2.26% (15.8 mV at ``u_part2``)
     - 2.56% (17.9 mV)

The worst VSS point is the same in all four: the clock tap buffer of
``u_state_fifo.u_row0_slice1`` at (33.8, 34.0) um, beside the top of the
west macro pair, so the top's worst drop is local to the strip's grid by the
macros and does not follow the head. The partition's own run found its worst
points where the grid keeps its vias 1.08 um from the macros; the top's FIFO
macros have the same halo. Not traced further here.

Project checks
--------------

On copies of both final netlists, databases and SPEF (chapter Project
checks, Runs on the routed top): ``targets`` at both levels, ``xcheck``,
``scan-shift`` (17 chains) and ``bist-netlist`` (36 macros) pass. Flat
timing fails in every mode::

    flat-timing: func slow: setup WNS -316.1 ps, TNS -133047.0 ps
    flat-timing: func slow: hold WNS -86.5 ps, TNS -5581.4 ps
    flat-timing: func slow: clk insertion at the top registers 461.7 to 524.8 ps (5775 pins)
    flat-timing: func slow: clk insertion at the parts registers 546.7 to 806.7 ps (13656 pins)
    flat-timing: func fast: setup WNS -46.4 ps, TNS -51.2 ps
    flat-timing: func fast: hold WNS -56.1 ps, TNS -13122.6 ps

The partitions' registers come up to 280 ps after the top's. The views give
the partition 141.2 to 217.0 ps of insertion at the slow corner; the
partition's own targets check, on its SPEF, 263.4 to 421.4 ps. Reading the
partition's final database in a session like the view script's, the first
2,000 registers' clock arrived at 146 to 213 ps with ``extract_parasitics``
alone, and ``report_net clk`` gave no wire capacitance; with the SPEF
written and read back, 231 to 401 ps. So the view script gave the timer no
wires, and every top stage and the top's sign-off timing rest on views that
are too fast inside the partition. ``part_views.tcl`` now writes the SPEF and
reads it back (commit 97e9e4a). Views written by it from the same final
database into a scratch folder, one corner a session, give the partition
225.0 to 401.3 ps of insertion at the slow corner (141.2 to 217.0 before)
and 144.5 to 284.6 ps at the fast corner (82.0 to 127.5 before). The top has
not been rebuilt on them.

``make ir-split`` on the two whole runs::

    ir-split: both levels 4.2 % at the virus power, 5.249 % at 1.25 times, limit 3 %: FAIL

Not done
--------

* The top's timing ECO (``TOP_ECO_REPAIR=1``).
* The top rebuilt from placement on views written with the partition's
  wires, which the flow now does.
* The clock balance that alternates between partitions and register tree.
* The tie-high net: the placement stage now gives each tied pin its own tie
  cell (``repair_tie_fanout``, 0.5 um from the pin). On this record's placed
  database that made 272 ``TIEHIx1`` cells and left the placement legal. The
  same trial also split the one ``TIELOx1`` into 17, one for each
  ``test_scan_out`` port, which the scan stage rewires and whose tie cells it
  deletes, so the stage leaves the tie-low net alone. The top has not yet
  been placed, routed or signed off with the tie cells.
* The FIFO macros' clock pins: 232.4 to 435.2 ps at the slow corner against
  the registers' mean of 449.8 ps, where the plan asks for about 30 ps early.
