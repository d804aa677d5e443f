Top level, scan to routing, first attempt
=========================================

Run with ``make scan-top``, ``make cts-top`` and ``make route-top``
(six threads) on views of the partition, first from its placement and then
from its clock-tree database (``build/reorder_part/cts.odb``, copied to
``build/part_views/scratch/part_cts.odb`` and named by ``PART_PLACED_DB``).
Both kinds of view have an ideal clock, so every figure here is an estimate.
The run reached global routing and stopped there. No final database, GDS or
sign-off result came out of it.

Views from the placed partition
-------------------------------

The first clock-tree run read the placed partition's views and ended in hold
repair::

    [INFO RSZ-0032] Inserted 5076 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold path ended at ``u_part0/eng_prim_seq[5]`` (-381.6 ps), and
setup failed at ``eng0_bat_valid`` (-143.9 ps). Both came from the view, not
the top. Inside a placed partition the clock and the scan enable are still
unbuffered nets, so its view shows 809 fF on ``clk`` and a setup time of
9,437 ps on ``test_scan_en``. The tap buffer on that ``clk`` pin was slow
enough to make every partition late. The views after the partition's tree
have a buffered clock pin and scan enable, and the next runs read those.

The same run showed that the top's scan enable, freed of its case analysis,
misses its 500 ps at-speed budget by about 216 ps on its way to 6,000 flops
(``apb_pready`` ``SE``), and ``test_mode`` reached ``u_part3/rst_n`` 340 ps
late. All three test pins are static in every sign-off mode, so the flow now
drops the setup checks of their own paths and keeps their hold checks. The
shift paths between flops are still repaired at speed.

``write_timing_model`` also gave the placed view an insertion delay of
1,206 ps (slow) from the unbuffered clock net, although the view's arcs
assume an ideal clock. ``part_views.tcl`` now sets it to zero for views with
an ideal clock.

Clock tree on views after the partition's tree
----------------------------------------------

.. code-block:: text

    scan: 5769 core flops in 16 chains, 177 APB flops in chain 16
    cts: slow setup WNS    10.0 ps  TNS       0.0 ps  hold WNS    26.4 ps  TNS       0.0 ps
    cts: fast setup WNS   244.0 ps  TNS       0.0 ps  hold WNS     9.3 ps  TNS       0.0 ps
    cts: clk register arrival, mean 329.5 ps slow, 207.9 ps fast
    cts: u_part0/clk + insertion                       319.0 ps slow,  203.5 ps fast (-10.5, -4.4 against the registers)
    cts: u_state_fifo.u_row1_slice1.u_macro/rclk       376.8 ps slow,  231.7 ps fast (+47.3, +23.8 against the registers)
    [INFO RSZ-0038] Inserted 228 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 1153 hold buffers.

The partitions landed within 11 ps of the registers' mean. The FIFO macros
missed their target of 30 ps early and came out 19 to 24 ps late at the
fast corner. They stand at the east end, 240 um from the clock pin, and every
tree net within the first reach of 25 um arrives after the mean there. The
reach is now 80 um, which has not been run. ``report_clock_skew`` gives
218.7 ps on ``clk``, between ``rast_valid`` and an output FIFO clock gate's
``CLK`` pin, and 41.0 ps on ``apb_pclk``.

Global routing
--------------

With 25% of every layer held back, global routing spent over ten minutes in
its overflow iterations and was stopped. A second try at 15% ran one pass of
15 iterations, took the non-default rule off the output FIFO's clock root and
started again::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_merge.u_output_fifo.data_clk

A separate first pass (no extra iterations) wrote its congestion report:
11,590 gcells over capacity, 10,000 horizontal and 1,590 vertical. By
distance from the south edge they lie as follows.

.. list-table::
   :header-rows: 1

   * - Band (um)
     - 0 to 25
     - 25 to 40
     - 40 to 50
     - 50 to 55
   * - Gcells over capacity
     - 1,747
     - 3,017
     - 5,708
     - 1,118

The partitions start at 41.3 um and block M1 to M6, so the band above 40 um
has no horizontal track at all, and routes that spill into it come from a
full strip below. The strip's roughly 2,100 horizontal tracks (after
derating) carry the read chain, the descriptor broadcast and the escape from
about 700 pins along each partition's south edge. The output FIFO's 2,600
flops add to them, spread between 150 and 311 um (2,230 of them between 150
and 250) instead of standing beside the ``rast_`` pins. The cure is in the
floorplan and placement, a taller strip and a region for the output FIFO,
and is the next run.

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
     - After the tree
     - Routing
   * - Setup WNS (slow)
     - +88.1 ps
     - +10.0 ps
     - not reached
   * - Setup TNS (slow)
     - 0 ps
     - 0 ps
     - not reached
   * - Hold WNS (fast)
     - +9.5 ps, slow and ideal
     - +9.3 ps
     - not reached
   * - Overflow
     - not run
     - not run
     - 11,590 gcells after the first pass
   * - DRC
     - not run
     - not run
     - not reached
   * - Area (``report_design_area``)
     - 36,166 um2, 75%
     - 36,540 um2, 76%
     - not reached
   * - Clock insertion, ``clk`` mean
     - ideal
     - 329.5 ps slow, 207.9 ps fast
     - not reached
   * - Clock skew, ``report_clock_skew``
     - ideal
     - 218.7 ps (``clk``), 41.0 ps (``apb_pclk``)
     - not reached

Not checked
-----------

The one sign-off run was ``signoff run signoff/scamper_top.toml --early
build/scamper_top/cts.odb``, on the stitched database after the tree::

    PASS  constrained  26 of 26 items passed, 160 s
    PASS  exceptions   3 of 3 items passed, 160 s
    PASS  sdc          30 of 30 items passed, 163 s
    SIGNOFF PARTIAL scamper_top (not signed off): 5 passed

Detailed routing, fill, the GDS, the final netlist and every sign-off check
were not reached. The partition's routed views were not read, so its real
insertion delay (about 290 ps slow and 170 ps fast after its tree) is not
balanced yet. The FIFO taps' new reach has not been run. The checks in
``scan.tcl`` were seen to fail on three bad inputs: a database that was
already stitched, a chain with a synchronizer's first stage moved to its
end, and APB flops mixed into the core chains.
