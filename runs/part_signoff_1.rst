Partition, timing ECO and first sign-off
========================================

Three timing ECOs on the routed database of `Partition, second routing
<part_route_2.rst>`_ (``build/reorder_part/route.odb``, commit f18b8de),
and the first whole sign-off runs of the partition. Each ECO started from
the same ``route.odb``; the ECO stage ran on four or six threads.

ECO with a full global route (commit f88a0c7)
---------------------------------------------

Described in `Partition, second routing <part_route_2.rst>`_: setup
-116.6 ps and hold -63.0 ps in the flow after the ECO, worse than the
routed database it started from (-89.5 ps and -37.6 ps). The ECO had
cleared every wire and routed every net globally again, so the clock nets
took new paths after repair had been judged on the old ones.

A whole sign-off run on that final database (``signoff run
signoff/reorder_part.toml -j 6``, RTL of commit 78aaa8f) ended::

    SIGNOFF FAIL reorder_part (not signed off): 21 passed; failed: structure, ir, clocks, electrical, record; open: gatesim, slack

* ``structure``: five unread inputs not listed, ``eng_prim_data[255:252]``
  and ``test_mode``. They are now listed under ``[[allow]]`` with their
  reasons.
* ``gatesim``: every run stopped from the second random start on the
  merge's assertion, as listed before. The top's output FIFO and merge now
  judge their checks only once ``rst_n`` has been low (commit 683d1a9), and
  ``signoff run signoff/reorder_part.toml --only gatesim`` then passed all 16
  runs.
* ``electrical``: 248 pins over the 320 ps slew limit at the slow corner, up
  to 1,025 ps, on a 71-load net.
* ``slack``, ``clocks``, ``ir``: as in the run below.
* ``record``: ``runs/signoff.csv`` had no row yet.

ECO keeping the guides
----------------------

The ECO now repairs inside an incremental global route, which takes the
guides that the database holds, so only the nets that repair adds or
touches get new guides. Every wire is then cleared, the guides are kept,
and detailed routing routes the whole partition again from them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extracted, before repair
     - setup -89.5 ps, hold -37.6 ps
   * - ``repair_design``
     - 40 slew violations, 7 cells resized, 3 buffers
   * - Hold repair (10 ps margin)
     - 244 endpoints, 307 hold buffers
   * - Setup repair (5 ps margin)
     - 1 endpoint, 9 cells resized
   * - Detailed routing, rounds 0 to 6
     - 7,230, 1,008, 707, 24, 6, 6, 0 violations; 22 min 29 s on four
       threads
   * - Final, extracted
     - setup +0.4 ps slow, hold +6.4 ps fast, 0 router violations,
       4,842 um2 (63%)

The same clock routes came back: the views written from this database give
the same insertion delay as those of the f88a0c7 database to the picosecond
(82.0 to 127.5 ps fast, 141.2 to 217.0 ps slow, midway 104.8 and 179.1 ps).

Its whole sign-off run (``signoff run signoff/reorder_part.toml -j 6
--record``) ended::

    SIGNOFF FAIL reorder_part (not signed off): 23 passed; failed: ir, clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - open, 53 of 54 items pass. Setup -2.3 ps in ``func`` at the slow
       corner, ``rd_en`` to ``u_buffer.u_bank0_slice2.u_macro/ren_in``, one
       endpoint. Hold passes in every mode and corner.
   * - ``electrical``
     - fail, 52 pins over the 320 ps slew limit at the slow corner, up to
       505 ps. The worst is a ``BUFx5`` net to 17 ``OR5x1`` inputs across
       the partition, 55 fF of wire.
   * - ``clocks``
     - fail, port skew 101 ps at the slow corner (at most 50 ps):
       ``rd_data`` registers up to 418.7 ps against a mean of 317.6 ps;
       56 of 1,196 port registers over.
   * - ``ir``
     - fail, VDD 1.14% (7.96 mV) and VSS 1.64% (11.5 mV), at most 0.6%
   * - every other check
     - pass: size, structure, placement, design, equiv, lvs, routing,
       crossings, grid, parasitics, corners, rtl, bench, macros, coverage,
       power, exceptions, constrained, sdc, gatesim, drc, mutants

The slew misses come from repair itself. With extracted parasitics read
and no estimate made, a net that repair changed fell back to a wire-load
model with no wire (``EST-0027``), so ``repair_design`` counted such nets as
repaired. The flow's own STA on the final database gave the same 52 pins as
sign-off.

The IR drop sits where the grid has no via from the rails to the M5
stripes. The partition's power grid keeps the core grid's vias 1.08 um away
from each macro (the macro grid's halo), so the VSS rail at y = 1.08 um
under the two middle macro columns, x = 27.5 to 44.3 um, reaches the M5
stripes only through 8.5 um of M1 and M2 rail each way: the worst VSS drop,
11.5 mV, is on that rail. A trial of the power grid stage with no halo put
the missing vias in (8 VSS vias under those macros instead of 4); it was
not taken further. The worst VDD drop, 7.93 mV, is at the macro clock
buffer of bank 0 slice 2 beside the west edge of the middle macros (x =
25.92 um, y = 33.75 um). Its rail reaches the nearest VDD via stack 3.5 um
away at x = 22.44 um; the next VDD stripe, at x = 28.03 um, lies over the
macro and has no via to the rails there.

The late ``rd_data`` registers are the partition's latest sinks. They sit
behind the read-data clock gate ``u_read.u_data_gate`` and three levels of
its own tree (``clkbuf_0``, ``clkbuf_3_2__f`` and a ``BUFx8`` leaf driving
eight of them), and the tree builder balances gated branches against the
ungated ones only coarsely. Nothing in the flow measures port skew yet.

ECO with placement estimates under the SPEF
-------------------------------------------

The ECO now makes placement estimates before it reads the SPEF, so that a
net that repair changes is estimated again from placement, and repairs
slew and capacitance with 10% margin. The final summary counts the slew
and capacitance violations at the slow corner. This run made the
partition's final database and GDS that the top is built on.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extracted, before repair
     - setup -89.5 ps, hold -37.6 ps, 97 pins over the slew limit
   * - ``repair_design`` (10% margin)
     - 70 slew violations, 15 cells resized, 7 buffers
   * - Hold repair (10 ps margin)
     - 247 endpoints, 292 hold buffers
   * - Detailed routing, rounds 0 to 6
     - 7,223, 948, 724, 43, 6, 6, 0 violations; 18 min 39 s on six threads
   * - Final, extracted
     - setup +23.5 ps slow, hold +4.0 ps fast, 0 router violations, 31
       slew violations at the slow corner, 4,842 um2 (63%)

Its whole sign-off run (``signoff run signoff/reorder_part.toml -j 4
--record``, which wrote the figures in ``runs/signoff.csv``) ended::

    SIGNOFF FAIL reorder_part (not signed off): 23 passed; failed: ir, slack, clocks, electrical

* ``slack`` passes in every mode and corner (setup +22.1 ps, hold +4.0 ps);
  it failed only because the pending row for it was still there, and the
  row is gone.
* ``electrical``: 31 pins over the slew limit at the slow corner, worst
  529 ps. Thirteen are the ``OR5x1`` loads of the 17-load ``BUFx5`` net
  above: its extracted wire is 55 fF, about twice what a placement
  estimate gives, so the repair judged the resized driver enough.
* ``clocks``: port skew 99.95 ps at the slow corner, 56 of 1,196 port
  registers over, as before.
* ``ir``: VDD 1.13% (7.93 mV), VSS 1.64% (11.4 mV), as before.
* Every other check passes, DRC and LVS included. Power in the virus
  window of the workload, with u_part0 as head, is 23.6 mW.

Each open item stands in ``signoff/pending`` with its figure.

The final partition, cells shaded by unit (batch table red, primitive
pipeline green, reorder buffer registers blue, read logic orange; fill and
other cells grey):

.. image:: part_signoff_1.png

Trial: a wire-length limit in the ECO's repair
----------------------------------------------

One more ECO from the same ``route.odb``, on eight threads, with
``repair_design -max_wire_length 60`` added (scripts of commit fbeabd2
otherwise; a copy outside the repository). Repair found 302 long wires and
put 308 buffers in 366 nets; hold repair placed 288 buffers and setup
repair found nothing to do. Detailed routing ended with no violation, and
the flow's final summary read setup +4.7 ps slow, hold +4.7 ps fast, 4,881
um2 (64%), and 20 slew violations at the slow corner, worst 353.9 ps at
``_11340_/A``, against 31 and 529 ps without the limit. The 17-load net is
no longer among them. The trial was not taken into the flow in this pass
and had no sign-off run; the partition's final database is still the one
above.
