Release 1.1.1, second build
===========================

The first build of the release 1.1 repairs (run record Release 1.1.1, first
build) left the partition with one clock-slew miss and the top with a loss
of setup and hold after its first detailed route. This record reads both
causes and a third found on the way, gives the three flow changes that
answer them, and the clean build that followed.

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

The scratch build of aa33f5e met the same path at +11.9 ps in its ECO's
report. The ``rd_en``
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
ps and setup from -142.2 to -103.1 ps before any repair (the routing stage's
own figures before the buffer). The same buffer put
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

The clean build
---------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` from a clean
checkout of 3030588 with an empty build folder ran from 05:49 to 08:26 (2 h
37 min). The partition came out as in the scratch partition of that
commit (ECO: setup +4.9 ps, hold +9.9 ps, 0 router violations). Sign-off:

.. list-table::
   :header-rows: 1

   * - Run
     - reorder_part
     - scamper_top
   * - ``make signoff`` (``--record``)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``--release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - setup, slow
     - +4.9 ps (``head_index[0]`` to ``head_gap[6]``)
     - +7.5 ps (``cmd_valid`` to ``u_splitter.buffer_data[231]``)
   * - hold
     - +9.9 ps (fast)
     - +9.8 ps (fast, ``eng3_prim_valid`` to ``u_part3/eng_prim_valid``)
   * - port skew, clock slew (typical)
     - 46.3 ps, 26.5 ps
     - 31.6 ps, 46.6 ps
   * - static IR drop, worst rail
     - 0.550% (VDD)
     - 1.174% (VSS)

The top's routing stage, on the views of this partition:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
   * - clock tree
     - +5.7 ps
     - +9.4 ps
   * - global route: balance (four rounds, 28 delay buffers), then repair (4,706 hold buffers)
     - -93.4, then -66.7 ps
     - -35.1, then -17.4 ps
   * - first detailed route, before repair
     - -139.9 ps
     - -34.2 ps
   * - balance on the extraction: 2 buffers ahead of the register tree, 3 ahead of partitions; repair (169 hold buffers, 435 nets routed again)
     - -1.3 ps on the next extraction
     - -12.0 ps on the next extraction
   * - second round: 1 and 3 delay buffers, 69 hold buffers, 159 nets routed again; 0 router violations
     - -12.7 ps (flow's own margins)
     - -2.3 ps (flow's own margins)

On the first detailed route's extraction the register tree's mean moved
from 709.3 to 670.7 ps (slow) and from 444.9 to 418.6 ps (fast), and the
partitions, at most +15.3 ps (slow) and +22.9 ps (fast) late after the
global-route balance, came out
+25.2 to +43.5 ps (slow) and +9.5 to +41.3 ps (fast) late, as in the
scratch top. After the new balance and repair, the second extraction read
-0.4 to +12.5 ps (slow) and -4.9 to +17.3 ps (fast). The repair after the first detailed route needed 169
hold buffers, against 3,015 in the first build. The flow's final figures
carry its own margins (45 ps of setup uncertainty at the hand-off loop's
registers, extra hold uncertainty at the partitions' clock pins), which
sign-off does not add.

The project's checks
--------------------

Every check but flat timing passed: four-state reset (34 control outputs,
none unknown), scan shift (17 chains, 0 failed), memory BIST on the
netlists (done after 787 cycles, fail map 0), the IR split (VDD 2.15% and
VSS 2.10% at the partition cells at 1.25 times, against 3%), the targets
(SLVT 0.7% and 0.6%, partition utilization 63.1%), the pin edges, the
top's Liberty against flat timing (setup +7.2 ps, hold -14.2 ps at most,
against 20 ps) and the BIST status crossing (3,000 trials).

Flat timing of both levels fails:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func and bist, slow
     - -78.1 ps (TNS -1,451.6 ps)
     - +23.3 ps
   * - func and bist, fast
     - +192.4 ps
     - -5.0 ps
   * - shift, slow
     - +782.2 ps
     - +33.3 ps
   * - shift, fast
     - +889.4 ps
     - -12.4 ps

The setup miss is the hand-off loop of ``u_part3``: its ``pair_ready``
register (clock at 819.7 ps, 5% late derate), the partition's output
buffer ``output646`` 46.7 um from its pin (131.2 ps into 40.1 fF), the
top's wire buffer (186.6 ps), the hand-off gate and its buffers beside the
partition, then ``rd_en`` through eight cells inside the partition to the
read enable of ``u_buffer.u_bank1_slice3.u_macro``, whose clock comes 180
ps before the launching register's (639.5 ps, 5% early derate). The top
timed the same path through the partition's views at +18.8 ps with its
flow constraints. The views leave out the partition's own derate, and on
this path the launching clock and data run about 1.3 ns and the capturing
clock 0.64 ns, of which reconvergence gives back 53.9 ps: flat timing
reads the path 97 ps worse. Inside the partition both halves sit at their
budgets (``pair_ready`` +8.6 ps against its 600 ps output delay, ``rd_en``
to ``ren_in`` +9.4 ps against its 500 ps input delay), and the two budgets
leave the loop no room for that derate. In release 1.1's build the batch
hand-off loop read +1.9 ps flat. This build's partition gives ``rd_en`` a
setup arc of 128.8 ps in its slow view (the first one the view lists for the
pin), against 86.3 ps in the build of 27ac074,
since the port's wire to its first buffer now lies inside the partition
(Implementation flow, Placement), where the view counts it.

The hold misses are one path, ``eng3_prim_valid`` into
``u_part3/u_prim.in_valid``: the port's budget counts from the top's
reference register (433.1 ps with the early derate, func), and the
partition's register takes the clock at 516.4 ps with the late derate, with
no reconvergence credit between an input delay and a register. The top's
sign-off reads the same path through the views at +9.8 ps.

Neither miss is in a check that ``signoff`` makes, and both levels pass
it. The flat miss blocks the release: the design is not signed off as a
whole, and release 1.1 stays the signed-off design.

Tighter loop budgets in the partition
-------------------------------------

A scratch partition of 3030588 with the loop pins' budgets 50 ps tighter
(``rd_en`` input delay 550 ps, ``pair_ready`` and ``last_pair`` output
delay 650 ps) met them at the clock tree (+10.9 ps), but not on routed
wires: the ECO began at -89.7 ps and found ``pair_ready`` at -66.6 ps in
its second round, where OpenROAD then crashed (signal 11) in the
incremental global route's pin access. The budgets were left as they are:
the ``pair_ready`` path's time is in its placement, not in its cells.

The loop register beside its pin
--------------------------------

In the partition of the clean build, ``pair_ready`` leaves 333 ps after
the clock pin at the slow corner (341.2 ps of clock to its register, then
the register, an inverter carrying 25.8 fF and the output buffer
``output646`` carrying 25.8 fF): the register stood with the logic that
feeds it, and both cells after it drove long wires to the pin. Placement
was tried with the register, the inverter and the output buffer moved
beside the pin after global placement, in scratch partitions of the
clean build's synthesis and floorplan (8 threads):

.. list-table::
   :header-rows: 1

   * - Scratch partition
     - ``pair_ready`` at the port, slow
     - ECO's final setup, slow
     - Slow view, clock to ``pair_ready``
   * - clean build (nothing moved)
     - 674.1 ps (+8.6 ps against 600 ps)
     - +4.9 ps
     - 567.0 ps
   * - ``pair_ready`` and ``last_pair`` moved
     - 444.8 ps (+232.5 ps)
     - -52.6 ps, ``rd_en`` to ``last_pair``'s register
     - 383.6 ps
   * - ``pair_ready`` alone moved
     - 509.4 ps (+164.7 ps)
     - -4.9 ps, ``rd_en`` to ``u_read.read_ptr[8]``, and one pin 7.1 ps over the slew limit
     - not read

``last_pair``'s register takes ``rd_en``, so beside its own pin that path
grew by more than the budget. With ``pair_ready`` alone moved, the loop's
launching half comes about 165 ps earlier, more than the 97 ps by which
flat timing reads the loop worse than the views, while the ``rd_en`` half
inside the partition stays at its budget and missed it by 4.9 ps in this
build (it met it by 9.4 ps in the clean build).

A third scratch partition moved ``pair_ready`` alone and shared the loop's
budgets anew (``pair_ready`` output delay 700 ps, ``rd_en`` input delay 450
ps, ``last_pair`` at 600 ps). Its ECO began at -45.8 ps and stopped in its
second round with ``GRT-0703`` (no routed segment reaches a pin position),
at -24.6 ps setup and -17.8 ps hold before that round's repair, so it
decides nothing.

Neither the move nor new budgets is in the flow: the flow at the head stays
the one that the clean build ran. The next build needs a loop that leaves
room for the partition's derate, and the ``pair_ready`` register beside its
pin is the change that gives it, once the ``rd_en`` half keeps its budget in
every build.
