Top level, first route
======================

The top taken from synthesis through routing on the final views of the
partition, after `Top level, routable floorplan <top_route_2.rst>`_ had
stopped at global routing. Scripts of this record's commit; eight threads,
and fourteen for the clock tree and routing of the fifth attempt.

Inputs
------

* RTL of commit 683d1a9. Synthesis gave 18,498 cells of the top's own,
  against 19,086 before: the change to the two assertion blocks left the
  logic the same but moved ABC's mapping (588 fewer cells, mostly
  ``AO22x1`` and inverters in place of ``AOI22x1``, ``AO21x1`` and
  ``OA22x2``). The new netlist has had no equivalence check yet; sign-off's
  ``equiv`` and ``rtl`` checks judge it in the top's whole run.
* Partition views written from the partition's final database of `Partition,
  timing ECO and first sign-off <part_signoff_1.rst>`_, one corner per
  session. Floorplan, placement, scan and the clock tree read the views of
  the ECO that kept the guides; routing and the ECO read those of the
  following ECO, which the GDS holds. The two differ in 3 arcs at the slow
  corner and 4 at the fast corner by more than 2 ps (at most 18.5 ps), the
  abstract and the insertion delay (179.1 ps slow, 104.8 ps fast) not at
  all. ``make`` writes the views once, from the partition's final database,
  so it gives the second set throughout.
* The abstract of the routed partition obstructs M1 to M6 from 0.037 um to
  71.795 um across, against 0.54 um to 71.292 um in the clock-tree database's
  abstract, because routing and fill reach nearer the edges.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 20,952 cells of the top's own (taps aside), 25.7% of the strip and
       margin rows, setup +80.7 ps at the slow corner
   * - Scan
     - 16 core-clock chains of 360 or 361 top flops and one APB chain
   * - Clock tree, first
     - 17 spine delay buffers, register tree behind 3 root delay buffers;
       1,413 hold buffers; setup +15.6 ps slow, hold +9.8 ps fast;
       36,497 um2 (72%, partitions and macros counted)
   * - Clock tree, with ``u_part0`` on the port net (fifth attempt)
     - 16 spine delay buffers, register tree behind 2 root delay buffers;
       1,627 hold buffers; setup +15.7 ps slow, hold +9.7 ps fast;
       36,513 um2 (72%)

After the second tree, at the fast corner, the partitions' registers came
within -15.6 to -13.9 ps of the top's mean (275.4 ps), and the FIFO macros'
``rclk`` within -14.7 to +4.2 ps of it, short of their 30 ps lead.

Global routing and the clock
----------------------------

Global routing takes 16 to 17 minutes here, nearly all of it in the 50
rip-up rounds, and ends with no overflow. With global-route parasitics the
register tree's mean at the fast corner rose from 268.5 ps to 423 to 428 ps,
and the partitions split apart::

    route: fast register mean 427.5 ps, partitions against it: u_part0 -149.5, u_part1 +201.4, u_part2 +215.0, u_part3 +229.5

A diagnostic run on the same clock-tree database measured every spine
buffer. The spine net from ``u_part0``'s buffer to ``u_part1``'s, 78 um
between its pins along the strip's upper edge, had 115 guides spanning
500.7 um, from the west edge up to the die's north edge: its far load saw
the clock 338 ps after the driver. The spine's two other links had 146 and
165 um of guides. The strip's upper edge there is the 5 um between the
state FIFO macros and the partition row, where the partitions' south-edge
pins also cross.

Attempts at the routing stage:

1. Delay buffers measured with global-route parasitics inside an
   incremental route stopped at once (on the previous synthesis): OpenROAD
   can't estimate global-route parasitics while global routing is open for
   incremental work (``EST-0005``). The buffers are now counted from the
   lags, placed inside one incremental route, and measured once it is
   closed.
2. That run placed 11 buffers ahead of ``u_part0`` and then stopped in
   repair on ``EST-0104`` (inconsistent parasitics state), which the new
   cells' supply connections leave behind. A placement estimate now goes
   before each global-route estimate. The partitions that came out late were
   left as they were; a round now delays the register tree when a partition
   is later than the registers.
3. That run delayed the register tree by 17 buffers (+236 ps) for the late
   partitions, but the incremental routes of the later rounds gave the
   spine net a short path again, and the partitions ended 344 ps early at
   the fast corner::

       route: fast register mean 663.1 ps, partitions against it: u_part0 -28.5, u_part1 -344.1, u_part2 -344.8, u_part3 -344.3

   It was stopped in repair.
4. Routing the ``clk`` port net, the root delay chain and the whole spine
   again first, each reconnected at one load inside an incremental route,
   changed nothing: the lags before and after it, and every round after,
   came out as in the third attempt to the tenth of a picosecond. The
   step was dropped, and the run stopped.
5. The clock tree now hangs ``u_part0``'s spine buffer on the ``clk`` port net
   beside ``u_part1``'s, so no spine link runs between the FIFO macros and
   the partition row. The port lies under ``u_part1``, and its net already
   reached ``u_part0``'s buffer with 19.6 ps at the fast corner under
   global-route parasitics, against 20.3 ps estimated from placement.

The fifth attempt
-----------------

With ``u_part0`` on the port net, global routing (19 min 46 s, 5 gcells of
overflow left after 50 rounds) gave a sane spine, and one round of 13
delay buffers balanced the partitions at the fast corner::

    route: fast register mean 332.7 ps, partitions against it: u_part0 -82.1, u_part1 -52.4, u_part2 -31.0, u_part3 -17.1
    route: round 0, 13 delay buffers ahead of partitions, 14.6 ps each at the fast corner
    route: fast register mean 332.7 ps, partitions against it: u_part0 +6.7, u_part1 +5.3, u_part2 -1.9, u_part3 -2.7
    route: slow register mean 513.9 ps, partitions against it: u_part0 +88.2, u_part1 +54.2, u_part2 +24.9, u_part3 +4.5

At the slow corner the partitions now come 4.5 to 88.2 ps after the
registers, because delay buffers slow down more than wire from the fast to
the slow corner, and ``u_part0`` has the most of them.

``repair_design`` then took about 15 minutes for 251 slew and 3 capacitance
violations (399 buffers in 208 nets, 104 cells resized). Setup repair
started from -403.0 ps at ``u_part0/rd_en`` (349 endpoints, TNS -1,787 ps)
and took about 30 minutes, since with global-route parasitics every move
reroutes its nets incrementally. It ended at -196.2 ps, still at
``u_part0/rd_en``, with 94 endpoints and TNS -345.4 ps (501 cells resized,
341 of them to another Vt, 53 buffers). Hold repair then started from
-413.5 ps on 1,848 endpoints, the worst a scan input
(``u_control.g_seq_error_sync[3].u_sync.data_in``). When this record was
written the stage was still in hold repair, so there is no ``route.odb``, no
final database, no GDS and no sign-off run of the top yet.

Not done
--------

* The routing stage did not finish, so the top has no detailed routing,
  timing ECO, GDS or sign-off run.
* ``make ir-split`` and the top's IR runs per head window
  (``-D virus_head=N --only power,ir``) need the top's sign-off run.
* Setup at global routing misses by 196 ps on the hand-off loop to
  ``u_part0/rd_en``, which crosses from the merge in the east half to the
  west end; the placement had +80.7 ps on ideal clocks.
