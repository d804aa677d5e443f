Partition, first routing
========================

Run with ``make route-part THREADS=8`` with the scripts of commit b8b0ca2: scan
stitching, clock tree, timing repair at both corners, global and detailed
routing, fill and GDS of ``reorder_part``, starting from the placed database
(+71.9 ps at the slow corner, 57% utilization). Timing is read with both corners loaded (slow SS 0.63 V
100 C, fast FF 0.77 V 0 C), 5% derate, 10% on the macros and the
specification's 30 ps and 8 ps of uncertainty. Every figure that rests on the
register file's typical-only view is an estimate.

Clock tree and hold
-------------------

The first tree ran out of hold buffers::

    [INFO RSZ-0032] Inserted 3143 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

with -61 ps left at the fast corner. Three causes showed in the tree's
arrivals (fast corner, placement parasitics):

* The builder's latency balancing put five ``delaybuf`` buffers ahead of the
  free registers' tree, which then arrived at about 220 ps against a mean of
  178 ps. ``report_clock_skew`` gave 312 ps of skew.
* The macro clock pins had been hung on a level-two tree net by its driver's
  arrival alone. The 71 ps of wire and pin load behind it made the macros
  late, not early (``wclk`` at 246 ps, with the write data flops at 151 ps,
  -97 ps of hold at ``wdata_in``).
* The chains were a plain serpentine, so most links crossed between leaves
  of different clock gates.

The clock stage now trims the balancing chains by measured arrival (three
buffers removed), gives each macro a ``BUFx12`` of its own fed from the
ungated tree net that lands it about 30 ps early, corrected twice from the
arrival it gets, and the chains keep each gate's flops together. Hold
buffers after the tree fell to about 1,000 (1,935 once the BIST paths were
timed as well, below), with no miss at the margin.

False paths from the mode pins
------------------------------

The flow releases the case analysis on ``test_mode``, ``test_scan_en`` and
``bist_mode`` so that repair sees the shift and BIST paths. The first routing
run then read -427 ps at global route, from ``bist_mode`` through the BIST
multiplexers into ``wdata_in`` at 1 GHz::

    500.0  828.8 v input external delay
    ...
    -119.7   slack (VIOLATED)

These pins never switch at speed, so the flow now gives paths from them ten
cycles for setup and keeps their hold check on the launching edge. The same
run showed the macro clock buffer (then ``BUFx4``) driving the two 25 fF clock
pins with a 165 ps slew at the slow corner, over the sign-off limit for clock
pins. It is now a ``BUFx12``.

Global route and hold
---------------------

Global routing on M2 to M6 needed 40 of its 50 extra rounds to reach zero
overflow (7 minutes), with M3 the busiest layer::

    M3              190197        116953           61.49%             0 /  0 /  0
    Total           766627        319928           41.73%             0 /  0 /  0

Setup held at +11.6 ps with global-route parasitics, but hold fell to
-39.1 ps after 79 more hold buffers (``RSZ-0064``). The misses are write
data flops of bank 1, captured on a clock gate's branch whose level-two net
reads 53 fF and about 140 ps of wire at global route against a few ps at
placement::

    53.3   10.8   23.0  160.8 ^ clkbuf_2_0__f_u_prim.u_wr1_gate.gated_clk/Y
     9.5   22.1  161.3  322.0 ^ clkbuf_leaf_34_u_prim.u_wr1_gate.gated_clk/Y
                             -39.1   slack (VIOLATED)

That net is detoured in the congested global route. The fix (routing the
clock nets first or giving them M3, and keeping the tree's level nets short)
has not been tried yet.

Detailed routing
----------------

Detailed routing converges but slowly. Each of the first three rounds took
20 to 30 minutes on 8 threads, with most of the time spent in the last tenth
of the tiles, which points at a few crowded regions rather than the whole
block::

    [INFO DRT-0199]   Number of violations = 8434.
    [INFO DRT-0199]   Number of violations = 1423.
    [INFO DRT-0199]   Number of violations = 983.
    [INFO DRT-0199]   Number of violations = 72.

The run was still in its fifth round when this record was written, so there
is no ``final.odb`` or ``final.gds`` yet, and neither extraction nor the
sign-off run has been done. The slow tiles are not located yet. The dense
south pin edge (about 770 pins on 71 um of M5) and the macro pin edges (M4
at 0.144 um) are the first places to look, with the router's violation
report once it is written.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - Global route
   * - setup WNS (slow)
     - +71.9 ps
     - +13.3 ps
     - +11.6 ps
   * - setup TNS (slow)
     - 0
     - 0
     - 0
   * - hold WNS (fast)
     - not judged
     - +9.4 ps
     - -39.1 ps
   * - global-route overflow
     - not run
     - not run
     - 0
   * - router violations
     - not run
     - not run
     - 72 after round 3
   * - design area
     - 4,367 um2
     - 4,733 um2
     - not reported
   * - utilization
     - 57%
     - 62%
     - not reported
   * - register clock arrival (mean)
     - ideal
     - 291.5 ps slow, 172.0 ps fast
     - not reported
   * - macro clock lead
     - ideal
     - 15 to 48 ps slow, 13 to 29 ps fast
     - not reported

Estimated wire after stitching was 113,215 um (105,136 um placed). The
clock arrival includes the input driving cell on ``clk``. ``report_clock_skew``
counts the clock gates' own clock pins as sinks, so its 206 ps after the tree
is the spread from a register to the earliest gate input, not the spread
among the registers.

Not done
--------

Detailed routing to completion, fill, the final database, netlist, SPEF and
GDS, the extracted timing, the layout picture, the sign-off run, and the
scan shift simulation on the chain list (``build/reorder_part/scan/chains.txt``,
instance names as the database spells them, with escaped brackets).
