Power-virus IR report
=====================

Scamper-PD draws its worst static current when all four partitions write a
primitive every cycle while the head partition reads both banks, and the
state FIFO reads and writes. This page gives the power of that workload at
each level, the grids that carry it and the static drop they leave, from
the sign-off runs of the release build (run record Release 1.0, commit
821b84c), with ``-D virus_head=N --only power,ir`` for the heads other than
``u_part0``.

Every power figure below counts each ``fakeregfile_128x64`` at 1.2 mW, the
statement of work's estimate for one read and one write per cycle, and the
macros' timing rests on their typical-only Liberty view. Every power and
drop figure is therefore an estimate.

Workload
--------

The workload run of the testbench (``+test=workload``, chapter
Verification, Power virus) builds the condition four times, with
``u_part0`` to ``u_part3`` as head in turn. Each window is 200 cycles, which
is as long as the head can keep reading both banks while it gains only one
entry a cycle (design review R10).

.. list-table::
   :header-rows: 1

   * - Head
     - Window (ns)
     - Used by
   * - ``u_part0``
     - 1,651.5 to 1,851.5
     - partition sign-off, top sign-off
   * - ``u_part1``
     - 3,006.5 to 3,206.5
     - top, ``-D virus_head=1``
   * - ``u_part2``
     - 4,361.5 to 4,561.5
     - top, ``-D virus_head=2``
   * - ``u_part3``
     - 5,716.5 to 5,916.5
     - top, ``-D virus_head=3``

Sign-off annotates the activity of the window on the final netlist of each
level. It annotated 100% of the partition's 56,003 pins and 100% of the
top's 107,065 pins. The activity comes from a run without cell delays, so
glitch power is left out.

Power
-----

Power is at the typical corner, at 1.0 GHz, over the window with
``u_part0`` as head.

.. list-table::
   :header-rows: 1

   * - Group
     - Partition (mW)
     - Top (mW)
   * - Macros (1.2 mW each, estimate)
     - 11.27 (8 macros)
     - 97.91 (4 FIFO macros and the 4 partitions at 23.13 mW each)
   * - Clock
     - 3.52
     - 5.51
   * - Registers
     - 4.19
     - 7.85
   * - Logic
     - 4.15
     - 12.58
   * - Total
     - 23.13
     - 123.85
   * - Leakage, included above
     - 1.05
     - 0.55

The top counts every partition at the head partition's 23.13 mW, in every
window, so the partitions are counted at the virus's worst. With the other
partitions as head the top's total is 123.9, 122.1 and 122.1 mW.

Grids
-----

The derivations are in Partition flow, Power grid, and in Top-level flow,
Power grid and Bumps. In short:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width and pitch
     - Role
   * - partition
     - M1, M2
     - 0.018 um on every row
     - cell rails, via stacks to M5 every 5.4 um
   * - partition
     - M5
     - 0.12 um pairs, 5.4 um pitch, clear of macro pin edges
     - rails to M6; the macros' own pairs 1.5 um inside each macro
   * - partition
     - M6
     - 0.288 um pairs, 5.4 um pitch
     - the partition's VDD and VSS pins
   * - top
     - M1, M2, M5, M6
     - as the partition, M5 at 2.7 um
     - strip and north margin
   * - top
     - M7
     - 0.544 um, 5.4 um pitch
     - whole die, landing on the partitions' M6 pins
   * - top
     - M8, M9
     - 1.9 um, 6 um pitch
     - whole die, power only; M9 under the bumps

The bumps form a 50 um checkerboard over the die, 14 VDD and 14 VSS, and
sign-off takes three points under each bump on its M9 straps as ideal
sources (103 VDD and 114 VSS points). The partition is analysed with ideal
sources at its M6 pins.

Static drop
-----------

The statement of work allows 3% per rail at 1.25 times the virus power.
Static drop scales with current, so that is 2.4% at the virus's own power,
shared as 0.6% for the partition (its pins to its cells) and 1.8% for the
top (bumps to the partition pins and to its own cells).

.. list-table::
   :header-rows: 1

   * - Level, head
     - VDD
     - VSS
     - Share
   * - partition, ``u_part0``
     - 0.474% (3.32 mV at ``delaybuf_12_clk``)
     - 0.439% (3.07 mV at a read-data clock buffer)
     - 0.6%
   * - top, ``u_part0``
     - 1.193% (8.35 mV at buffer ``wire6609``, (216.1, 53.2) um)
     - 1.159% (8.11 mV at ``u_part3``'s pins)
     - 1.8%
   * - top, ``u_part1``
     - 1.190% (8.33 mV, same buffer)
     - 1.158%
     - 1.8%
   * - top, ``u_part2``
     - 1.173% (8.21 mV, same buffer)
     - 1.158%
     - 1.8%
   * - top, ``u_part3``
     - 1.183% (8.28 mV, same buffer)
     - 1.158%
     - 1.8%

The drops of the two levels add only at the partitions, so ``make
ir-split`` reads the top's voltage map at each partition's pins apart from
its own cells, adds the partition's own drop and scales the sum by 1.25.

.. list-table::
   :header-rows: 1

   * - Rail
     - At the partition cells, 1.25 times
     - At the top's own cells, 1.25 times
   * - VDD
     - 2.038% (``u_part2`` pins 1.156% + partition 0.474%)
     - 1.492% (``wire6609``)
   * - VSS
     - 1.997% (``u_part3`` pins 1.159% + partition 0.439%)
     - 1.190% (the clock tap buffer beside the west FIFO macros)

With each of the other heads the worst sum is 2.038%, 2.032% and 2.032%.
Every rail at every head is within 3%.

.. image:: ../runs/release_1_0_vdd.png

The top's VDD map with ``u_part0`` as head, 0 to 10 mV. The partitions are
drawn by their pins only, and the drop inside them is the partition's own
map.

.. image:: ../runs/release_1_0_part_vdd.png

The partition's VDD map, 0 to 5 mV (run record Release 1.0).

Not analysed
------------

The report is static. Dynamic drop, current density and electromigration
were not analysed, and neither were the package and bump resistance, since
the bumps are ideal sources. The macros' inner grid is not modelled: the
register file's view has no layout, so its current enters the grid at its
supply pins. The macro power itself is the 1.2 mW estimate.
