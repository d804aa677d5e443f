Release 1.1, closure build
==========================

This record covers the work toward release 1.1 on the misses that release
1.0 left to flat timing and to the top's Liberty model. It is not a release
run. The closure build ran the top from its clock tree at the code of commit
0582e15 with ``make route-top`` (``TOP_THREADS=12``), on the routed partition
of release 1.0 (rebuilt at b90a673 with release 1.0's figures) and on the
synthesis, placement and scan of a first build (below). It reached detailed
routing and its extraction, and ``make flat-timing`` ran on that routed
database before repair. The first repair round after detailed routing
finished; the second round, the final
database, the hand-off views, ``make liberty-vs-flat``, ``make signoff``
from a clean checkout and the ``--release`` runs were not reached in this
work, so release 1.1 is not out and release 1.0 stays the latest release.

What was read first
-------------------

The partition of release 1.0, timed alone at the slow corner with its
``func`` constraints, gives the hand-off loop's two halves their inside
share::

    pair_ready$_SDFF_PN0_/CLK  341.7   (reference register 308.7)
    pair_ready (out)           575.1   slack +103.5 against 600 ps outside
    rd_en -> u_bank0_slice1/ren_in     slack  +20.4 against 500 ps outside

In the top, timed through the partition's views on the extracted wires
before repair (a rebuild of release 1.0's code), the half from
``pair_ready`` is the worst path of the design and the half back through
``rd_en`` has room::

    u_part0/pair_ready -> u_merge.head_seq[7]      -25.6 ps
    u_part0/pair_ready -> u_part0/rd_en (view)    +163.1 ps

The partition's registers take ``clk`` later than the top's at the slow
corner. The routing stage balanced them at the fast corner alone, with
``BUFx4`` delay buffers that take about 1.9 times as long at the slow corner
as at the fast one, against 1.53 times for the register tree. ``u_part0``,
behind the most of them, came out 27.0 ps late at the slow corner in the
rebuild and 40.2 ps late in the first build below, while within 6 ps at the
fast corner.

A partition's own hand-off ports
---------------------------------

The first attempt raised the partition's output budget on ``pair_ready``
and ``last_pair`` from 600 to 700 ps, so that the partition would bring the
two registers nearer their pins. The partition was rebuilt from its
floorplan. Its timing ECO stopped on ``GRT-0703`` at the first setup move,
and with buffer removal left out of that repair it finished, but the gain
was small and the closure was lost:

.. list-table::
   :header-rows: 1

   * - Partition
     - 600 ps (release 1.0)
     - 700 ps
   * - ``pair_ready`` clock
     - 341.7 ps
     - 370.6 ps
   * - clock to pin
     - 233.4 ps
     - 189.6 ps
   * - pin against the reference register
     - 273.5 ps
     - 259.6 ps
   * - ``rd_en`` to the macro read enable
     - +20.4 ps
     - +7.5 ps
   * - port skew (``signoff --only clocks``)
     - 47.8 ps, pass
     - 76.4 ps, FAIL, 202 of 1,193 port registers over 50 ps

The new placement gave the registers' tree one more balancing buffer, so
``pair_ready`` left its pin only 14 ps sooner against the partition's mean
while the tree spread beyond the port skew limit. The partition was put back
to release 1.0 (constraints and ECO unchanged), and the loop was closed from
the top.

The top's first build
---------------------

The first top build had the partitions' extra hold uncertainty, the port
buffers beside their pins and the wider FIFO tap search of 0582e15, but not
yet the loop registers' skew or the balance on both corners. Placement moved
2,400 port buffers beside their pins (setup +149.2 ps after placement,
against +150.3 ps in release 1.0). At the clock tree the FIFO macro pins
came out 22.3 to 34.5 ps before the registers' mean at the fast corner
(release 1.0: 4.3 to 27.9 ps), against the planned 30 ps. The build was
stopped by the kernel in its first repair round, out of memory with a second
top build in detailed routing.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
     - Notes
   * - clock tree
     - +26.7 ps
     - +8.2 ps
     - every FIFO tap within 8 ps of its target
   * - global route, before and after repair
     - -237.2, -25.5 ps
     - -40.4, +13.8 ps
     - ``u_part0`` 40.2 ps after the register mean at the slow corner,
       5.7 ps at the fast corner
   * - detailed route, extracted
     - -85.7 ps
     - -3.5 ps
     - the 15 worst endpoints all ``head_seq`` and ``head_seq_plus``, from
       ``u_part0/pair_ready``; ``u_part0/clk`` at 437.3 ps behind eleven
       ``BUFx4`` delay buffers

The closure build
-----------------

The closure build adds the loop registers' skew and the balance on the mean
of both corners. At the clock tree the 51 top registers that the
partitions' ``pair_ready`` and ``last_pair`` reach, on 18 leaves, moved from
552.6 to 583.6 ps to 588.9 to 613.7 ps at the slow corner, against a target
of 594.5 ps (the register mean plus 25 ps). The balance after global routing
left the partitions' registers at -3.9 to +6.8 ps against the register mean
at the slow corner and -9.1 to +14.6 ps at the fast corner (release 1.0's
rebuild: -13.4 to +27.0 and -4.8 to +4.2 ps).

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
     - Notes
   * - global route, before and after repair
     - -255.4, +15.9 ps
     - -37.5, +9.3 ps
     - release 1.0: -306.8, +10.1 and -40.3, +12.4 ps
   * - detailed route, extracted
     - -17.4 ps
     - -7.2 ps
     - 0 router violations; release 1.0: -24.4 ps and 0.0 ps
   * - flat timing on the routed database, before repair
     - -26.9 ps (TNS -317.2 ps), func and bist
     - func and bist +5.1 ps, shift +7.1 ps
     - shift slow +27.5 ps of hold, +760.4 ps of setup
   * - first repair round's routes, extracted
     - +5.5 ps
     - +6.5 ps
     - through the views; the second round was running when this work
       stopped, and flat timing was not run on these routes

Flat timing before repair is thus within 10 ps of the top's own figure
through the views (-17.4 ps), and the worst path is still the loop half from
``u_part0/pair_ready`` to ``u_merge.head_seq[1]``::

    u_part0/pair_ready$_SDFF_PN0_/CLK    760.0   (derated, slow)
    u_part0/pair_ready$_SDFF_PN0_/QN     880.3   120.3 ps, 136.6 ps slew
    data arrival                        1615.2
    u_merge.head_seq[1]/CLK             1645.9   (after the loop skew)
    slack                                -26.9

The partitions' registers took ``clk`` at 654.8 to 786.6 ps and the top's
at 590.6 to 740.3 ps at the slow corner. The skew moved the capture 27 to
54 ps later and the balance brought ``u_part0`` 33 ps earlier, and the
route repair that follows took release 1.0 from -24.4 to +3.1 ps through the
views. Whether it closes flat timing here was not reached. The shift hold
miss is closed before repair: the partitions' extra hold uncertainty put
hold delay on the input paths, and the worst hold across the boundary in
shift is +19.8 ps at the fast corner.

Repeatability
-------------

The rebuild of release 1.0's code in this work repeated release 1.0 through
global routing (placement +150.3 ps, clock tree +25.3 ps and +9.8 ps,
global route -306.8 to +10.1 ps of setup and -40.3 to +12.4 ps of hold) and
then differed in detailed routing: -25.6 ps of setup and +0.7 ps of hold on
the extracted wires, against -24.4 and 0.0 ps in the release build and
-25.9 and +0.5 ps in the rebuild at b90a673. Three routings of the same
global routes at 12 threads gave three results, so the first step that
diverges is OpenROAD's detailed router. The routing stage now writes
``route_global.odb`` ahead of it, which lets two builds be compared at the
router's input. The spread between builds at sign-off, 0.2 ps of setup,
0.5 ps of hold and 4.7 ps of flat hold in shift, is well inside the margins
above.

Not run
-------

The closure build's second repair round, its final database and GDS, flat timing on the final netlist, the hand-off views and
``make liberty-vs-flat``, ``make signoff`` from a clean checkout, the
``--release`` runs, sign-off of the top (``signoff run``), the IR split, scan
shift, BIST and X checks on the new netlist, and the clock arrivals at the
typical corner were not run. No layout picture of this build was made. The
partition is release 1.0's, whose sign-off stands.

The early Liberty model was tried on the partition's final database alone:
against the partition's own netlist with the same plain constraints, the
worst hold slack that the model gives over flat timing fell from +18.1 ps
(``rd_data[13]``) to +6.7 ps. The outputs whose buffer drives a long wire to
the pin (``rd_data[225]``, 84.2 ps of wire) stay 28.4 ps optimistic in setup
and become 28.9 ps pessimistic in hold, which is why the top's port buffers
now stand beside their pins. The top's ``rst_n`` difference (+42.3 ps in
release 1.0) was not traced to its piece.
