Release 1.1.1, first build
==========================

Commit 27ac074 repairs three faults of release 1.1 and nothing else: the
reorder buffer's ready now lets the last free entry be used, ``STATUS``
takes ``BIST_DONE`` and ``BIST_FAIL`` from one capture on the APB side, and
every mode file gives the register files an early check derate of 1.10,
so that hold at their pins is checked against 55 ps plus the 8 ps
uncertainty. The flow is release 1.1's. We started ``make signoff
SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of 27ac074
with an empty build folder at 23:46, and ran the partition's
``signoff run signoff/reorder_part.toml --release`` as soon as the
partition was routed. The partition failed sign-off, and the top's routing
stage was stopped in its second detailed route at 02:12, because a
partition that fails would have to be built again, and the top with it. No
level of this build is signed off, and release 1.1 stays the released
design.

The partition
-------------

The partition came out byte for byte as in a scratch build of the same code
an hour earlier (same ``route.odb``). Its flow figures were close to release
1.1's, but sign-off found three classes of miss:

.. code-block:: text

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 37 pins over; worst _12149_/A1 0.453 ns (at most 0.32)
    FAIL  slack        48 of 54 items passed
            fail hold/func/FF: -0.007601 ns (at least 0), test_scan_in[2] to rd_data[131]$_DFF_P_/SI
    FAIL  clocks       12 of 15 items passed
            fail slew/func/TT: 113.02 ps (at most 60), bat_gap[7]$_DFF_P_/CLK; 9 of 3406 pins over
    FAIL  record       26 of 27 items passed
            fail wire_length_um: 1.699e+05, recorded as 1.617e+05 (within 3.23e+03)
    SIGNOFF FAIL reorder_part (not signed off): 25 passed; failed: slack, clocks, electrical, record

The 37 slew misses are one net. ``place1676``, a ``BUFx8`` that placement's
repair put on the read-select net of the bank multiplexers, drives 51
``AO22`` inputs spread over 31 by 10 um. The flow's own final report counted
the same 37 pins ("37 slew or capacitance violations at the slow corner").
The ECO's second round found the driver over the limit and gave it the next
stronger cell only (``BUFx5`` to ``BUFx8``), which took the slew from 494.8
to 453.0 ps. Placement's repair limits wire length (60 um) but not fanout,
and neither Liberty nor the SDC sets a fanout limit.

The clock-slew miss is a leaf of the gated descriptor clock
``u_link.desc_clk``. Its ``BUFx12`` stands at (42.8, 95.6) um beside four
``eng_bat_data`` flops, and the tree builder put eight ``bat_gap`` flops at
(21.7 to 24.1, 31.6 to 38.3) um on the same leaf, 63 um away. The clock-tree
stage moves loads only across the middle macro columns, so it left them.

The hold miss is the scan input of chain 2. Sign-off counts the port
budgets from ``u_prim.stage2_body[35]``, at 155.1 ps at the fast corner,
while ``rd_data[131]`` takes its clock at 183.2 ps, and the path from
``test_scan_in[2]`` carries 33.6 ps (two hold buffers and the port buffer).
The flow's ECO read its constraints right after the routed database and
before the extraction, so it chose the budgets' register with no wire
parasitics. On the same database, timed with the extracted wires, the path
reads +18.5 ps with the constraints read first and -8.2 ps with them read
again after the SPEF, which is what sign-off does.

The ``record`` miss compares with release 1.1's recorded figures, which
``--record`` renews in ``make signoff``; the partition's wire grew by 5%.

Every other check of the partition passed, among them the bench on the RTL
and the netlist (13 runs, ``+test=reorder_fill`` among them), equivalence,
crossings, DRC, LVS and IR drop. Setup passed at +2.3 ps. Power was
23.304 mW (release 1.1: 23.127 mW).

Hold at the register-file pins
------------------------------

``make measure-macro-hold`` (commit 775a462) on this partition gives the
worst register-file input at +9.8 ps, with the derated requirement in the
library hold time line::

    measure: macro hold, 8 register files, worst 9.8 ps at u_buffer.u_bank1_slice2.u_macro/wdata_in[36]
      ...
      161.5 ^ u_buffer.u_bank1_slice2.u_macro/wclk (fakeregfile_128x64)
        8.0  169.5   clock uncertainty
       -7.3  162.3   clock reconvergence pessimism
       55.0  217.3   library hold time
             217.3   data required time
            -227.1   data arrival time
        9.8   slack (MET)

The partition placed 1,535 hold buffers at the clock tree, 454 at global
route and 302 in the ECO, 2,291 in all (release 1.1: 2,335).

The top
-------

The top ran on this partition's views from synthesis into its routing
stage.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
     - Hold buffers
   * - clock tree
     - +6.3 ps
     - +10.0 ps
     - 2,427
   * - global route, before and after repair
     - -99.9, +3.7 ps
     - -37.9, +7.8 ps
     - 4,873
   * - first detailed route, before and after repair
     - -56.0, +22.2 ps
     - -34.9, -0.7 ps (``RSZ-0064``)
     - 3,015

Release 1.1's build placed 282 hold buffers after its first detailed route;
this one needed 3,015 for 1,114 endpoints, the worst at
``u_part3/eng_prim_valid``. The incremental global route after that repair
ended with congestion (``GRT-0115``), and the second detailed route stood
at 26,154 violations after four rounds when it was stopped, where the first
had reached 3,116 after three. Timed on the first detailed route's database
and SPEF with the constraints read afresh, the worst hold is -10.1 ps at
``u_part3/eng_prim_valid`` before the flow's extra hold uncertainty on the
partitions' clock pins, and sign-off's budget register there
(``u_merge.u_output_fifo.gen_ring[0].entry[305]``) takes its clock at
365.6 ps at the fast corner, against a register mean of 414.0 ps on the
global-route wires. The top's registers thus came out earlier against the
partitions after detailed routing than the balance at global route had
placed them. Why the shift is larger than in release 1.1's build was not
found.

One more fault was seen: the incremental global route wrote its congestion
report into the checkout under a name of unreadable bytes instead of
``route/congestion_detailed.rpt``. The file was moved into the build folder.

The partition with three flow changes
-------------------------------------

Three flow changes answer the partition's misses:

* placement's electrical repair also holds fanout to 24
  (``flow/place.tcl``);
* the clock-tree stage gives leaf loads more than 30 um from their buffer a
  leaf buffer of their own, fed from the same parent net
  (``flow/cts.tcl``; replaced after this build, see below);
* both ECO rounds read the constraints again after reading the extracted
  wires, so that their hold repair counts the port budgets from the register
  that sign-off will pick (``flow/scripts/eco_route.tcl``,
  ``flow/scripts/eco_incremental.tcl``).

A scratch build of the partition with them (same RTL and constraints, run by
``make route-part part-views`` and ``signoff run
signoff/reorder_part.toml``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 27ac074
     - With the three changes
   * - setup after placement (estimates)
     - +54.7 ps
     - -21.0 ps (84 fanout repairs)
   * - setup at global route, after hold repair
     - -15.6 ps
     - -69.2 ps
   * - ECO, setup before repair
     - -12.9 ps
     - -9.7 ps, once the constraints are read again
   * - sign-off setup, hold
     - +2.3, -7.6 ps
     - +8.4, +9.5 ps
   * - sign-off slew over 0.32 ns
     - 37 pins, 0.453 ns
     - 1 pin, 0.3235 ns (``_11495_/A``)
   * - sign-off clock slew
     - 113.02 ps at 9 pins
     - passes (four leaf buffers added)
   * - sign-off port skew at the slow corner
     - passes
     - 56.4 ps at ``u_prim.stage2_body[136]``, against 50 ps
   * - hold buffers
     - 2,291
     - 2,668
   * - verdict
     - FAIL: slack, clocks, electrical, record
     - FAIL: clocks, electrical, record

The top on these views, run by ``make route-top`` as far as the repair after
its first detailed route and then stopped for the landing, repeated the
top's pattern of the build of 27ac074:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
   * - clock tree
     - +3.1 ps
     - +9.0 ps
   * - global route, before and after repair (4,684 hold buffers)
     - -186.0, -55.7 ps
     - -38.7, +10.1 ps
   * - first detailed route (0 router violations), before and after repair
     - -142.2, +29.2 ps (worst before at ``u_merge.head_seq_plus[3]``)
     - -21.0, -3.0 ps at 1,074 endpoints, area +0.3% (``RSZ-0064``)

After detailed routing the paths from the partitions into the top's
registers lose setup and the engine-link paths into the partitions lose
hold, in both builds, which is what a top register tree that runs earlier
against the partitions' clock pins than on the global-route wires gives.
Release 1.1's build lost far less at this point. The cause is the next
thing to read.

The constraints read again after the extraction moved the ECO's port
budgets enough to remove most of the apparent setup miss at the start of
the ECO as well (-87.6 ps with the first reading, -9.7 ps after it). The
new misses are one pin 3.5 ps over the slew limit after the ECO's second
round, whose driver upsizing takes one size step only, and one port
register 6.4 ps beyond the skew limit, whose cause was not read.

Far sinks at both levels
------------------------

The partition's own far-load buffers repeated in another form what the top
already had: its far-sink step, which moves a register more than 40 um from
its leaf to a nearer leaf of the same tree, or else moves the leaf buffer to
the centre of its sinks. That step is now ``flow/scripts/far_sinks.tcl``,
run by both clock-tree stages, and a leaf whose moved register is still more
than 40 um away is centred too. In the partition the nearest other leaf of
the descriptor clock stood 50 um from the ``bat_gap`` flops, and the centred
leaf reaches its farthest sink at 26.1 um. A scratch build of the partition
from its clock tree on (placement as above) then gave:

.. code-block:: text

    PASS  slack        54 of 54 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row reorder_part:electrical: remove the row
    OPEN  clocks       12 of 15 items passed
            fail slew/func/TT: 106.1 ps (at most 60), rd_data[351]$_DFF_P_/CLK; 1 of 3406 pins over
    OPEN  record       26 of 27 items passed

Setup is +4.5 ps and hold +9.9 ps, no pin is over the slew limit, and port
skew passes. The electrical row was removed from the pending list. One
``rd_data`` register's clock slew is the partition's last miss in this
build, and its cause was not read.

