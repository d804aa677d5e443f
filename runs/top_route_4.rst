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
