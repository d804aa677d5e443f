Scamper-PD design review
========================

The plan was reviewed by reading it against the statement of work before
any design work, working concrete cases through it. Each finding below is
fixed in the plan and the specification, and each names the test or run
that covers it. Bench runs are named by their plusargs and case
files by their name in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Batch 0 drains and state words S1 to S3 arrive and leave as trailing
       words. Descriptor 1 then carries a count of 3, so the merge pops S4
       early and later waits on an empty FIFO for good.
     - serious
     - One open-gap counter in the splitter. State words increment it,
       trailing emissions decrement it in the same clock, and a descriptor
       takes the value after that cycle's decrement and clears it.
     - Protocol model ``messages.m``; case ``r1_trailing_words``; random
       runs with state words after the last batch and more than 256 in one
       gap
   * - R2
     - An engine culls batch 5 completely. Its entry has count 0, so
       ``pair_ready`` never rises and the head never moves. The same occurs
       when a batch's last primitives are culled after the rest were read.
     - serious
     - A complete head batch with nothing left raises ``pair_ready`` and
       ``last_pair`` with both lanes empty. The merge rotates on it and
       drops the beat.
     - Protocol model ``merge.m``; case ``r2_empty_batches``; random runs
       with empty and culled-tail batches
   * - R3
     - After one configuration write both toggles are 1. An APB reset alone
       clears the APB toggle, and the core copies the defaults in
       mid-traffic. A core reset alone has the mirror fault.
     - serious
     - The core aligns its end of the handshake while it sees the APB reset,
       and copies nothing. After a core reset the APB side reloads the whole
       configuration before any command is accepted.
     - Case ``r3_reset_parity``; run ``+test=reset``
   * - R4
     - Engine 2 holds half of batch 6 when ``rst_n`` pulses. Afterwards the
       splitter restarts at sequence 0 with full credits while the engine
       still returns batch 6.
     - serious
     - ``rst_n`` resets the front end and the engines in the same cycle
       (integration notes), and credit pulses are ignored in reset.
     - Case ``r4_core_reset_engines``; run ``+test=reset``
   * - R5
     - The plan invented a 20.52 x 24.30 um two-port macro, though the kit
       ships ``fakeregfile_128x64`` (8.36 x 33.6 um). Each partition came
       out about 24% too large.
     - serious
     - All 36 macros are ``fakeregfile_128x64`` with the project's own
       model. The partition and die outlines were derived again.
     - Placement of both levels and their utilization figures (run table)
   * - R6
     - A new scissor is loaded into all partitions in one cycle while
       partition 1 still receives batch 5 and partition 2 already holds part
       of batch 10, so the output switches old, new, old, new.
     - moderate
     - A commit is a fence. The splitter stops, the block drains, the values
       are copied, and the splitter resumes.
     - Protocol model ``messages.m``; case ``r6_commit_midtraffic``; run
       ``+test=commit``
   * - R7
     - The descriptor broadcast had 139 bits, too few for the descriptor,
       the sequence number and the nine-bit state-word count.
     - moderate
     - The broadcast is 147 bits with a valid for each partition.
     - Partition port list (interface specification, Partition ports); the
       top's placement congestion map
   * - R8
     - Batch 8 starts at entry 33, so its first pair is entry 33 in bank 1
       and entry 34 in bank 0, and the pair leaves reversed.
     - moderate
     - A 2:1 lane swap on a registered select in front of the partition's
       data register.
     - Protocol model ``merge.m``; case ``r8_odd_starts``; random runs with
       odd lengths and culled primitives
   * - R9
     - With a balanced clock at the fast corner, a scan flop and the BIST
       mux deliver new data 39 to 52 ps after the edge, while the macro
       needs 50 ps of hold plus 8 ps of uncertainty.
     - moderate
     - The macro clock pins hang about 30 ps early on the register tree, and
       the remaining hold is fixed with delay cells beside the pins.
     - Fast-corner hold after the clock tree at both levels, and flat timing.
       After the trees the partition's macro clocks came 13 to 29 ps before
       its registers' mean and the top's FIFO macros -16 to +3 ps, with hold
       met at both levels on placement parasitics (records Partition, first
       routing and Top level, routable floorplan). Flat timing and routed
       hold are not run yet.
   * - R10
     - ``u_part0`` reads two entries a cycle and gains one, so it empties
       within 256 cycles and a longer window falls to one read a cycle.
     - moderate
     - The power-virus window is preloaded, at most about 250 cycles long,
       and checked in every cycle.
     - Run ``+test=workload`` (its window checks and the
       ``virus_start_ns`` and ``virus_end_ns`` figures); the IR report
       quotes the window's length

A second review of the plan, also by reading alone, found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The core alone is reset, and ``apb_presetn`` is asserted before the
       reload has copied anything. The reload is dropped, and nothing asks
       for another, so ``cmd_ready`` stays low for good. A 3 ns ``rst_n``
       pulse that the APB side never samples does the same.
     - serious
     - Every core reset sets a reload-needed level that only a completed
       reload clears. It is synchronized into ``apb_pclk``, and the APB side
       reloads whenever it is out of reset and sees it.
     - Protocol model ``messages.m``; case ``model_apb_reset_in_reload``; run
       ``+test=reset`` (an APB reset during the reload and a 3 ns pulse)
   * - S2
     - The plan gave no starting credit count. Counters that start at 0 and
       wait for the engines' pulses lose them while the block is still in
       reset, and strict rotation then stops every engine.
     - serious
     - Each link holds 4 credits after reset, and an engine returns a credit
       only for a descriptor that it has taken, never as initialization.
     - Interface specification (Command, issue and engine links) and
       integration notes; every bench run, whose engine models return
       credits only so
   * - S3
     - ``apb_presetn`` falls just before an ``apb_pclk`` edge while a commit
       waits for the drain. The shadows clear at that edge, and the core,
       which sees the reset a few ``clk`` cycles later, copies cleared
       values into the running partitions.
     - serious
     - The APB registers are reset one ``apb_pclk`` cycle after the reset
       that the core synchronizes, and the core drops a pending commit as
       soon as it sees it, so it never copies changing shadows.
     - Protocol model ``messages.m`` (a planted fault that resets the shadows
       first fails it); run ``+test=reset``, step "APB reset during a pending
       commit", which holds the commit behind a stalled output
   * - S4
     - In the power-virus window ``u_part0`` stays head and both banks are
       read every cycle, so no beat is free for a state word and the
       state-bundle FIFO is written but never read. The virus's activity
       then lacks the FIFO's read side.
     - moderate
     - The design stands, since a state word needs a beat of its own. In
       the window the macro model reads the FIFO's macros at every edge,
       64 addresses away from the write, and the bench checks a read and
       a write of the FIFO at every edge. Sign-off doesn't let the bench
       force the FIFO's pointers, and the model serves the RTL and the
       final netlist alike.
     - Run ``+test=workload``. With the model's reads off, its FIFO check
       fails in the first cycle of each window (two macro writes, no read).
   * - S5
     - Partitions repeat every 87 um and bumps every 50 um, so each
       partition sits differently under the bumps. A virus window with only
       ``u_part0`` as head can pass 1.8% while another head partition
       fails.
     - moderate
     - The workload has a window with each partition as head, each checked
       in every cycle and printed as its own figures. Sign-off counts every
       copy of the partition at the power of the partition's own run, in
       which ``u_part0`` is head, so between windows only the top's own
       cells move. The top's IR check is to run on each window, and each
       must meet 1.8%.
     - Run ``+test=workload`` (``virus_part0_start_ns`` to
       ``virus_part3_end_ns``). The top's IR ran on all four windows (run
       record Top level, wider strip): VSS 2.56% with every head, at the
       same point beside the west FIFO macros, and VDD 2.26% to 2.33%. All
       four miss 1.8%, and the head does not move the worst point.

Changes to the architecture made during implementation are entered the same
way, with the failing case that called for each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The state FIFO macros stood at the east end of the strip, where the
       528-bit ``rast_`` bus and the read chain had about 1,000 horizontal
       tracks to pass them, and the partition row started 0.06 um into the
       gcell row that holds the partitions' south-edge pins, which was left
       with no capacity. Global routing of the top had 76,682 gcells over
       capacity after one pass and 27,318 after 15 rounds.
     - serious
     - The FIFO macros stand at the west end beside the ``cmd_`` and
       ``apb_`` input zone, so only the 128-bit word read crosses the strip.
       The partition row is raised a row at a time until that gcell row lies
       at least 0.3 um in the strip, and the second global placement is
       routability-driven. The die first grew to 319.248 x 159.624 um to
       keep a 45 um strip; with the macros west, that left about 780
       horizontal tracks across them for 776 nets, so the strip's floor is
       now 54 um and the die 337.392 x 168.696 um (run record Top level,
       wider strip).
     - Trials A to G of the run record Top level, routable floorplan (38
       gcells over capacity after 30 rounds with the fix); global routing
       of every later top run
   * - A2
     - With the FIFO macros at the west end, the partition clock spine's
       link from ``u_part0`` to ``u_part1`` ran through the 5 um between the
       macros and the partition row, beside the partitions' south-edge
       pins. Global routing gave it 500 um of guides for 78 um between its
       pins, and ``u_part1`` to ``u_part3`` received the clock over 300 ps
       late at the fast corner, which no delay buffer in the routing
       stage's clock balance could correct.
     - serious
     - ``u_part0``'s and ``u_part1``'s spine buffers both hang on the
       ``clk`` port net, which lies under ``u_part1``, so no spine link
       crosses the macros. The routing stage balances the partitions
       against the registers again with global-route parasitics.
     - Run record Top level, first route (fifth attempt: the partitions
       within -2.7 to +6.7 ps of the registers at the fast corner after
       13 delay buffers); no routed top yet
