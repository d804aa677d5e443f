Release 1.2, first trial
========================

Release 1.1 spends a quarter of the top's cells on hold buffers (8,642
``BUFx2``), sends ``test_scan_en`` through chains of ``BUFx16f`` and
``BUFx24`` (3,153.5 ps to the last flop at the slow corner, flat), and
delays the whole register tree to a serial partition spine. The flow of
dd6d16b changes four things, and this trial ran it on a scratch build: the
partition from synthesis to its timing ECO, and the top from synthesis to
the clock tree on release 1.1's partition views. No level reached sign-off,
so nothing here is signed off.

Release 1.1 measured
---------------------

``make measure`` of eb538fd on release 1.1's final databases (the build of
48bcacc) classifies each hold buffer by its worst hold path at the fast
corner:

.. list-table::
   :header-rows: 1

   * - Top hold buffers, by path class
     - Buffers
     - Delay, fast (ps)
   * - engine-link inputs into a partition
     - 3,131
     - 38,916
   * - top register to register (1,889 into the output FIFO entries, 288
       into ``rast_data``)
     - 2,201
     - 32,887
   * - test and scan (1,486 on scan links between ``u_merge`` registers)
     - 2,051
     - 30,605
   * - command input
     - 1,005
     - 12,210
   * - partition outputs into top registers
     - 235
     - 3,422
   * - top registers into partition pins, APB
     - 19
     - 310
   * - into the hand-off loop registers (functional paths)
     - 0
     - 0
   * - all, ``BUFx2_ASAP7_75t_R``
     - 8,642
     - 118,349

The hold repairs placed 3,301 of them at the clock tree and 5,341 at global
routing and after. The partition has 2,335, 1,072 of them on its engine
inputs. Of sign-off's 124.2 mW, the four partitions carry 92.5 mW (their own
sign-off's 23.127 mW each), the FIFO macros 5.4 mW, the top's flops 7.9 mW,
its clock network 5.7 mW, its other logic 10.1 mW and the hold buffers
2.6 mW. ``test_scan_en`` reaches 15,863 of 19,575 flops later than 1,000 ps
at the slow corner, the last at 3,153.9 ps through 5 ``BUFx2`` and 47
``BUFx16f`` in series.

What changed
------------

* ``test_scan_en`` is built as a tree at placement at both levels
  (``flow/scripts/fanout_tree.tcl``), before electrical repair can chain
  it: leaves of 16 loads on a ``BUFx4``, then ``BUFx8`` levels of 8.
* Hold repair may use the kit's ``HB`` delay cells, which the platform's
  ``*xp*`` don't-use pattern bars (``flow/scripts/hold_repair.tcl``). The
  resizer then takes ``HB4xp67_ASAP7_75t_R``.
* The partitions' ``clk`` pins take the hold margin that flat timing needs,
  measured on the routed partition (``flow/scripts/part_hold_margin.tcl``),
  in place of 10% of the view's longest insertion delay.
* The partition spine is a balanced tree from the row's centre, and ``clk``
  sits at the middle of the south edge.

The delay cells, RVT, 20 ps input slew and 0.8 fF load, from the kit's
Liberty in plain OpenSTA:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Fast, min (ps)
     - Slow, max (ps)
     - Fast delay per area (ps/um2)
   * - ``BUFx2``
     - 0.073
     - 16.1
     - 30.9
     - 221
   * - ``HB1xp67``
     - 0.058
     - 17.7
     - 34.5
     - 304
   * - ``HB2xp67``
     - 0.073
     - 25.4
     - 54.9
     - 348
   * - ``HB3xp67``
     - 0.087
     - 33.1
     - 77.9
     - 378
   * - ``HB4xp67``
     - 0.102
     - 41.3
     - 103.2
     - 405

An ``HB4xp67`` gives 2.6 times the hold delay of a ``BUFx2`` for 1.4 times
the area, and costs 3.3 times its delay at the slow corner, so hold repair
keeps its setup margin beyond the buffer's own delay as before.

The hold margin of the partitions' ``clk`` pins, on release 1.1's routed
partition at the fast corner: for each input, 5% of the capture register's
clock latency plus 5% of the data path inside, on its worst hold path.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Margin (ps)
   * - ``eng_bat_credit``
     - 15.4 (clock 206.5 ps, data 100.9 ps)
   * - ``cfg_*`` (68)
     - 12.9 to 14.8
   * - ``desc_valid``, ``rd_en``, ``rst_n``, ``bist_*``
     - 12.4 to 14.1
   * - ``eng_prim_*`` (266)
     - 11.5 to 13.8
   * - ``desc_data``, ``desc_seq``, ``desc_gap`` (147)
     - 10.2 to 12.5
   * - ``test_scan_in``, ``test_scan_en``
     - 9.4 to 13.6

A clock pin's uncertainty applies to every input of the partition, so the
largest, 15.4 ps, is taken, against 21 ps before.

Results
-------

The partition's scan enable, on placement estimates at the slow corner,
from the pin::

    test_scan_en (in)                                0.0
    port_buffer_test_scan_en1165/Y (BUFx4)          41.7
    scan_enable_tree_2_2/Y (BUFx8)                 151.2
    scan_enable_tree_1_16/Y (BUFx8)                200.0
    scan_enable_tree_0_135/Y (BUFx4)               257.9
    u_prim.stage1_body[48]$_DFF_P_/SE              260.6

Release 1.1's final partition reached its last flop through ten ``BUFx24``
at 1,302.9 ps (final netlist and SPEF). Placement timing was otherwise the
same (setup +62.4 against +62.9 ps, hold +10.8 ps).

.. list-table::
   :header-rows: 1

   * - Top, clock-tree stage
     - Release 1.1 build
     - This trial
   * - Register mean, slow / fast
     - 571.0 / 365.2 ps
     - 466.6 / 280.1 ps
   * - Spine arrival at the ``clk`` pins, fast
     - 195.3 ps, 16 delay buffers
     - 104.2 ps, none
   * - Delay buffers ahead of the register tree
     - 5
     - 4
   * - Hold buffers after the stage
     - 3,301 (``RSZ-0032``)
     - 766 (``RSZ-0032``), 1,038 ``hold*`` cells
   * - Setup, slow / hold, fast
     - +27.3 / +9.8 ps
     - +10.0 / +10.0 ps

The top then went on into the routing stage on the same views. Its clock
balance on global-route wires needed 3 delay buffers (14 in the release
1.1 build), and the register mean came to 528.2 ps at the slow corner and
320.1 ps at the fast one (681.1 and 447.3 ps), with the partitions 0.4 to
21.5 ps early at the slow corner and 14.3 to 20.2 ps late at the fast one.
Global routing closed with no overflow. Repair on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Top, global route
     - Release 1.1 build
     - This trial
   * - Setup, slow, before / after repair
     - -227.6 / -26.4 ps (TNS -197.1)
     - -265.0 / +1.0 ps (TNS 0)
   * - Hold, fast, before / after repair
     - -31.8 / +2.2 ps
     - -35.4 / -0.4 ps
   * - Hold buffers placed by the repair (``RSZ-0032``)
     - 5,056
     - 1,443

With the clock tree's 1,038, the top holds about 2,480 hold cells ahead of
detailed routing, against 8,357 in the release 1.1 build at that point.
Detailed routing was stopped when the session ended, so the repair after
it and everything later were not run.

The partition placed 840 hold buffers at the clock tree and 64 at global
routing, and came out of detailed routing at -8.9 ps of setup on its
extracted wires. The timing ECO's setup repair then stopped in its first
move, a buffer removal, inside the incremental global route::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

It stopped in the same place with the ECO's own hold repair on ``BUFx2``
and with setup repaired ahead of hold, so the ECO's delay cells are not the
cause. Whether the ``HB`` cells that the earlier stages placed play a part
was not tested. The
ECO's setup repair now skips buffer removal, as the top's repair after
detailed routing already did, and with that the ECO passed this point
(78 hold buffers, then setup repair by Vt swap).

Not run
-------

The partition's ECO to the end, its views, and the top beyond the clock
tree were not run in this trial, and no sign-off run was made. The hold
buffer count, the scan-enable arrival at the top's flops, the power and
the flat timing of this flow are therefore not known yet. The next build is
``make signoff`` from a clean checkout.
