Scamper-PD plan
===============

Scamper-PD is the primitive distributor of a GPU with four geometry engines.
It takes draw-batch descriptors and render-state words from the command front
end, deals the batches out to the engines in strict rotation, collects the
transformed primitives in four reorder partitions and hands them to the
rasterizer in draw order, two primitives per cycle. State words never visit
the engines. They wait in a FIFO at the top and are slotted back in between
the batches they separated. The block runs at 1.0 GHz in ASAP7 and is built
at two levels, the reorder partition ``reorder_part`` (placed four times as
``u_part0`` to ``u_part3``) and the top ``scamper_top``.

What is visible at the ports and registers is given in the Scamper-PD
interface. This page explains how the block is built and where its sizes and
budgets come from.

Data flow
---------

The batch splitter gives every accepted descriptor the next 10-bit sequence
number s and issues it to engine s mod 4. It issues only when that engine
holds a link credit and partition s mod 4 has a free batch-table entry, and a
descriptor that waits holds back everything behind it. State words go into
the state-bundle FIFO. The splitter counts the state words of the open gap
(accepted since the last descriptor and not yet emitted), and each descriptor
takes that count with it into its batch-table entry.

Engine n returns its batches in order to partition n. The partition checks
each beat's sequence number against its oldest unfinished batch, computes
the bounding box, drops primitives outside the scissor rectangle, writes the
tile mask and stores the survivors in its reorder buffer. Entry addresses
count up by one per primitive and bit 0 picks the bank, so consecutive
primitives land in alternate banks and any two neighbours can be read in one
cycle.

The in-order merge holds the head sequence number h. Batch h always lives in
partition h mod 4, so the head pointer is a rotating one-hot register. For
each head batch the merge first emits the batch's leading state words from
the FIFO, one per beat, then reads the batch two primitives per cycle and
moves to the next partition in the cycle after the last pair. State words
that arrived after the last descriptor (trailing words) go out only while the
block is drained, which is when h equals the splitter's next sequence number.

Worked example
~~~~~~~~~~~~~~

Take the command stream below right after reset. Every partition's buffer
starts at entry 0.

=====  ================  =====  =========  ====================
Order  Command           s      Engine     Open-gap count
=====  ================  =====  =========  ====================
1      state word A                        1
2      descriptor        0      0          takes 1, clears to 0
3      descriptor        1      1          takes 0
4, 5   state words B, C                    2
6      descriptor        2      2          takes 2, clears to 0
7, 8   descriptors       3, 4   3, then 0  take 0
9      state word D                        1, trailing
=====  ================  =====  =========  ====================

The engines return the following. Batch 1 shows the empty case and batch 4
the odd start.

=====  ====================================  ===============================
Batch  Engine returns                        Partition stores
=====  ====================================  ===============================
0      p0 to p4                              ``u_part0`` entries 0 to 4
1      one beat with ``last`` and ``empty``  nothing, the entry completes
                                             with a count of 0
2      q0 to q5, q1 misses the scissor       ``u_part2`` entries 0 to 4
                                             (q0, q2, q3, q4, q5)
3      r0 to r3                              ``u_part3`` entries 0 to 3
4      t0 to t3                              ``u_part0`` entries 5 to 8
=====  ====================================  ===============================

The output on ``rast_`` is then as follows.

=======  =====  ==========  ===  =========================================
Beat     Kind   Lane valid  Seq  Contents
=======  =====  ==========  ===  =========================================
1        state  01          0    A, the leading word of batch 0
2, 3     prims  11          0    (p0, p1), (p2, p3)
4        prims  01          0    p4, the odd end of batch 0
none                             One cycle for batch 1. The merge reads
                                 its empty pair, rotates and drops it.
5, 6     state  01          2    B, C
7, 8, 9  prims  11, 11, 01  2    (q0, q2), (q3, q4), q5
10, 11   prims  11          3    (r0, r1), (r2, r3)
12, 13   prims  11          4    (t0, t1), (t2, t3)
14       state  01          5    D, once the block has drained
=======  =====  ==========  ===  =========================================

Batch 4 starts at entry 5, which is word 2 of bank 1, while its partner
entry 6 is word 3 of bank 0. Bank 0 comes out on lane 0 of the macro data,
so the partition's lane swap puts entry 5 back into lane 0 before the data
register. The same happens for every pair of the batch. If a descriptor had
arrived before batch 4 drained, it would have taken D as its own leading
word and the trailing emission would not have happened.

Units
-----

==================  =========  ==============================================================
Unit                Level      Contents
==================  =========  ==============================================================
reset control       top        ``reset_control``, a synchronizer for each reset and the
                               equal-depth reset pipeline to the partitions
APB and control     top        ``scamper_control``, APB registers, toggle handshakes,
                               reload-needed level, fence, BIST start and status
batch splitter      top        Sequence numbers, credit and batch-table free counters,
                               open-gap counter, input buffer, descriptor broadcast
state-bundle FIFO   top        ``u_state_fifo``, 256 x 128 bits in four macros, pointers
in-order merge      top        Head pointer, state-word slotting, AND-OR read-data chain,
                               output skid FIFO
engine link stage   partition  Registers for the descriptor out to engine n and its credit
primitive pipeline  partition  Input register, bounding box, scissor cull, tile mask
reorder buffer      partition  ``u_buffer``, two banks of four ``sram_2p_wrap``
batch table         partition  ``BATCH_TABLE_DEPTH`` entries of start, count, completion
                               and leading-word count
read control        partition  Read pointers, pair forming, lane swap, the registered
                               ``pair_ready``, ``last_pair``, ``head_valid``, ``head_gap``
macro BIST          both       ``mbist_march``, March C- on both ports of every macro
==================  =========  ==============================================================

Slice i of a reorder entry (bits 64i+63 to 64i) lives in
``u_buffer.u_bank<b>_slice<i>``, where bit 0 of the entry address is b and
bits 7 to 1 are the word.

Read pipeline and handoff
-------------------------

The read path from the head partition to ``rast_`` is five register stages,
one less than the specification's six. For a read raised in cycle c:

====  ===================  ================================================
Edge  Where                What happens
====  ===================  ================================================
c     partition            Read addresses stand at the macro pins, and
                           ``rd_en`` from the top drives the macro read
                           enables through the wrapper
c+1   macro                The macro reads, data out about 0.3 ns later
c+2   partition            Data register beside the macros, behind one 2:1
                           lane swap on a registered select
c+3   top, under each      AND with the beat valid, first OR of the chain
      partition
c+4   top, east end        Last OR of the chain, state word slotted in
c+5   top, east edge       Output register, which drives ``rast_``
====  ===================  ================================================

The skid FIFO behind the output register holds every beat that can be in
flight plus one. The merge raises a read only when a slot is free for each
beat already in flight, so ``rast_ready`` never reaches ``rd_en`` in the same
cycle. The output register's payload has its own clock gates, one for each
64-bit slice, enabled when the register loads (``rast_ready`` or no beat
held) and a beat is waiting in the ring or arriving. Its data select is
whether the ring holds a beat, a function of registers only, so
``rast_ready`` reaches the gates' enables and the few control registers but
not the multiplexer in front of every data bit. The bits of a slice lie
together in the layout, so each gate drives a short clock tree and takes the
clock late, which leaves its enable more of the cycle. Every push writes the
ring entry at the write pointer, which is free (a bypassed beat lands there
unread), so the ring's clock gates do not wait for ``rast_ready`` either.

The handoff loop is the one path that crosses the boundary without a
register on the partition side. The head bit of partition n, gated by its
``pair_ready`` and by conditions the top holds in flip-flops (leading words
done, output slot free), leaves the top as ``rd_en`` and drives the read
pointers, the next ``last_pair`` and ``pair_ready`` and the eight macro read
enables of that partition. In the same cycle the top rotates the head::

    rd_en[n]  = head[n] & pair_ready[n] & read_allowed
    batch_end = |(rd_en & last_pair)
    head      <= batch_end ? rotate(head) : head

Because ``last_pair`` comes from a flip-flop and already says that the next
read completes the batch, the next partition is read in the very next cycle
(in the example, batch 3's last pair and batch 4's first pair).

Memories
--------

All 36 memories are the ASAP7 platform's ``fakeregfile_128x64``, 128 words
of 64 bits with one read and one write port. Each partition has eight and the
state-bundle FIFO has four (``u_state_fifo.u_row<r>_slice<i>``, two deep and
two wide).

============  ==============================================================
Item          Value
============  ==============================================================
Size          8.36 x 33.60 um (280.9 um2)
Pins          Signals on M4 along the west edge at 0.144 um pitch, supplies
              as M4 stripes. It blocks M1 to M4 only.
Read port     ``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``
Write port    ``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``
Connection    Both clocks take ``clk``, and ``wmask_in`` is tied high
Timing view   One typical Liberty view (0.218 ns clock to output, 50 ps
              setup and hold), used at every corner with a 10% derate
Power         1.2 mW counted per macro through the sign-off power settings
============  ==============================================================

The kit's Verilog model has the wrong ports, so we use our own in
``rtl/macros``. The kit ships no GDS either, and DRC and LVS see the macro
as a black box. Every timing figure that passes through a macro rests on the
typical-only view and is an estimate.

The kit's Liberty carries placeholder internal power tables worth about
5 mW a macro. The flow and sign-off read a run-time copy without them, made
by ``flow/scripts/write_macro_lib.tcl``, and the 1.2 mW figure is added
through the power settings instead (43.2 mW for all 36). Since the figure
stands for one read and one write per cycle, it also covers BIST, which runs
every macro at once.

A read of the word being written in the same cycle returns undefined data in
the model. Neither the function nor the BIST ever does it. In the reorder
buffer an entry becomes readable two cycles after its write, which keeps the
two ports apart.

Clocks, resets and modes
------------------------

``clk`` clocks everything except the APB slave, which runs on ``apb_pclk``
(up to 100 MHz, asynchronous). Configuration crosses into ``clk`` by a toggle
handshake that copies held shadow registers, and status comes back the same
way. Clock gates and synchronizers are always ``clock_gate`` and
``sync_2ff`` instances.

Each reset has one synchronizer in ``reset_control``. ASAP7 scan flops have
no asynchronous reset, so every other register resets synchronously. The
core reset reaches the top's own logic and the four partitions through
pipelines of equal depth, and the core leaves reset three cycles after
``rst_n`` rises. In ``test_mode`` the raw pins bypass the synchronizers so
that the tester controls reset. What each reset does at the ports is given
under Resets in the Scamper-PD interface.

==========  ==================================  =====================================================
Mode        Clocks                              Case analysis
==========  ==================================  =====================================================
``func``    ``clk`` 1.0 ns, ``apb_pclk`` 10 ns  ``test_mode`` 0, ``test_scan_en`` 0, ``test_bist_mode`` 0
``shift``   ``clk`` 10 ns, ``apb_pclk`` 10 ns   ``test_mode`` 1, ``test_scan_en`` 1
``bist``    ``clk`` 1.0 ns, ``apb_pclk`` 10 ns  ``test_mode`` 0, ``test_scan_en`` 0, ``test_bist_mode`` 1
==========  ==================================  =====================================================

Scan and BIST
-------------

There are 17 chains, and no chain mixes clocks. Chains 0 to 15 run on
``clk``. Chain 4n+i enters at ``test_scan_in[4n+i]``, passes a segment of
the top's own flops and then partition chain i of ``u_part<n>``, and leaves
at ``test_scan_out[4n+i]``. Chain 16 is the APB-side flops of
``scamper_control`` on ``apb_pclk``. A chain never ends on the first stage of
a synchronizer, because that flop samples another clock domain during capture
and its value at the scan-out pin can't be relied on.

BIST uses one ``mbist_march`` in each partition and one in ``u_state_fifo``.
``scamper_control`` starts them together and gathers done and fail.

Floorplan
---------

The die is a 2:1 rectangle. The four partitions stand in a row under the
north edge, each below its engine's pins, and the top's own logic and the
FIFO macros fill a strip along the south edge. The sizes in this section are
planned, and the measured outline is given at the end of Top strip and die.

::

              eng0_          eng1_          eng2_          eng3_
      +------------------------------------------------------------+
      |              port buffers, north margin 5 um               |
      | +-----------+  +-----------+  +-----------+  +-----------+ |
      | |  u_part0  |  |  u_part1  |  |  u_part2  |  |  u_part3  | |
  cmd_| | 81 x 124  |6 |           |6 |           |6 |           | |rast_
  apb_| +-----------+  +-----------+  +-----------+  +-----------+ |
      | FIFO, splitter, APB    merge chain, west to east    output |
      +------------------------------------------------------------+
                        test_, clk, rst_n

Partition size
~~~~~~~~~~~~~~

The partition outline follows from its area at the specification's 56%
utilization, counted as OpenROAD's ``report_design_area`` does (cells, taps
and macros over the core area).

=====================================  ===========
Item                                   Area (um2)
=====================================  ===========
20,000 cells after scan, tree, repair        3,350
8 macros of 280.9 um2                        2,247
Sum                                          5,597
Core at 56%                                  9,995
81 x 124 um                                 10,044
=====================================  ===========

The eight macros stand in four columns of two (67.2 um tall) across the
southern part of the partition, so that every pin edge faces logic. From
west to east there is a bank 0 column on the west edge (mirrored, pins
east), a logic band of about 24 um, two columns back to back (bank 0 with
pins west, bank 1 with pins east), a second band of about 24 um, and a
bank 1 column on the east edge (pins west). Four columns of 8.36 um and two
bands of 23.8 um make the 81 um width. Each band holds its bank's address,
write and read registers and the BIST muxes.

::

                         eng_ pins (north)
      +-----------------------------------------------------+
      |  link stage, input pipeline, batch table    55 um   |
      +----+-------------+---------+-------------+----+     |
      | b0 |   band 0    | b0 | b1 |   band 1    | b1 |     |
      |  > |  23.8 um    | <  |  > |             | <  |  67.2 um
      +----+-------------+---------+-------------+----+-----+
                  rd_data, desc, cfg, control (south)

The input pipeline fills the northern 55 um under the engine pins, and the
height is 55 um plus the 67.2 um macro columns with a little room at the
edges. Descriptor and credit wires cross the macros northward on M5, which
the macros leave free. Adjacent partitions face each other with macro backs,
so the 6 um channels carry power and nothing else. The specification allows
10 um.

Top strip and die
~~~~~~~~~~~~~~~~~

Any vertical cut of the strip crosses one 512-bit read chain, the 147-bit
descriptor broadcast with its four valids, 68 bits of configuration and the
partitions' sideband, about 790 wires. M4 and M6 give about 36 horizontal
tracks a micron (20.8 and 15.6 at 48 nm and 64 nm pitch). Keeping the cut
near half of them needs 790 / 18 = 44 um, so the strip is 45 um. The strip
is sized by wires, not cells. The top's 14,000 cells (about 2,350 um2) and
four macros (1,124 um2) fill about a fifth of its 15,600 um2.

The FIFO macros stand side by side at the west end, beside the logic of the
``cmd_`` and ``apb_`` pins, because two stacked (67.2 um) would not fit the
strip. There only the 128-bit word read has to cross the strip to the merge.
They first stood at the east end beside the output register, where the
528-bit ``rast_`` bus and the read chain had only about 1,000 horizontal
tracks to pass them, and global routing overflowed (design review, A1).

The width is four partitions and three channels (4 x 81 + 3 x 6 = 342 um)
plus about 2.5 um at each end, and the height is the 5 um north margin, the
partition and the strip (5 + 124 + 45 = 174 um). The die is therefore about
347 x 174 um. This is a first estimate, to be corrected from the first
synthesis.

The measured partition is 71.82 x 109.35 um. Its pitch is rounded up to the
0.432 um grid of the M5 tracks and the sites, which makes the channels
6.372 um, and four partitions with 2.5 um ends give a 311.472 um width. A 2:1
die of that width leaves only 41.31 um for the strip, and global routing
overflowed along the partitions' south edge at that height (run record Top
level, scan to routing, first attempt). The strip therefore keeps its 45 um
plus one row (0.27 um), which allows for rounding the partition row down to
the row grid, and the die grows to fit it::

    width = 2 x (5 + 109.35 + 45 + 0.27) = 319.24, rounded up to 319.248 um

Global routing cuts the die into gcells of 0.57 um, and the gcell row that
holds the partitions' south-edge pins has almost no capacity if it lies
mostly inside the partitions. The partition row was therefore raised from
45.09 to 45.36 um, which put 0.33 um of that gcell row in the strip and left
a 4.91 um north margin, in a 319.248 x 159.624 um die (run record Top level,
routable floorplan).

With the FIFO macros at the west end, that strip left about 780 horizontal
tracks across the macros (M6 over them and 9.6 um of every layer above),
against 776 nets that crossed there, and global routing cleared it only by
detours of up to 500 um, clock nets among them (run record Top level, wider
strip). The strip's floor is therefore 54 um plus one row::

    width = 2 x (5 + 109.35 + 54 + 0.27) = 337.24, rounded up to 337.392 um

The partition row then lies at 54.54 um, with 0.36 um of the pin gcell row
in the strip and a 4.81 um north margin. The die measures 337.392 x
168.696 um, still inside the first estimate of 347 x 174 um.

Pin edges
~~~~~~~~~

=====  ==============================  ========  ===================================
Edge   Top ports                       Pins      Placement
=====  ==============================  ========  ===================================
north  ``engN_``                       4 x 410   above partition N
west   ``cmd_``, ``apb_``              131, 83   beside the strip, at the splitter
                                                 and the APB slave
east   ``rast_``                       527       beside the strip, at the output
                                                 register
south  ``test_``, ``clk``, ``rst_n``   42
=====  ==============================  ========  ===================================

The ``rast_`` pins need about 12 pins a micron on the strip's 45 um of east
edge, a third of the M4 and M6 tracks. The partition has its ``eng_`` pins
(410) on the north edge and the other 769 on the south edge, with
``rd_data`` straight below the two bands.

Partitions route on M1 to M6 and bring VDD and VSS out as M6 stripes. The
top routes signals on M1 to M7 and keeps M8 and M9 for power.

Power grid and bumps
--------------------

Bumps form one 50 um array over the whole die, with VDD and VSS alternating
as a checkerboard. The same rail therefore repeats every 100 um along a row
and every 70.7 um on the diagonal. At the first die estimate the array is
seven columns by three rows, 21 sites, and the measured die holds the same
array. Each bump is modelled as the source points where M9 straps run under
its pad.

M9, M8 and M7 straps carry the supply down to the partitions' M6 stripes and
to the strip's own grid. Inside the partition, straps on M5 and M6 cross the
macro columns and pick up the macros' M4 supply stripes. Any reinforcement
that the IR analysis calls for stays within each level's own layers.

Budgets
-------

The budgets below are planned, and no run has checked them yet.

Timing
~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a flop-to-flop path gets the 1,000 ps
period less 30 ps of setup uncertainty, derated by 5%, which leaves about
920 ps of path delay. Two paths are hard by construction.

+-----------------------------------------+---------+--------------+---------+
| Path                                    | Delay   | Available    | Margin  |
+=========================================+=========+==============+=========+
| Handoff loop to read pointers and       | 525 ps  | 920 ps less  | 350 ps  |
| status flops                            |         | setup        |         |
+-----------------------------------------+---------+--------------+---------+
| Handoff loop to macro ``ren_in``        | 525 ps  | 835 ps       | 310 ps  |
| (clock 30 ps early, 55 ps setup)        |         |              |         |
+-----------------------------------------+---------+--------------+---------+
| Macro read into the partition's data    | 370 ps  | 950 ps less  | over    |
| register                                |         | setup        | 500 ps  |
+-----------------------------------------+---------+--------------+---------+

Every figure in the table is approximate. The handoff loop figure is wire
and logic from the head pointer across the strip into the farthest
partition's read enables. The macro read figure includes about 240 ps of
clock to output (218 ps plus the 10% derate), so it is an estimate. Note that the read enable is the one macro input that does
not start at a flop beside the macro, so it is the one that pays for the
early macro clock.

Hold at the macro pins
~~~~~~~~~~~~~~~~~~~~~~

The macro needs 50 ps of hold, and the hold uncertainty adds 8 ps. At the
fast corner a scan flop and the BIST mux beside the macro deliver new data
39 to 52 ps after their clock edge. With a balanced tree every one of the
2,880 flop-driven macro inputs (80 per macro) would fail. We therefore hang
the macro clock pins about 30 ps early on the register tree (design review,
R9). The slides Ariane: An open-source 64-bit RISC-V Application-Class
Processor and latest Improvements report the same hold violations at
de-skewed memories, under Challenges in Higher Speed Designs (Physical
Design).

===================================  ==============  =================
Hold at a macro input                Balanced clock  Macro 30 ps early
===================================  ==============  =================
Required (50 ps + 8 ps)              58 ps           58 ps
Required with the 10% derate         63 ps           63 ps
New data after the macro's edge      39 to 52 ps     69 to 82 ps
Slack                                -19 to -6 ps    +11 to +24 ps
Slack with the derate                -24 to -11 ps   +6 to +19 ps
===================================  ==============  =================

The write and address paths start from flops beside the macro and have
several hundred picoseconds to spare, so they can give up 30 ps. Any hold
that remains after the clock tree is fixed with delay cells beside the pins.
A late macro clock is never used to help setup.

IR drop
~~~~~~~

The specification allows 3% static drop per rail at 1.25 times the
power-virus power. Static drop scales with current, so the limit at the
virus's own power is 3% / 1.25 = 2.4%. The drops of the two levels add, so
the top gets 1.8% from the bumps to the partition pins and the partition
0.6% from its pins to its cells. The virus is a window of at most about 250
cycles in the bench's workload run (all four partitions write while
``u_part0`` reads both banks), and the analysis uses that window's activity.

Size
~~~~

We plan about 20,000 cells per partition and 14,000 of the top's own, about
94,000 placed cells in all, with 36 macros. The batch table is built from
flip-flops, so ``BATCH_TABLE_DEPTH`` moves the partition's size most. Any
value from 32 to 60 is accepted, and the design is built with 60. The table
then limits issue only when a partition's outstanding batches average fewer
than about four primitives (256 / 60). At most 4 x 60 = 240 batches are
outstanding, well inside the 1,024 sequence numbers, so a sequence compare
is never ambiguous.

Status
------

Every figure on this page is planned unless it is called measured, and those
resting on the macro's typical-only Liberty are estimates as well. Measured
figures are added from the run records as the runs are made.
