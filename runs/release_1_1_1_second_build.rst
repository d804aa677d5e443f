Release 1.1.1, second build
===========================

The first build of the release 1.1 repairs (run record Release 1.1.1, first
build) left the partition with one clock-slew miss and the top with a loss
of setup and hold after its first detailed route. This record reads both
causes, gives the two flow changes that answer them, and the clean build
that followed.

The partition's last clock-slew miss
------------------------------------

In the scratch partition of aa33f5e, ``rd_data[351]`` took 106.1 ps of clock
slew at the typical corner against 60 ps. Its leaf,
``clknet_leaf_18_u_read.data_clk``, is a ``BUFx8`` at (45.5, 35.6) um with
three ``rd_data`` flops beside it at x = 46 to 47 um, one load-balancing
``INVx5``, and ``rd_data[351]`` at (20.2, 32.7) um: 28.6 um away, on the
other side of the two middle macro columns (x = 27.5 to 44.3 um). Extracted
at the typical corner its net carries 22.0 fF (7.1 fF to ground, 14.9 fF of
coupling) and 3.45 kOhm, against 14.8 fF for the next largest leaf net.

The clock-tree stage already moves tree loads across the middle columns to a
sibling or cousin net on their own side, but only where the driver stands
west or east of the columns. The leaf buffer sits just east of the columns'
edge, where the other buffers that the builder put at that edge were
legalized too (x = 45.468 um), so at the time of the step it stood over the
columns, counted as neither side, and its loads were left. A cousin leaf,
``clknet_leaf_17_u_read.data_clk`` at (21.3, 32.4) um, was 1 um from the
flop.

The step now counts a driver over the columns on the side of their nearer
edge. In a scratch partition from the clock tree on (the scratch build of
aa33f5e's placement and scan, with this one change), the step moved 39
loads instead of 32, and ``rd_data[351]`` is on ``clknet_leaf_17`` at 1 um.

That scratch partition, routed and taken through its timing ECO (8
threads), passed clock slew and the electrical check, and failed setup at
the slow corner in sign-off (``--only slack,clocks,electrical``):

.. code-block:: text

    fail setup/func/SS: -0.044428 ns (at least 0), rd_en to u_buffer.u_bank1_slice3.u_macro/ren_in; 20 of 7579 endpoints miss
    fail setup/bist/SS: -0.031406 ns (at least 0), rd_en to u_read.read_ptr[8]$_SDFFE_PN0P_/D; 12 of 7579 endpoints miss

The scratch build of aa33f5e met the same path at +11.9 ps. The ``rd_en``
pin stands on the south edge at x = 27.3 um, under the west middle column,
and the port drove one buffer, ``wire2102``, at (45.5, 35.4) um: east of the
columns and 53 um away, where placement had put it (``repair_design`` cuts
a wire only at 60 um). The ECO's first round found the path at -59.9 ps,
upsized that buffer from ``BUFx4f`` to ``BUFx12f`` and counted +15.0 ps,
with the nets that it touched estimated from placement. Routed, the port's
own net then carried 32.1 fF (25.1 fF before) and took 82.7 ps against
52.6, and the path ended at -46.6 ps in the ECO's report and -44.4 ps in
sign-off. The same placement left 487 input ports driving their first cell
at up to 60 um (``desc_data[126]`` to a wire buffer 60.1 um away).

Placement now moves each input port's single buffer beside its pin before
``repair_design``, which then cuts the long wire inside the partition as any
other (Implementation flow, Placement).

The top's clock after detailed routing
--------------------------------------

The scratch top of the first build's record (on the views of the scratch
partition with three flow changes) was read again on its first
detailed route's extraction (``route_detailed.odb`` and
``route/detailed.spef``), with the routing stage's own balance procedures:

.. list-table::
   :header-rows: 1

   * - Wires
     - Register mean, slow
     - Partitions against it, slow
     - Register mean, fast
     - Partitions against it, fast
   * - global route, after the balance
     - 610.0 ps
     - -5.7 to +15.9 ps
     - 387.9 ps
     - -9.5 to +7.1 ps
   * - first detailed route, extracted
     - 571.5 ps
     - +34.3 to +48.5 ps
     - 361.6 ps
     - +14.3 to +37.7 ps

The top's register tree comes out 38.5 ps (slow) and 26.3 ps (fast) earlier
on the extracted wires than on the global-route estimates, while the
partitions' ``clk`` pins, a few spine buffers from the clock port, move
less. The partitions' registers therefore run late against the top's: setup
from the partitions into the top's registers and hold from the top's
registers into the partitions both lose what the first build's record saw.
The hand-off loop's own leaves kept their aims (+38.1 to +59.1 ps slow off
port paths, +6.5 to +26.2 ps on them).

One ``BUFx4`` ahead of the register tree, put in by ``insert_buffer`` on the
same extraction, moved the mean to 602.4 ps (slow) and 380.0 ps (fast), the
partitions to -3.0 to +8.1 ps and -3.8 to +10.9 ps, hold from -21.0 to +2.35
ps and setup from -134.5 to -103.1 ps before any repair. The same buffer put
in by the database calls that the global-route balance uses read as +7.6 ps
(slow) and -1.8 ps (fast), since the nets it changed kept their extracted
networks.

The setup left is the hand-off loop's second half: ``u_part3/pair_ready``
(632.8 ps from the clock edge in the partition's slow view) through the
hand-off gate beside ``u_part3`` and 650 ps of wire and merge logic to
``u_merge.head_seq_plus[3]``. Global routing had already left it at -55.7 ps
after repair in this top, where the build of 27ac074 reached +3.7 ps.

The repair after detailed routing now balances the clock first, on the
extracted wires, by the global-route balance's rule and its last measured
buffer delay, with ``insert_buffer``; its second round also runs where the
balance asks for a buffer (Top-level flow, Repair after detailed routing).
