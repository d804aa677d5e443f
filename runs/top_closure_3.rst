Top level, third closure build
==============================

The top rebuilt from placement at commit 2820bbe with
``make build/scamper_top/final.gds TOP_THREADS=12``, in the build folder of
the second closure build, on the same routed partition (SIGNOFF PASS,
record Partition, second closure build). The partition's slow and fast
views were written again first, because their script had changed (b2be392);
the floorplan and grid stages were not rerun, because their inputs had not
changed. Wall time from the views to the GDS: 2 h 02 min (placement 7 min,
scan 1 min, clock tree 15 min, routing 1 h 38 min, final stage and GDS
5 min).

.. image:: top_closure_3.png

Changes since the last build
----------------------------

* Global-route hold repair aims 15 ps high, not 40, and puts a buffer only
  where setup keeps 40 ps beyond the buffer's delay (``-setup_margin 40``);
  the resizer's ceiling of buffers is lifted (``-max_buffer_percent
  100``), since at a 20 ps margin it had stopped at RSZ-0060.
* The repair after detailed routing aims setup 20 ps high, not 5, and
  keeps 20 ps of setup for hold buffers.
* The clock-tree stage moves a register more than 40 um from its leaf
  buffer to the nearest leaf buffer of the same tree. In this build it
  moved the two output FIFO registers of the last build's slow leaf
  (``gen_ring[1].entry[243]``, 70.2 um, and ``entry[119]``, 54.9 um) to
  leaves 7.5 and 2.9 um away.
* The scan stage puts a ``BUFx4`` after each scan-output gate (27f81af).

Results
-------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (slow)
     - Hold (fast)
     - Notes
   * - placement
     - +79.8 ps
     -
     - 22,304 cells of the top's own, taps aside, ideal clocks
   * - global route, before repair
     - -258.7 ps
     - -11.2 ps
     - last build -310.1 and -7.0 ps
   * - global route, after repair
     - -25.6 ps
     - +13.9 ps
     - 3,751 endpoints below the hold margin (11,145 in the last build),
       356 hold buffers by the resizer's count, +0.7% area; last build
       -79.4 ps setup
   * - detailed route, extracted
     - -57.5 ps
     - -9.3 ps
     - 0 router violations (54 min)
   * - after repair on the extracted wires
     - +22.9 ps (estimate)
     - +10.0 ps
     - 11 cells resized, 1,357 hold buffers by the resizer's count at 1,065
       endpoints; 2,745 nets routed again, 0 violations (25 min)
   * - final database, extracted
     - -53.7 ps (TNS -1,115.7 ps)
     - +9.6 ps
     - 0 pins over the slew or capacitance limits, 496,268 um of wire

The top's netlist holds 6,797 hold buffers (``hold*`` instances), against
16,697 in the last build, and 31,077 placed cells in all, against 40,954.

Sign-off
--------

``signoff run signoff/scamper_top.toml -j 10`` on this database gave
**SIGNOFF FAIL** (34 min):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open on its pending row: setup -56.4 ps in func and bist at the slow
       corner, 76 of 14,191 endpoints (TNS -1,289 ps), ``rast_ready`` to
       ``rast_data[235]``; hold (+10.0 ps at worst), recovery and removal
       pass in every mode and corner
   * - electrical
     - every item passes; the check fails only because its pending row
       (the scan outputs without a buffer) has nothing left under it
   * - clocks
     - every item passes (clock slew 26.7 ps at the typical corner at
       worst, against 60; port skew 20.7 ps at the slow corner); the check
       fails only because its pending row has nothing left under it
   * - levels
     - fails: the partition's own sign-off run was not in
       ``build/signoff/reorder_part`` (it had been run into another
       folder), so no run of the partition judged its GDS
   * - power, ir
     - pass, but without the partitions: with no partition run in
       ``build/signoff`` the four partitions count with no power, so the
       figures (27.96 mW, IR 0.80% VDD and 0.82% VSS) leave out about
       92.5 mW and are not the top's IR drop. The last build, with the
       partition run found, gave 122.1 mW and 1.18%
   * - record
     - the figures moved from the last recorded run (cell area, power,
       wire length)
   * - every other check
     - passes: routing, DRC (116 windows), LVS, grid, corners, parasitics,
       macros, sdc, constrained, exceptions, crossings, bench, coverage,
       mutants, gatesim, equiv, rtl and the rest

The two pending rows that nothing fails under were removed from
``signoff/pending``, and the slack row was renewed with this build's
figures. The partition's sign-off was then run into
``build/signoff/reorder_part`` (``signoff run signoff/reorder_part.toml -j
12``, 24 min) and gave SIGNOFF PASS with every figure as recorded. A
repeated top run with the partition's run in place, for the levels, power
and IR figures and ``--record``, has not been made.

Cause of the remaining setup miss
---------------------------------

The hold buffers are gone from the worst paths. What is left is the path
itself, as the final stage's report shows it::

                      637.3  637.3   clock network delay (propagated)
                      400.0 1037.3 v input external delay
     1   20.5   61.9   40.7 1078.0 v rast_ready (in)
     2    1.7   17.1   42.2 1120.2 v input1259/Y (BUFx2_ASAP7_75t_L)
     4    3.2   60.5   27.0 1147.2 ^ _17074_/Y (NOR2x1_ASAP7_75t_L)
     2    2.0   35.7   30.3 1177.6 v _17919_/Y (NOR2x1_ASAP7_75t_L)
    17   48.9   72.7   34.6 1212.1 v place5535/Y (BUFx6f_ASAP7_75t_SL)
    29   32.0   27.2   91.9 1304.0 v place5522/Y (BUFx12f_ASAP7_75t_SL)
     3    4.4   23.9   88.9 1393.0 v place5520/Y (BUFx3_ASAP7_75t_L)
    19   20.9   29.2   38.8 1431.7 v wire9505/Y (BUFx16f_ASAP7_75t_R)
    18   18.0   29.1   60.0 1491.7 v load_slew9504/Y (BUFx12f_ASAP7_75t_R)
     1    1.2   17.5   35.9 1527.5 v _20612_/Y (OA21x2_ASAP7_75t_L)
     1    0.6   52.2   16.4 1543.9 ^ _20613_/Y (AOI22x1_ASAP7_75t_L)
                             1544.0   data arrival time
                      552.3 1552.3   clock network delay (propagated)
                      -30.0 1522.3   clock uncertainty
                      -32.1 1490.2   library setup time
                             -53.7   slack (VIOLATED)

``rast_ready`` arrives 400 ps into the cycle by its budget, counted from the
registers' mean clock arrival with the late derate (637.3 ps), while the
``rast_data`` registers take the clock with the early derate (552.3 ps;
624.5 to 641.1 ps late). The ready signal then fans out through a buffer
tree and the output mux to all 512 ``rast_data`` registers, 466 ps.

A probe on this database at the slow corner gives the ``rast_data``
registers 187.2 ps of setup slack to the ``rast_`` output ports at worst,
77.7 ps of hold slack there, and 239.4 ps of setup slack on the paths from
the output FIFO into them. A later clock at their leaves (useful skew, by
delay buffers ahead of their leaf buffers after the tree) has room for the
56 ps. It has not been tried.

The project's own checks
------------------------

``make flat-timing`` on both final netlists with their SPEF fails setup at
the slow corner in func and bist: -88.1 ps (TNS -6,911.2 ps), -43.2 ps from
register to register across the boundary (last build -78.4 and -54.2 ps).
Hold passes everywhere (+6.2 ps at worst, fast). The partitions' registers
take ``clk`` at 582.8 to 757.2 ps against the top's 560.8 to 662.0 ps at
the slow corner. In shift mode ``test_scan_en`` reaches the ``clk``
registers 168.8 to 2,926.7 ps after the pin at the slow corner (88.4 to
1,771.6 ps fast) and the ``apb_pclk`` registers 336.0 to 1,020.1 ps after
it (182.5 to 623.3 ps fast).

The other own checks (targets, xcheck, scan shift, BIST on the netlists,
IR split) were not run on this build.
