Runs
====

One row for each run that decided something. Slack is setup at the slow
corner with 5% derate and 30 ps uncertainty, in ps. Hold, overflow and DRC
are given from the stage that judges them.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `Partition, first placement <part_place_1.rst>`_
     - 88a487a
     - reorder_part
     - global placement
     - +99.8
     - 0
     - not judged
     - not run
     - not run
     - 4,261 (56%)
   * - `Partition with port buffers <top_place_1.rst>`__
     - e0cf4ea
     - reorder_part
     - global placement, port buffers
     - +71.9
     - 0
     - not judged
     - not run
     - not run
     - 4,367 (57%)
   * - `Top level, first placement <top_place_1.rst>`__
     - e0cf4ea
     - scamper_top
     - global placement
     - +86.4
     - 0
     - not judged
     - not run
     - not run
     - 36,166 (75%, partitions counted)
   * - `Top level, scan to routing <top_route_1.rst>`__
     - 1ba5de7
     - scamper_top
     - clock tree; global routing stopped on overflow
     - +10.0
     - 0
     - +9.3 (fast)
     - 11,590 gcells after one pass
     - not run
     - 36,540 (76%, partitions counted)
   * - `Partition, first routing <part_route_1.rst>`__
     - b8b0ca2
     - reorder_part
     - detailed routing, round 4 (not finished)
     - +11.6 (global route)
     - 0
     - -39.1 (fast, global route)
     - 0
     - 72 after round 3
     - 4,733 (62%, after the tree)
   * - `Partition, second routing <part_route_2.rst>`__
     - 5bb515f
     - reorder_part
     - detailed routing, round 8 (stopped)
     - +11.6 (global route)
     - 0
     - -39.1 (fast, global route)
     - 0
     - 38 after round 7
     - 4,733 (62%, after the tree)
   * - `Partition, second routing <part_route_2.rst>`__ (tree roots at normal spacing)
     - f18b8de
     - reorder_part
     - detailed routing, ``route.odb``
     - -89.5 (extracted)
     - not read
     - -37.6 (fast, extracted)
     - 0
     - 0
     - 4,733 (62%, after the tree)
   * - `Top level, routable floorplan <top_route_2.rst>`__
     - e0b72d9
     - scamper_top
     - global routing and its repair (stopped)
     - -269.2 (global route, after repair)
     - -1,036.9
     - -299.6 (fast, global route, before repair)
     - 0
     - not reached
     - 36,165 (72%, partitions counted)
   * - `Partition, second routing <part_route_2.rst>`__ (timing ECO)
     - f88a0c7
     - reorder_part
     - final database and GDS
     - -116.6 (extracted)
     - -241.9
     - -63.0 (fast, extracted)
     - 0
     - 0
     - 4,840 (63%)
   * - `Partition, timing ECO and first sign-off <part_signoff_1.rst>`__ (guides kept)
     - fbeabd2
     - reorder_part
     - final database and GDS, whole sign-off
     - +22.1 (sign-off)
     - 0
     - +4.0 (sign-off, every corner)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 4,842 (63%)
   * - RTL freeze (README, Status)
     - 683d1a9
     - both
     - RTL frozen; later changes need a reason from a report, a review or a failing test
     - not a run
     - not a run
     - not a run
     - not a run
     - not a run
     - not a run
   * - `Top level, first route <top_route_3.rst>`__
     - 31a91c7
     - scamper_top
     - global routing, clock balance and repair (hold repair unfinished)
     - -196.2 (global route, after setup repair)
     - -345.4
     - -413.5 (fast, global route, before hold repair)
     - 5
     - not reached
     - 36,513 (72%, after the tree, partitions counted)
   * - `Top level, wider strip <top_route_4.rst>`__
     - ce41c44
     - scamper_top
     - GDS and two whole sign-off runs, no timing ECO (21 pass, 6 fail, 2 open; then 24 pass, 5 open with the crossing entries of 6175bbb)
     - -35.4 (sign-off, on the partition views)
     - -353.6
     - -11.9 (sign-off, slow); flat timing -86.5
     - 0 after 3 rounds
     - 0 router violations; sign-off DRC 8 markers inside the partitions; LVS passes
     - 36,647 (65%, partitions and macros counted)
   * - `Top grid trial <top_grid_trial.rst>`__
     - f25d159
     - scamper_top
     - power grid of the wider-strip top taken up and built again; sign-off power and IR only
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - unchanged; IR 1.17% (VDD) against 2.56% (VSS) before
   * - `Partition, closure build <part_closure_1.rst>`__ (M5 at 2.7 um in the bands, four tries)
     - 49e281d to ac1ee4f
     - reorder_part
     - global routing; 11 to 143 overflows, hold -167.3 ps (fast) at global route
     - not judged
     - not judged
     - -167.3 (global route)
     - 34 after 50 rounds
     - not reached
     - not judged
   * - `Partition, closure build <part_closure_1.rst>`__
     - af5920e
     - reorder_part
     - final database and GDS, whole sign-off (22 pass; routing and LVS fail on one short; clocks and electrical open)
     - +10.3 (sign-off)
     - 0
     - +5.0 (sign-off, fast)
     - 0 after 31 rounds
     - 1 router violation (M5 short); sign-off DRC passes, LVS 1 short
     - 4,856 (63%)
   * - `Partition, second closure build <part_closure_2.rst>`__ (builds A to C)
     - working states up to 79d57a1 (C)
     - reorder_part
     - final database and GDS, whole sign-off of each; A: 3 slew pins and port skew 67.4 ps; B: port skew 91.2 ps; C: one short and one clock slew pin
     - +7.8 to +25.0 (ECO)
     - 0
     - +9.9 to +10.0 (ECO, fast)
     - 0 after 13 rounds
     - 0 (A, B), 2 router violations (C)
     - 4,772 to 4,798 (62 to 63%)
   * - `Partition, second closure build <part_closure_2.rst>`__ (build D)
     - 05db17e
     - reorder_part
     - final database and GDS, whole sign-off: every check passes but the four pending rows that had nothing left under them, and the recorded figures
     - +1.1 (sign-off)
     - 0
     - +6.2 (sign-off, fast)
     - 0
     - 0 router violations; sign-off DRC passes, LVS clean
     - 4,810 (63%)
   * - `Top level, closure build <top_closure_1.rst>`__ (first attempt)
     - 942ed6f
     - scamper_top
     - global routing; stopped in detailed routing
     - -162.0 (global route, after repair)
     - -30,873
     - +16.4 (global route), 5,400 hold buffers
     - 0
     - not reached
     - not judged
   * - `Top level, closure build <top_closure_1.rst>`__ (second attempt)
     - 7475500
     - scamper_top
     - detailed routing; lost when the session crashed in the repair that followed
     - -41.2 (global route); -94.9 (extracted, before repair)
     - -413.7 (global route)
     - -15.3 (extracted, before repair)
     - 0
     - 0 router violations after 7 rounds
     - not judged
   * - `Partition, second closure build <part_closure_2.rst>`__ (rebuilt)
     - 2eef001
     - reorder_part
     - final database and GDS from an empty build folder, whole sign-off: SIGNOFF PASS with the same figures as build D
     - +1.1 (sign-off)
     - 0
     - +6.2 (sign-off, fast)
     - 0
     - 0 router violations; sign-off DRC passes, LVS clean
     - 4,810 (63%)
   * - `Top level, second closure build <top_closure_2.rst>`__
     - a245c5b
     - scamper_top
     - final database and GDS, whole sign-off: fails on setup, scan output buffers and two clock pins
     - -42.3 (sign-off); -79.4 (global route, after repair); -113.5 (extracted, before repair)
     - -2,736 (sign-off)
     - +12.2 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes (116 windows), LVS clean
     - 5,319 (67%)
   * - `Top level, third closure build <top_closure_3.rst>`__
     - 2820bbe
     - scamper_top
     - final database and GDS, whole sign-off: fails on setup, two stale pending rows and levels (no partition run in its folder)
     - -56.4 (sign-off); -25.6 (global route, after repair); -57.5 (extracted, before repair)
     - -1,289 (sign-off)
     - +10.0 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes (116 windows), LVS clean
     - 4,600 (66%)
   * - `Top level, fourth closure build <top_closure_4.rst>`__
     - 3dd59f0
     - scamper_top
     - final database and GDS, whole sign-off: timing passes; fails on 23 slew pins, port skew of one payload slice, levels (partition run older than the RTL change)
     - +0.1 (sign-off); -24.1 (global route, after repair); -31.3 (extracted, before repair)
     - 0 (sign-off)
     - +9.8 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes, LVS clean
     - 4,709 (66%)
   * - `Top level, fifth closure build <top_closure_5.rst>`__
     - 9b9535f
     - scamper_top
     - final database and GDS, whole sign-off: every timing, electrical, DRC, LVS, IR and levels check passes; fails on clock slew at 2 pins and a pending row with nothing under it
     - +6.6 (sign-off); -1.5 (global route, after repair); -53.6 (extracted, before repair)
     - 0 (sign-off)
     - +10.9 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes, LVS clean
     - 4,739 (66%)
   * - `Release 1.0 <release_1_0.rst>`__
     - 821b84c
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, SIGNOFF PASS at both; own checks pass but flat timing
     - partition +1.1, top +3.1 (sign-off); flat -7.6
     - 0 (sign-off); flat -32.5
     - partition +6.2, top +10.8 (sign-off); flat -1.8 (shift, fast)
     - 0
     - 0 router violations; sign-off DRC passes, LVS clean at both levels
     - partition 4,810 (63%), top 4,775 (66%)
   * - `Release 1.1, closure build <release_1_1_closure.rst>`__
     - 0582e15
     - reorder_part
     - pair_ready and last_pair budget at 700 ps, rebuilt from the floorplan and ECO; put back
     - +7.5 (flow)
     - 0
     - +9.2 (flow, fast)
     - 0
     - 0 router violations; port skew 76.4 ps, FAIL
     - 4,827 (63%)
   * - `Release 1.1, closure build <release_1_1_closure.rst>`__
     - 0582e15
     - scamper_top
     - detailed routing, extracted, before repair; flat timing on it
     - -17.4; flat -26.9
     - flat -317.2
     - -7.2; flat +5.1 (func), +7.1 (shift)
     - 0
     - 0 router violations
     - not measured
   * - `Release 1.1, first build <release_1_1.rst>`__
     - 53abaae
     - both
     - ``make signoff`` from a clean checkout, stopped in the top's sign-off run: partition SIGNOFF PASS; top sign-off timing reports setup -12.9 ps at ``eng2_prim_valid``
     - top -12.9 (sign-off report); flat -27.4
     - flat -47.6
     - flat +6.2 (func, fast), +10.3 (shift, fast)
     - 0
     - 0 router violations
     - top 67% (flow)
   * - `Release 1.1 <release_1_1.rst>`__
     - 180ea15
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, SIGNOFF PASS at both, ``--release`` at both; flat timing passes in every mode and corner; the top's Liberty model fails at ``rst_n``
     - partition +1.1, top +13.7 (sign-off); flat +1.9
     - 0 (sign-off); flat 0
     - partition +6.2, top +11.0 (sign-off); flat +6.2 (func, fast), +7.0 (shift, fast)
     - 0
     - 0 router violations; sign-off DRC passes at both levels
     - partition 4,810 (63%), top 4,803 (66%)
   * - `Release 1.1 <release_1_1.rst>`__
     - 48bcacc
     - both
     - ``make signoff`` from a clean checkout: both levels byte for byte as at 180ea15, SIGNOFF PASS at both, ``--release`` at both; flat timing passes in every mode and corner; the top's Liberty model, now written flat, passes ``make liberty-vs-flat`` (setup +7.2, hold -14.0 ps)
     - partition +1.1, top +13.7 (sign-off); flat +1.9
     - 0 (sign-off); flat 0
     - partition +6.2, top +11.0 (sign-off); flat +6.2 (func, fast), +7.0 (shift, fast)
     - 0
     - 0 router violations; sign-off DRC passes at both levels
     - partition 4,810 (63%), top 4,803 (66%)
   * - `Release 1.2, first trial <release_1_2_trial.rst>`__
     - dd6d16b
     - both
     - scratch build: partition to its timing ECO, which stopped (``GRT-0703``) and then passed that point with buffer removal skipped; top through global routing on release 1.1's partition views, detailed routing stopped
     - partition -8.9 (routed, before the ECO); top +1.0 (global route)
     - top 0 (global route)
     - top -0.4 (global route, fast)
     - 0
     - not run
     - not judged
   * - `Release 1.1.1, first build <release_1_1_1_first_build.rst>`__
     - 27ac074
     - reorder_part
     - ``make signoff`` from a clean checkout: partition to GDS and ``--release``, SIGNOFF FAIL (slew at 37 pins, clock slew at 9, one scan-input hold path, record)
     - +2.3 (sign-off)
     - 0 (sign-off)
     - -7.6 (sign-off, fast)
     - 0
     - sign-off DRC passes
     - 4,811 (63%)
   * - `Release 1.1.1, first build <release_1_1_1_first_build.rst>`__
     - 27ac074
     - scamper_top
     - same run: routing stage stopped in the second detailed route, after 3,015 hold buffers in the repair of the first
     - -56.0, +22.2 after repair (first detailed route)
     - not judged
     - -34.9, -0.7 after repair (first detailed route, fast)
     - congestion in the incremental global route after that repair
     - 26,154 router violations after four rounds, stopped
     - not judged
   * - `Release 1.1.1, first build <release_1_1_1_first_build.rst>`__
     - ac9d4e9
     - both
     - scratch build: partition with the fanout limit, far-leaf clock buffers and constraints read after extraction, to GDS and sign-off (FAIL: one slew pin, one port register's skew, record); top to the repair after its first detailed route, stopped
     - partition +8.4 (sign-off); top -142.2, +29.2 after repair (first detailed route)
     - partition 0 (sign-off)
     - partition +9.5 (sign-off, fast); top -21.0, -3.0 after repair (first detailed route, fast)
     - 0
     - partition: sign-off DRC passes; top: 0 router violations after the first detailed route
     - partition 4,851 (63%)
   * - `Release 1.1.1, second build <release_1_1_1_second_build.rst>`__
     - bc0a597
     - reorder_part
     - scratch build from the clock tree with the cross-column step's new side rule: routed, ECO and ``--only slack,clocks,electrical`` (FAIL: setup at ``rd_en``)
     - -44.4 (sign-off)
     - not judged
     - +9.7 (ECO, fast)
     - 0
     - 0 router violations
     - not judged
   * - `Release 1.1.1, second build <release_1_1_1_second_build.rst>`__
     - 3030588
     - reorder_part
     - ``make signoff`` from a clean checkout: partition to GDS, SIGNOFF PASS, and ``--release`` SIGNOFF PASS
     - +4.9 (sign-off)
     - 0 (sign-off)
     - +9.9 (sign-off, fast)
     - 0
     - sign-off DRC passes
     - 4,834 (63.1%)
   * - `Release 1.1.1, second build <release_1_1_1_second_build.rst>`__
     - 3030588
     - scamper_top
     - same run: top to GDS, SIGNOFF PASS; flat timing of both levels FAIL (setup -78.1 on the hand-off loop, hold -5.0 and -12.4 at one engine input)
     - +7.5 (sign-off); flat -78.1
     - 0 (sign-off); flat -1,451.6
     - +9.8 (sign-off, fast); flat -5.0 (func), -12.4 (shift)
     - 0
     - sign-off DRC passes
     - not judged
   * - `Release 1.1.1, third build <release_1_1_1_third_build.rst>`__
     - eef4951, 58f5da8
     - reorder_part
     - scratch partition, ECO with the first slew-step forms on the routed database of bc7479e: the design-wide 310 ps limit put a buffer after the ``wmask_in`` tie cell (5.7 ns); with those pins left out, ``output947/A`` at 321.7 ps
     - +20.5 (ECO)
     - 0 (ECO)
     - +9.5 (ECO, fast)
     - 0
     - 0 router violations
     - not judged
   * - `Release 1.1.1, third build <release_1_1_1_third_build.rst>`__
     - bc7479e
     - reorder_part
     - ``make signoff`` from a clean checkout, stopped in the top's clock tree: partition ``--only slack,clocks,electrical`` FAIL (one slew pin at 320.2 ps)
     - +20.5 (ECO), slack passes in sign-off
     - 0 (sign-off)
     - +9.9 (ECO, fast)
     - 0
     - 0 router violations
     - not judged
   * - `Release 1.1.1, third build <release_1_1_1_third_build.rst>`__
     - 881d15e
     - reorder_part
     - ``make signoff`` from a clean checkout, stopped in the top's routing: partition ``--only`` FAIL (port skew 71.7 ps, VDD drop 0.721%)
     - +21.0 (ECO), slack passes in sign-off
     - 0 (sign-off)
     - +9.5 (ECO, fast)
     - 0
     - sign-off DRC passes
     - not judged
   * - `Release 1.1.1, third build <release_1_1_1_third_build.rst>`__
     - 047d03e
     - reorder_part
     - ``make signoff`` from a clean checkout: partition ``--only`` FAIL (port skew 109.6 ps, VDD drop 0.631%, one slew pin at 355.1 ps, one M5 short); the top's flow ran on
     - +0.6 (sign-off)
     - 0 (sign-off)
     - +4.7 (sign-off, fast)
     - 0
     - 3 router violations, one short in sign-off
     - not judged
   * - `Release 1.1.1, third build <release_1_1_1_third_build.rst>`__
     - 047d03e
     - scamper_top
     - same run: top routed and written, then stopped; ``make flat-timing`` of both levels PASS (sign-off of the top not run)
     - +15.4 (flow); flat +14.9
     - 0 (flow); flat 0
     - +7.4 (flow, fast); flat +4.7 (func), +10.1 (shift)
     - 0
     - 0 router violations
     - not judged
   * - `Release 1.1.1, third build <release_1_1_1_third_build.rst>`__
     - 50d99f0
     - reorder_part
     - scratch partition from the floorplan of 047d03e, extra M5 pair and final slew step, ``--only`` 13 groups: FAIL (port skew 76.5 ps, fast-corner slew at 8 pins up to 321.6 ps), drop, routing, DRC and slack pass
     - +6.0 (sign-off)
     - 0 (sign-off)
     - +8.4 (sign-off, fast)
     - 0
     - sign-off DRC passes
     - not judged
   * - `Release 1.1.1, third build <release_1_1_1_third_build.rst>`__
     - 471ccc2
     - reorder_part
     - scratch partition from the same placement with the cross-column step moving tree buffers to their loads, ``--only`` 13 groups: every check passes (port skew 29.6 ps, VDD drop 0.484%)
     - +6.8 (sign-off)
     - 0 (sign-off)
     - +9.8 (sign-off, fast)
     - 0
     - sign-off DRC passes
     - not judged
   * - `Release 1.1.1, fourth build <release_1_1_1_fourth_build.rst>`__
     - 9a25672
     - reorder_part
     - ``make signoff`` from a clean checkout: SIGNOFF PASS (28 passed); port skew 29.6 ps, VDD drop 0.484%
     - +6.8 (sign-off)
     - 0 (sign-off)
     - +9.8 (sign-off, fast)
     - 0
     - sign-off DRC passes
     - 4,804 (62.7%)
   * - `Release 1.1.1, fourth build <release_1_1_1_fourth_build.rst>`__
     - 9a25672
     - scamper_top
     - same run: SIGNOFF FAIL (hold at 19 ``cmd_data`` registers); flat timing fails hold on the same path, every other project check passes
     - +18.7 (sign-off); flat +9.3
     - 0 (sign-off); flat 0
     - -3.4 (sign-off, fast, TNS -37.5); flat -3.9 (func), -4.6 (shift)
     - 0
     - sign-off DRC passes
     - not judged
   * - `Release 1.1.1, fifth build <release_1_1_1_fifth_build.rst>`__
     - 5d1d24d
     - reorder_part
     - ``make signoff`` from a clean checkout: SIGNOFF PASS (28 passed), final DEF identical to the fourth build's
     - +6.8 (sign-off)
     - 0 (sign-off)
     - +9.8 (sign-off, fast)
     - 0
     - sign-off DRC passes
     - 4,804 (62.7%)
   * - `Release 1.1.1, fifth build <release_1_1_1_fifth_build.rst>`__
     - 5d1d24d
     - scamper_top
     - same run, with the reference-drift step (15.8 ps): SIGNOFF FAIL on electrical alone (one pin at 366.8 ps slow, 16 at up to 327.1 ps fast); flat timing passes
     - +23.9 (sign-off); flat +3.2
     - 0 (sign-off); flat 0
     - +8.8 (sign-off); flat +5.2 (func), +6.3 (shift)
     - 0
     - sign-off DRC passes
     - not judged
   * - `Release 1.1.1 <release_1_1_1.rst>`__ (the sixth build)
     - 4cb6528
     - scamper_top
     - ``make signoff`` from a clean checkout: SIGNOFF FAIL on routing, DRC and LVS alone (the routing stage's database written after an extraction, with no router patch left); slew, slack and every project check pass, and the partition signs off again with the same final DEF
     - +25.1 (sign-off); flat +9.2
     - 0 (sign-off); flat 0
     - +10.2 (sign-off, fast); flat +7.5 (func), +9.3 (shift)
     - 0
     - sign-off: 3,323 M3 corner-spacing and 18,775 V1 enclosure errors, among others
     - not judged
   * - `Release 1.1.1 <release_1_1_1.rst>`__
     - 5678529
     - reorder_part
     - ``make signoff`` from a clean checkout: SIGNOFF PASS (28 passed; ``--release`` 29 passed), final DEF identical to the fourth build's
     - +6.8 (sign-off)
     - 0 (sign-off)
     - +9.8 (sign-off, fast)
     - 0
     - sign-off DRC passes
     - 4,804 (62.7%)
   * - `Release 1.1.1 <release_1_1_1.rst>`__
     - 5678529
     - scamper_top
     - same run: SIGNOFF PASS (29 passed; ``--release`` SIGNOFF PASS, 30 passed); flat timing and every project check pass
     - +25.1 (sign-off); flat +9.2
     - 0 (sign-off); flat 0
     - +10.2 (sign-off, fast); flat +7.5 (func), +9.3 (shift)
     - 0
     - sign-off DRC passes
     - not judged
