Closure
=======

The first full pass took both levels to GDS and listed every sign-off miss
(records `Partition, timing ECO and first sign-off <part_signoff_1.rst>`_ and
`Top level, wider strip <top_route_4.rst>`_). Later runs are in `Partition,
closure build <part_closure_1.rst>`_, `Partition, second closure build
<part_closure_2.rst>`_, `Top level, closure build <top_closure_1.rst>`_ and
`Top level, second closure build <top_closure_2.rst>`_, `Top level,
third closure build <top_closure_3.rst>`_, `Top level, fourth closure build
<top_closure_4.rst>`_, `Top level, fifth closure build
<top_closure_5.rst>`_, `Release 1.0 <release_1_0.rst>`_ and `Release 1.1,
closure build <release_1_1_closure.rst>`_.
This table follows each class of miss from that pass to its cause, the fix
and the run that judged the fix. A class whose fix has not been judged yet
says so.

.. list-table::
   :header-rows: 1
   :widths: 8 8 20 24 22 18

   * - Class
     - Level
     - Before (run)
     - Cause
     - Fix
     - After (run)
   * - IR
     - partition
     - VSS 1.64% (11.4 mV), VDD 1.13%, share 0.6% (part_signoff_1)
     - The 1.08 um macro halo removed the via stacks of the rails at the edge
       of the rows' cut, so the VSS rail under the middle columns went 17 um
       without one. The macro clock buffers sat 3.5 um of rail from a stack.
     - halo 0.54 um, 5.4 um pairs of the macros' own, straps clear of pin
       edges, macro clock buffers over a strap (49e281d, af5920e); 2.7 um
       pairs in the bands did not route
     - VSS 0.41% (2.88 mV), VDD 0.39%, pass (part_closure_1)
   * - IR
     - top
     - VSS 2.56% (17.9 mV) in all four head windows, share 1.8%
       (top_route_4)
     - M8 and M9 covered a sixth of each layer at 0.4 ohm a square, which
       left 8 to 12 mV across the strip, and the strip had the partition's
       halo fault beside the FIFO macros
     - M8 and M9 at 1.9 um on 6 um, M7 every 5.4 um, the partition's M5
       pattern and halo in the strip (f25d159)
     - 1.17% (VDD) on the old routed top with the new grid (top_grid_trial);
       rebuilt, 1.176% at worst over the four head windows, pass
       (top_closure_2)
   * - IR split
     - both
     - 4.2% at the virus power, 5.25% at 1.25 times, against 3%
       (make ir-split on both whole runs)
     - the two levels above; the split also added the worst rails anywhere
       rather than where the drops meet
     - the grids above, and the split now adds the top's drop at the
       partition pins to the partition's drop (d6839f5)
     - 3.67% (VSS at the partition cells) with the old top, 1.96% with the
       trial top's maps; 2.036% at 1.25 times with every head, pass
       (top_closure_2)
   * - DRC
     - partition, in every copy at the top
     - 8 M4.S.2 markers at (44.22, 3.36) and (44.22, 66.34) um of the
       partition (top_route_4)
     - An M5 strap crossed the east middle column 0.07 um inside its pin
       edge, and its M4 via stood 38 nm from the signal wires on the pins.
     - M5 straps kept clear of every pin edge, over the macros by the macro
       grid's own pairs (49e281d)
     - the partition's own run passes (36 of 88 windows, part_closure_1);
       the top's DRC passes on 116 of its 578 windows (top_closure_2)
   * - Clocks
     - partition
     - port skew 99.95 ps against 50 ps, 56 of 1,196 port registers over
       (part_signoff_1)
     - one level-three buffer of the read-data clock, legalized from over the
       middle columns to their east side, drove eight leaf buffers west of
       them through 46 fF: 83 ``rd_data`` registers came out 100 ps late
     - tree built ``-obstruction_aware``; clock pin between the middle
       columns (0aa773d); then M6 held back 10% instead of 25% in global
       routing (79d57a1), and tree loads across the middle columns moved to
       a sibling or cousin net on their side (79d57a1, 05db17e)
     - 98.0 ps after the first fix, six ``bist_fail`` flops behind a
       register-tree net that went round the columns (part_closure_1);
       47.8 ps, none over, pass (part_closure_2, build D)
   * - Slew
     - partition
     - 31 pins over 320 ps, worst 529 ps (part_signoff_1)
     - one ``BUFx5`` drove 17 ``OR5x1`` loads spread over 36 by 40 um; its
       routed wire came to twice the placement estimate
     - wires cut at 60 um in placement and the ECO, and a second slew repair
       after timing repair with a 20% margin (0aa773d); M6 open over the
       columns, a second ECO round on the extracted wires, and drivers left
       over the limit upsized (79d57a1)
     - 40 pins, worst 498 ps (part_closure_1); none, pass
       (part_closure_2, build D)
   * - Slew
     - top
     - 246 pins, worst 895.6 ps on the one tie-high net (top_route_4)
     - one ``TIEHIx1`` for 272 pins, and placement buffers driving long strip
       wires (up to 467 ps)
     - a tie cell for each pin (a349cbe), wires cut at 100 um in placement and
       routing repair (a615589)
     - not judged: the rebuilt top was lost after detailed routing, where
       40 pins were over the limit (399 ps) before repair (top_closure_1);
       none over after repair on the extracted wires (top_closure_2), but
       the 17 scan outputs are driven from their AND2x4 gates with no buffer;
       a ``BUFx4`` after each (27f81af): electrical passes
       (top_closure_3); 23 pins on the net from ``u_part3``'s
       ``rd_lane_valid[6]`` after the first repair's buffers were routed
       (top_closure_4); a second repair round on the extracted routes
       (f715bb9): none over, electrical passes (top_closure_5)
   * - Routing, LVS
     - partition
     - 0 router violations, LVS clean (part_signoff_1)
     - new in the closure build: one M5 short between ``rd_data[210]`` and
       ``rd_data[306]`` at the south-edge pins after the ECO's 12 rounds; a
       net passing along the south edge beside the pins, which the router
       keeps in place around a marker
     - the second ECO round routes the marker nets again (79d57a1), and the
       nets whose guides come within 1 um of a last marker are routed once
       more (05db17e)
     - 1 short (part_closure_1); 0 router violations, LVS clean
       (part_closure_2, build D)
   * - Timing
     - partition
     - setup +22.1 ps, hold +4.0 ps (part_signoff_1)
     - no miss
     - kept through the changes
     - setup +10.3 ps, hold +5.0 ps in every mode and corner (part_closure_1);
       +1.1 ps and +6.2 ps (part_closure_2, build D)
   * - Timing
     - top
     - setup -35.4 ps, ``read_ok`` to ``head_seq``; hold -11.9 ps (slow),
       -6.4 ps (fast), all on views without wires (top_route_4)
     - the views' missing wires, 82 ps of clock skew against the path, and
       15 to 20 ps of hold lost between global routing and extraction
     - views read back their SPEF (97e9e4a), clock balance of both sides in
       each round and hold repair 20 ps high (a615589); the shift bound for
       ``rst_n`` in the flow and ``head_seq + 1`` kept in a register
       (7475500, fe2744c)
     - global route -41.2 ps after repair; after detailed routing -94.9 ps
       and -15.3 ps hold on extracted wires, repaired to +16.2 ps before the
       session crashed, so no routed top (top_closure_1); with the sums of
       the merge kept (2361436) and repair on the extracted wires in the
       routing session (2eef001, a245c5b), setup -42.3 ps at
       ``rast_ready`` to ``rast_data``, behind two hold buffers of the 40 ps
       global-route hold margin, and hold +12.2 ps (top_closure_2); with
       hold repair at 15 ps and kept 40 ps clear of setup (2820bbe), the
       hold buffers are gone from those paths, but setup is -56.4 ps on the
       path itself (76 endpoints, TNS -1,289 ps) and hold passes
       (top_closure_3). Cause: ``rast_ready`` fanned out to the select of
       the 512-bit payload multiplexer. The select now comes from
       registers (2154170), and the payload has a clock gate per 64-bit
       slice whose enable leaves the gate more of the cycle (3dd59f0):
       setup +0.1 ps at sign-off, 23 slew pins from the first repair's
       buffers (top_closure_4); a second repair round on the extracted
       routes (f715bb9): setup +6.6 ps, hold +10.9 ps, slack passes in
       every mode and corner (top_closure_5)
   * - Removal
     - top, shift
     - -65.6 ps, ``rst_n`` to the core synchronizer (top_route_4)
     - the reset bypass carries ``rst_n`` to the asynchronous clears in shift
     - bounded to one shift period with no removal check, because the tester
       holds it high; asserted in the scan shift testbench, whose fault run
       fails (a615589)
     - removal passes in every mode and corner (top_closure_2)
   * - Flat timing
     - both
     - setup -316.1 ps, hold -86.5 ps (top_route_4)
     - partition views written without wires
     - views read back the SPEF (97e9e4a)
     - setup fails, -78.4 ps at the slow corner in func and bist (-54.2 ps
       across the boundary); hold passes, +6.2 ps at worst (top_closure_2);
       -88.1 ps (-43.2 ps across the boundary), hold +6.2 ps
       (top_closure_3); -33.2 ps, all across the boundary, hold +4.1 ps
       (top_closure_5). Two of its causes then fixed: the paths from the
       ``bist_mode`` register through the BIST muxes are two-cycle paths
       with an RTL assertion (821b84c), and the port budgets count from the
       top's own registers as in the top's sign-off (11ded37). Left: setup
       -7.6 ps on the batch hand-off loop from ``u_part0/pair_ready``, hold
       -1.8 ps in shift at ``u_part2``'s credit input, both the 5% derate
       on the partition's own tree and wires that its views leave out
       (release_1_0). The partitions' clock pins now take 10% of the fast
       view's longest insertion as extra hold uncertainty in the top's flow,
       the top registers that ``pair_ready`` and ``last_pair`` reach take the
       clock 25 ps after the mean, and the partitions are balanced on the
       mean of both corners (0582e15): before the repair after detailed
       routing, flat hold +5.1 ps (func) and +7.1 ps (shift) passes, setup
       -26.9 ps on the same loop path (release_1_1_closure). The loop
       registers off port paths at 40 ps with 15 ps of extra setup
       uncertainty in the flow (53abaae) closed the loop (+24.6 ps) but
       hold repair, working from a port-budget reference register picked on
       pin loads alone (30.1 ps early), broke ``eng2_prim_valid`` into
       ``u_part2``: flat -27.4 ps, sign-off -12.9 ps (release_1_1, first
       build). The reference is now picked on estimated wires and the loop
       registers are aimed again after the balance (180ea15): flat timing
       passes in every mode and corner, setup +1.9 ps (func and bist, slow),
       hold +6.2 ps (func and bist, fast) and +7.0 ps (shift, fast);
       sign-off setup +13.7 ps, hold +11.0 ps (release_1_1); closed
   * - Levels
     - top
     - fails while the partition is not signed off (top_route_4)
     - the partition's misses above
     - follows the partition
     - pass, on the partition's GDS of the same build (top_closure_2);
       not judged in top_closure_3, whose run found no partition run in
       ``build/signoff``; failed in top_closure_4 because the partition's
       run predated ``rtl/output_fifo.sv``, which its bench reads; pass on
       the partition's run of the same RTL (top_closure_5)
   * - Clocks
     - top
     - FIFO macro clocks up to 217 ps early, ``clk`` port net with 141 ps
       slew (top_route_4)
     - the tree's tap points and an unbuffered port
     - measured FIFO taps and a port buffer (a615589)
     - FIFO macro clocks 28.4 to 33.4 ps early at the fast corner after the
       tree, port skew 20.4 ps; two clock pins of one output FIFO leaf at
       99.5 ps slew against 60 ps (top_closure_2): the tree builder had
       put a register 70 um from its leaf buffer, where 24.5 fF of wire
       slowed the edge; registers over 40 um from their leaf move to the
       nearest leaf of the same tree (2820bbe): clock slew 26.7 ps at worst,
       port skew 20.7 ps, clocks passes (top_closure_3). That step moved a
       payload clock gate onto a register leaf, whose 64 registers came out
       71.6 ps after the mean (top_closure_4); it now leaves clock gates
       alone (9b9535f): port skew 29.1 ps, but ``rast_data[0]``, 48.3 um
       from the only leaves of its gate's tree, has 64.3 ps of clock slew
       at the typical corner against 60 ps (top_closure_5). A leaf with such
       a sink now moves to the centre of its sinks (11ded37): 49.5 ps at
       ``rast_data[0]``, port skew 31.4 ps, clocks passes (release_1_0)
   * - Liberty model
     - top
     - slow model +42.3 ps of setup at ``rst_n`` and +21.2 ps of hold at
       ``rast_data[49]``, fast model +27.8 ps of setup at ``rast_data[206]``,
       against 20 ps (release_1_0)
     - ``write_timing_model`` gives each output one arc from its latest
       arrival, used for hold too, while the early arrival sees the smaller
       end of each pin's capacitance range; it counts the wire between a
       port and its buffer as a lumped load without resistance (on the
       partition, 84.2 ps of wire to ``rd_data[225]`` left the model 28.4 ps
       optimistic); ``rst_n`` not traced
     - an early ``_min`` model beside each late one, read for hold (f9a3204);
       port buffers beside their pins (0582e15)
     - on the partition's model alone, hold optimism from +18.1 to +6.7 ps
       (release_1_1_closure); on the top's models hold passes, +11.9 ps
       (slow) and +12.7 ps (fast), and setup fails at ``rst_n``, +41.0 ps
       (slow) and +29.9 ps (fast), and at twelve ``test_scan_out`` ports,
       up to +29.6 ps. ``rst_n`` traced: the partition's view
       gives its input checks as scalars at an ideal transition, and the
       top drives ``u_part3/rst_n`` with 216 ps; a view written at the top's
       pin transitions moved ``rst_n`` inside 20 ps on the first build and
       left +29.0 ps at ``test_scan_out[2]`` (release_1_1). The top's model
       is now written flat from both levels' netlists and SPEF, with every
       input at the transition of a ``BUFx4`` (48bcacc): setup +7.2 ps and
       hold -14.0 ps at the slow corner, +4.6 and +7.2 ps at the fast
       corner, ``make liberty-vs-flat`` passes (release_1_1); closed
