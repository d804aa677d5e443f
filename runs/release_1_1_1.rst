Release 1.1.1
=============

Release 1.1.1 is commit 5678529. It repairs three faults of release 1.1
and one constraint weaker than the specification, and adds no feature:

* ``engN_prim_ready`` no longer falls with one reorder entry free when the
  last beats taken were culled (bench run ``+test=reorder_fill``);
* a read of ``STATUS`` shows ``BIST_DONE`` only together with its
  ``BIST_FAIL``, ``BIST_RUNNING`` falls as ``BIST_DONE`` rises, and the
  first read after an APB reset alone shows the finished BIST (``make
  control-crossing`` and bench run ``+test=bist``);
* every mode file of both levels gives the register files an early check
  derate of 1.10, so that hold at their inputs is checked against 55 ps
  plus the 8 ps uncertainty;
* the comment on the splitter's ``retired`` count says what it counts.

The tests of the first two items fail on release 1.1's RTL: commit
27ac074 gives ``+test=reorder_fill`` and ``make control-crossing`` on
48bcacc's units, and run record Release 1.1.1, third build the ``bist``
run's APB resets on the earlier RTL. The flow changes that the
repairs needed were made and judged in six builds from a clean checkout
before this one (run records Release 1.1.1, first to fifth build, and
The sixth build below); none of them was signed off.

Its figures come from one ``make signoff SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` from a clean checkout of 5678529 with an empty
build folder, started at 00:37 and finished at 03:26 (2 h 49 min), followed by
``signoff run signoff/NAME.toml --release`` at both levels, ``make
measure`` and ``make measure-macro-hold`` on the same build folder. The
partition's final DEF is byte for byte that of the fourth, fifth and sixth
builds. The partition's ``--release`` run went as soon as its final
database was written (01:24 to 01:50, 3 cores). The top's ran once the
make's own top sign-off had begun: started at 02:47 on 3 cores, it was
stopped at 03:24 with 21 checks passed and none failed, and run again
from the start on 11 cores (03:24 to 03:43), since on 3 cores its DRC
would have run past the time left.

* **SIGNOFF PASS at both levels**: ``reorder_part`` 28 checks passed and
  ``scamper_top`` 29 checks passed in the ``make signoff`` run; the
  ``--release`` runs gave SIGNOFF PASS for ``reorder_part`` (29 passed) and
  SIGNOFF PASS (30 passed) for ``scamper_top``.
* **Flat timing passes in every mode and corner** (``make flat-timing``):
  setup +9.2 ps at the slow corner in func and bist (``u_part1``'s
  ``rd_lane_valid[0]`` into ``u_merge.west_data[248]``), +738.1 ps in
  shift; hold +7.5 ps at the fast corner in func and bist and +9.3 ps in
  shift, +27.9 and +32.6 ps at the slow corner.
* **The top's Liberty model agrees with flat timing** (``make
  liberty-vs-flat``): setup +7.0 ps at ``apb_pready`` and hold -14.8 ps at
  ``test_scan_out[6]`` at the slow corner, +4.6 ps at ``rast_data[204]``
  and -6.6 ps at ``test_scan_out[5]`` at the fast corner, against 20 ps.
* **Every other project check passes** (``make checks``): four-state reset (34 control
  outputs, none unknown in 401 cycles after reset), scan shift (17 chains,
  0 failed), memory BIST on the netlists (done 787 cycles after the start,
  fail map 0), the IR split (2.06% VDD and 2.14% VSS at the partition cells
  at 1.25 times the virus power, against 3%), the targets (SLVT 0.7% and
  0.6%, partition utilization 62.7%, channels 6.372 um), the pin edges of
  both hand-off LEFs (2,423 and 1,179 pins, none off its planned edge) and
  the BIST status crossing (3,000 trials, 44,784 ``STATUS`` reads).
* The throughput is 2.000 primitives a cycle with 0 bubble cycles at batch
  boundaries, and the read latency 5 cycles at most (bench run
  ``+test=workload`` in the sign-off runs' bench).

.. image:: release_1_1_1.png

The routed ``scamper_top`` of this build (``scripts/layout_png.py`` on
``build/scamper_top/final.odb``), drawn as in release 1.1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``make signoff`` run)
     - reorder_part
     - scamper_top
   * - setup, slow
     - +6.8 ps
     - +25.1 ps (``u_part3/pair_ready`` into ``u_merge.head_seq[2]``)
   * - hold
     - +9.8 ps (fast)
     - +10.2 ps (fast, func and shift)
   * - port skew (slow), clock slew (typical)
     - 29.6 ps, 39.4 ps
     - 42.2 ps, 23.9 ps
   * - worst signal slew, slow corner (limit 320 ps)
     - 318.9 ps
     - 301.0 ps
   * - static IR drop, VDD and VSS
     - 0.484%, 0.546%
     - 1.163%, 1.169%
   * - placed cells, utilization (``make targets``)
     - 16,631, 62.7%
     - 32,151, 66%
   * - hold buffers (``make measure``)
     - 2,028
     - 6,978
   * - routed wire (sign-off)
     - 171,728 um
     - 507,210 um

The top's routing stage took one repair round. Its drift step found the
routing stage's reference register for the ``clk`` inputs 15.8 ps late on
the extracted routes (15.4 ps on the round's own routes) and gave those
inputs' 307 registers that much more hold uncertainty; the slew step put a
``BUFx8`` before 15 far loads of ``wire6834`` and stepped ``place5199``
from ``BUFx3`` to ``BUFx10``, after which the stage read::

    route: after the first round 0 pins over the slew or capacitance limit, setup 10.1 ps, hold 9.7 ps, 0 clock delay buffers wanted

so no second round ran, and the stage kept its routes as written before
the last extraction (``route.odb`` equal to ``route_round1.odb``; 56,684
patch rectangles in the final database's wires).

Hold at the register-file macros
--------------------------------

``make measure-macro-hold`` times every register file's inputs at the fast
corner on the final SPEF with the functional SDC, which carries the early
check derate. The worst input of each level::

    measure: macro hold, 8 register files, worst 10.6 ps at u_buffer.u_bank0_slice2.u_macro/wdata_in[52]
    measure: macro hold, 4 register files, worst 21.2 ps at u_state_fifo.u_row1_slice1.u_macro/raddr_in[5]

The partition's worst path, with the macro's 50 ps hold requirement
derated to 55 ps (``build/checks/measure/macro_hold_part.txt``)::

    Startpoint: u_buffer.u_bank0_slice2.wr_data[52]$_DFF_P_
    Endpoint: u_buffer.u_bank0_slice2.u_macro
    Path Type: min
       0.5  160.6 ^ u_buffer.u_bank0_slice2.wr_data[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      29.8  190.4 v u_buffer.u_bank0_slice2.wr_data[52]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       5.4  195.9 ^ _10700_/Y (INVx1_ASAP7_75t_L)
      20.8  216.7 ^ _10701_/Y (AO21x1_ASAP7_75t_L)
       0.8  217.5 ^ u_buffer.u_bank0_slice2.u_macro/wdata_in[52] (fakeregfile_128x64)
            217.5   data arrival time
       8.4  143.9 ^ u_buffer.u_bank0_slice2.u_macro/wclk (fakeregfile_128x64)
       8.0  151.9   clock uncertainty
       0.0  151.9   clock reconvergence pessimism
      55.0  206.9   library hold time
            206.9   data required time
      10.6   slack (MET)

The macro's clock pin takes the edge 16.7 ps before the register that
feeds it, and the 63 ps that the plan asks for (55 ps derated and 8 ps of
uncertainty) are met with 10.6 ps to spare.

The sixth build
---------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` from a clean
checkout of 4cb6528 (the fifth build's flow with the slew step in the top's
repair rounds, and ``signoff/pending`` removed) with an empty build folder
ran from 22:18 to 00:36. The partition's final DEF came out byte for byte as
in the fourth and fifth builds, and it signed off again (28 passed). The
top's repair cleared the slew misses of the fifth build in its first round
(``route/`` log of the routing stage)::

    repair1: round 1, BUFx8 for 15 pins of wire6834 (BUFx16f_ASAP7_75t_R)
    repair1: round 1, place5199 BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
    repair1: round 4, place5199 BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L
    route: after the first round 0 pins over the slew or capacitance limit, setup 10.1 ps, hold 9.7 ps, 0 clock delay buffers wanted

With nothing left for a second round, the routing stage wrote its database
straight after the extraction that had decided this. The top's sign-off
then passed electrical (19 of 19), slack (setup +25.1 ps, hold +10.2 ps),
clocks (port skew 42.2 ps), IR drop (1.163% and 1.169%) and every other
check but three::

    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 22.023 um, ...
    FAIL  routing      5 of 22 items passed
            fail rules/Corner_Spacing/M3: 3323 in .../routing/violations.txt: ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 9 items passed
            fail rule/V1.M2.EN.2: 18775 of 'enclosure of V1 by M2 on one side : 5nm' ...
    SIGNOFF FAIL scamper_top (not signed off): 26 passed; failed: routing, drc, lvs

The router had ended with 0 violations. Counted on the databases, the
routed database before the extraction (``route_detailed.odb``) holds 56,392
patch rectangles in its wires and the stage's ``route.odb`` none, while the
fifth build's ``route.odb``, written after a second round's detailed route,
holds 56,740. The fifth build had run the second round, whose router call
lays the patches again, so the order had not shown there. The stage now
writes ``route_round1.odb`` before that extraction and keeps it as
``route.odb`` when no second round follows (commit 5678529; Top-level
flow, Repair after detailed routing). Flat timing and every project check of this build passed
(flat setup +9.2 ps, hold +7.5 ps func and +9.3 ps shift at the fast
corner).

Not run for this build
----------------------

``make mutant-proofs`` (the formal proofs of the surviving mutants) and
``make model`` (the protocol models) were not run on this commit; the RTL
is that of the earlier builds of these repairs. Sign-off's own mutants
check passed at both levels, with the survivors that it lists in its notes
(``reorder_part`` 12, 15 and 106, ``scamper_top`` 12, 91 and 96). Chapter
Verification, Mutants takes up five of them by name; the partition's
survivor 15 (``|count[ENTRY_WIDTH-1:2]`` stuck at 1 in ``view_fresh``) is
listed there only in another form (``last`` forced to 0 in
``view_fresh``), and was not compared with it here. ``make handoff`` ran inside
``make signoff``, since the Liberty check reads its models.
