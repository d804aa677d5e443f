Partition, first placement
==========================

Run on commit 88a487a with ``make place-part THREADS=8``: synthesis,
floorplan, power grid and global placement of ``reorder_part`` at full size,
``BATCH_TABLE_DEPTH`` 60. Timing is the placed estimate at the slow corner
(SS, 0.63 V, 100 C) with placement parasitics and an ideal clock, 5% derate,
10% on the macros and 30 ps of setup uncertainty. The macro figures rest on
its typical-only view, so they are estimates.

Batch-table depth
-----------------

The partition synthesizes well under the planned 20,000 cells at every
depth in the accepted range, so we took the deepest table. The counts are
from the synthesis script with LVT cells, macros and clock gates included.

.. list-table::
   :header-rows: 1

   * - ``BATCH_TABLE_DEPTH``
     - Cells
     - Flops
     - Clock gates
   * - 32
     - 10,528
     - 2,899
     - 71
   * - 48
     - 11,393
     - 3,190
     - 103
   * - 60
     - 11,984
     - 3,406
     - 127

The gap to the plan comes from the design, not from a missing function. The
batch table holds only each batch's end pointer and state-word count (the
start is the read pointer, and the sequence number is checked against a
counter that steps by four), and the primitive pipeline needs no skid buffer
because ``eng_prim_ready`` is charged for every beat in flight. We did not pad
the partition to reach the planned size.

Result
------

From ``build/reorder_part/place/``::

    worst slack max 99.8
    tns max 0.0
    Design area 4261 um^2 56% utilization.
    Sequential cell                        3406    1241.49
    Clock gate cell                         127      33.33
    Total                                 13170    4260.97

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core and die
     - 70.74 x 108.27 um core, 71.82 x 109.35 um die
   * - Utilization
     - 56% (cells, taps and macros over the core)
   * - Standard cells (no taps, no macros)
     - 11,694, of them 3,406 scan flops and 127 clock gates
   * - Setup WNS, TNS
     - +99.8 ps, 0
   * - Vt mix
     - LVT 99.6%, RVT 0.4%, SLVT 0%

The worst paths all start at ``rd_en``, the handoff loop's late input, and
end at the macros' read enables (+99.8 ps, five cells) and the batch table's
counters (+112.5 ps, eleven cells). Placed hold (-8.2 ps with an ideal clock)
is not judged before the clock tree.

Because the partition came out near 12,000 cells, its outline is about
71 x 108 um rather than the planned 81 x 124 um, and the macro columns fill
more than the southern half. The top's floorplan takes the partition's real
outline.

The floorplan check (``make check-floorplan``) passed on this database, and
``signoff run signoff/reorder_part.toml --early build/reorder_part/place.odb``
gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and
exceptions passing.

Not checked here: the clock tree, routing, hold, and every sign-off group
after placement.

.. image:: reorder_part_place.png
   :width: 300
