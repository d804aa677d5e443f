Top level, first placement
==========================

Run with ``make place-top`` (six threads) on the partition database of
``make place-part``, both from commit e0cf4ea. The top is
synthesized with the four partitions as black boxes, read through views of
the placed partition (an abstract LEF and Liberty at three corners, each
corner written in a session of its own). Views from a placed partition have
an ideal clock and no routing, so every figure here is an estimate, and so
are the macro figures, which rest on the typical-only macro view. Timing is
the placed estimate at the slow corner in ``func`` with 5% derate, 10% on the
macros and 30 ps of setup uncertainty.

Partition before the top
------------------------

The top's first trial showed the partition's ``test_scan_en`` at 4,130 fF and
``rd_en`` at 18 fF in the views, because both fanned out inside the partition
straight from the pin. The partition's placement now puts a buffer on every
port (``buffer_ports``, and ``insert_buffer`` for the pins under case
analysis). That cost the partition 28 ps on its worst path, which now starts
at ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Before port buffers (88a487a)
     - After
   * - Setup WNS
     - +99.8 ps
     - +71.9 ps
   * - Utilization
     - 56%
     - 57%
   * - Cells, taps and macros aside
     - 11,694
     - 12,886

Result
------

From ``build/scamper_top/place/``::

    worst slack max 86.4
    tns max 0.0
    worst slack min 9.2
    Design area 36166 um^2 75% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 311.5 x 155.7 um (2:1), partitions of 71.8 x 109.4 um in a row under
       the north edge, 6.4 um channels, a 41.3 um strip
   * - Top's own cells at synthesis
     - 19,097 (17,977 without buffers), against 14,000 planned
   * - Cells after placement, taps and macros aside
     - 21,971
   * - Setup WNS, TNS
     - +86.4 ps, 0
   * - Handoff loop, head register to ``rd_en``
     - arrives at 303 to 359 ps against the partition's 500 ps budget
   * - Vt mix
     - LVT 98.5%, RVT 1.5%, SLVT 0%

The worst paths run from the ``rast_ready`` port through the output FIFO's
pop into its data registers, eight cells and about 72 um of wire, with
+86 ps. The handoff loop has over 260 ps to spare at the top, and the
partition's own side of it +74 ps.

The top's own count is above the plan's 14,000 because ABC now maps with
buffering and sizing on the merged library (13,792 cells without them), and
because the ASAP7 flops have only an inverted output, which costs an
inverter for most of the 5,950 flops. Nothing was added to reach a size.

Scan flops are in both placed netlists. The four reset synchronizer flops
keep their asynchronous clear and stay off the chains.

Not checked here: the clock tree, routing, hold at the fast corner, IR drop,
and every sign-off group after placement.

.. image:: scamper_top_place.png
   :width: 600
