Project checks
==============

The installed ``signoff`` command signs off each level on its own. It times
the top against the partition's Liberty view, counts only the top's own
registers for skew, traces no scan chain and leaves several floorplan targets
of the specification to us. Four short checks in ``scripts/`` cover that
ground. They take their inputs as make variables, default to the latest
database and netlist of each level, and write everything under
``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Tool
     - What must hold
   * - ``make xcheck``
     - Icarus Verilog
     - No control output is X or Z after both resets
   * - ``make scan-shift``
     - Icarus Verilog
     - Every one of the 17 chains shifts a pattern through with the delay
       and polarity of its chain list
   * - ``make flat-timing``
     - OpenSTA
     - No negative setup or hold slack in any mode at either corner, timed
       flat across the four partitions
   * - ``make targets``
     - OpenROAD
     - Utilization, channels, partition row, die aspect, pin edges and
       SLVT share, with the clock insertion figures of each level

``make checks`` runs all four and ``make checks-faults`` runs the planted
faults below. The makefile is ``scripts/checks.mk``. On this machine the X
check takes about a minute, the scan shift about ten (every chain is shifted
through all 1,277 edges with the whole netlist switching), the six flat timing
sessions two minutes with ``-j3`` and each level's targets under half a
minute.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TOP_DB``, ``PART_DB``
     - the newest of ``final.odb``, ``cts.odb``, ``scan.odb`` and
       ``place.odb`` in ``build/scamper_top/`` and ``build/reorder_part/``
   * - ``TOP_NETLIST``, ``PART_NETLIST``
     - ``final.v`` of each level once routing has written it, otherwise a
       netlist that ``scripts/write_netlist.tcl`` writes from the database
       above into ``build/checks/netlists/``
   * - ``TOP_SPEF``, ``PART_SPEF``
     - ``final.spef`` beside a ``final.v`` netlist, otherwise none
   * - ``TOP_CHAINS``, ``PART_CHAINS``
     - ``scan/chains.txt`` of each level, as the stitching scripts write it

So the checks follow the flow without changes. Before routing they read the
stitched or placed databases, and once ``final.odb``, ``final.v`` and
``final.spef`` exist they read those. Any of the variables can be set on the
command line, for example ``make xcheck TOP_NETLIST=build/scamper_top/synth.v
PART_NETLIST=build/reorder_part/synth.v``.

Reset X check
-------------

``scripts/xcheck_tb.sv`` simulates the top netlist with the partition
netlist, the register file model ``rtl/macros/fakeregfile_128x64.sv`` and the
kit's cell models. The kit ships its models for RVT only, so the makefile
copies them into ``build/checks/cells/`` once for each flavour (R, L and SL)
and renames the cells and their UDPs. The copies also give every flop and
latch output a 10 ps delay. At zero delay a flop behind a deeper branch of
the clock tree, or behind a clock gate, samples its neighbour's new value.

Both clocks run (``clk`` at 1 ns, ``apb_pclk`` at 10 ns and offset by a
quarter of ``clk``), every input is held at a known value (valids, data and
test pins low, ``rast_ready`` high), ``apb_presetn`` is low for six
``apb_pclk`` cycles and ``rst_n`` for 64 ``clk`` cycles. From the first
falling ``clk`` edge after ``rst_n`` rises, and for 400 cycles more, these
outputs are sampled at every falling edge:

``cmd_ready``, ``eng0_bat_valid`` to ``eng3_bat_valid``, ``eng0_prim_ready`` to
``eng3_prim_ready``, ``rast_valid``, ``rast_kind``, ``rast_lane_valid``,
``apb_pready``, ``apb_pslverr``, ``test_bist_done``, ``test_bist_fail`` and
``test_scan_out[16:0]``.

The first X or Z of each output is printed with its time. The check passes
only when all 401 samples of all 34 bits are known. The data outputs
(``rast_data``, ``eng*_bat_data``, ``apb_prdata``) are not checked, because
they can carry unwritten register file words legally. No traffic is offered,
so the check says nothing about X that only traffic would uncover.

Scan shift
----------

``scripts/scan_shift_tb.sv`` holds ``test_mode`` and ``test_scan_en`` high and
runs ``clk`` and ``apb_pclk`` at 100 MHz. Each chain gets its own pattern of
its length plus 64 bits, applied at the falling edge of its clock, so that a
crossed pair of chains shows as well as a broken one. Chains 0 to 15 shift
on ``clk`` and chain 16 on ``apb_pclk``.

``scripts/chain_lengths.tcl`` reads both chain lists. A top chain is its own
segment followed by the partition chain named on its last line, and the
script stops on a gap in the positions, a second partition chain or a
partition chain that the partition list lacks. ``SDFH`` has only ``QN``, so
every flop inverts. After k edges the output of a chain of L flops must equal
the bit applied at edge k minus L, inverted when L is odd, for every k from L
to L plus 64. When a chain fails, the bench searches for the delay and
polarity that the output does follow and prints them, which tells a lost or
added flop from a crossed chain.

The check does not capture. It proves the shift path and the chain lists,
not the scan muxes' D side, the clock gates' test enable in capture, or any
fault coverage.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in ``sta``, one session for each mode and
corner, six in all. Only one corner is loaded in a session, because with
several loaded a generated clock's latency mixes them. A session reads the
kit's libraries of its corner (SS or FF, all three flavours) and the register
file's typical view, then the partition netlist, the top netlist, and links
``scamper_top``. With routed netlists it reads the top's SPEF and the
partition's SPEF four times, once under each of ``u_part0`` to ``u_part3``
(``read_spef -path``). The mode's SDC files are those of the top
(``constraints/scamper_top.MODE.sdc``, with ``scamper_top.io.sdc`` in
``func`` and ``bist``). With both netlists routed the clocks are propagated
and ``clock_tree_built`` is set first, so the port budgets count from the
registers' mean arrival as in sign-off.

Each session prints the setup and hold WNS and TNS of the whole design, the
worst path of each group, and the three worst register-to-register paths of
each kind that pass a partition pin. With propagated clocks it also prints
the insertion delay at the top's registers and at the partitions' registers,
which shows whether the two trees are balanced against each other. A session
fails on negative setup or hold slack, and also when no register-to-register
path crosses the boundary, which would mean that the partitions were not
linked.

Flat timing uses no Liberty view of the partition, so it does not share the
view's faults. For example ``write_timing_model`` counts the clock port's
driving cell into every arc of a view. It does not judge slew, capacitance,
fanout, port budgets as such or the exceptions, which sign-off covers at
each level. Until both levels are routed the sessions say so in their
output: clocks are ideal and no parasitics are read, so every figure is an
estimate.

Floorplan targets
-----------------

``scripts/check_targets.tcl`` runs once for each level in OpenROAD and
prints one line a target.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Rule
   * - both
     - ``slvt_share``
     - SLVT cells at most 32% of standard cells (taps, fill and decaps
       aside)
   * - ``reorder_part``
     - ``utilization``
     - cells, taps and macros over the core at least 56%, counted as
       ``report_design_area`` counts it, fill aside
   * - ``scamper_top``
     - ``die_aspect``
     - width over height 2.0, within 1%
   * - ``scamper_top``
     - ``partition_row``
     - ``u_part0`` to ``u_part3`` on one row, west to east in that order,
       nearer the north edge than the strip is tall, with no macro beside
       them
   * - ``scamper_top``
     - ``channels``
     - each gap between neighbouring partitions at most 10 um, with no cell
       in it
   * - ``scamper_top``
     - ``pin_edges``
     - ``engN_*`` on the north edge within the span of ``u_partN``,
       ``cmd_*`` and ``apb_*`` west, ``rast_*`` east, ``test_*``, ``clk``
       and ``rst_n`` south, and no port without a rule
   * - both
     - ``clock_*``
     - insertion delay and skew at the registers with propagated clocks at
       the slow corner, printed as figures once the tree exists

The specification sets no limit on skew or insertion, so those lines are
figures. On a database without a clock tree the line reads ``NOT RUN`` and
the level fails, since the figure is missing. The parasitics are those of
``final.spef`` with a final database, otherwise estimated from placement. The
partition's own floorplan rules (macro columns, keep-outs, orientation,
scan ports) stay with ``scripts/check_floorplan.tcl``.

Planted faults
--------------

Each check was seen to fail once on a bad input made by a script in
``tests/faults/``, and ``make checks-faults`` repeats it.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Failure
   * - ``xcheck-fault``
     - ``xcheck_unreset_flop.py`` takes the reset out of the flop behind
       ``test_bist_done`` by feeding its D from its own output
     - ``xcheck: test_bist_done is x at 120000 ps, 0 cycles after reset``,
       and ``cmd_ready`` follows 30 cycles later
   * - ``scan-shift-fault``
     - ``scan_swap_links.py`` swaps the scan inputs of the 101st flops
       (position 100) of chains 0 and 1
     - ``chain 0 FAIL, 1211 flops expected, the output follows no delay of
       its own input``, the same for chain 1, and the other 15 pass
   * - ``targets-fault``
     - ``targets_bad_floorplan.tcl`` moves ``rast_valid`` to the west edge
       in one copy of the top, and ``u_part1`` 4 um west in another
     - ``pin_edges FAIL 2423 pins, 1 misplaced rast_valid (west)`` and
       ``channels FAIL 2.372, 10.372, 6.372 um``

Results
-------

The runs below were made on the databases of the working tree at commit
bd559dc, before routing. The partition had its clock tree (``cts.odb``), and
the top was stitched (``scan.odb``) with no tree.

.. list-table::
   :header-rows: 1

   * - Command and inputs
     - Result
   * - ``make xcheck`` on both ``synth.v`` netlists
     - pass, 34 outputs known in all 401 cycles
   * - ``make xcheck`` on the netlists of ``scamper_top/scan.odb`` and
       ``reorder_part/cts.odb``
     - FAIL, ``test_scan_out[0]`` to ``[15]`` are X from reset on
   * - ``make scan-shift`` on the same netlists and both ``scan/chains.txt``
     - pass, 17 chains of 1,211 to 1,213 flops (177 on ``apb_pclk``), 1,105
       output bits compared
   * - ``make targets-part`` on ``reorder_part/cts.odb``
     - pass, utilization 61.8% (4,733 of 7,659 um2), SLVT 0.3% (45 of
       16,017 cells), insertion 277.0 to 361.6 ps and skew 84.6 ps at the
       3,406 flops (slow corner, placement estimate)
   * - ``make targets-top`` on ``scamper_top/scan.odb``
     - not passed, because the tree is missing. Die 311.472 x 155.736 um
       (2.000 to 1), partitions in one row 5.08 um under the north edge
       over a 41.31 um strip, channels 6.372 um with no cell, 2,423 pins
       on their edges, SLVT 0% of 21,989 cells
   * - ``make flat-timing`` on the same netlists, no SPEF, ideal clocks
     - FAIL on hold in every mode. Setup WNS +210.8 ps (``func`` and
       ``bist``, slow) and +770.0 ps (``shift``, slow). Hold WNS -10.6 ps
       at the slow corner and -11.5 ps at the fast corner

The X on ``test_scan_out`` is real. Each partition chain ends on a flop
without a reset (for example ``u_buffer.u_bank0_slice0.wr_addr[5]`` on chain
0), and in functional mode its value reaches the port. Either the last flop
of each partition chain must be one with a reset, or the top must hold the
scan outputs at 0 while ``test_mode`` is low. Chain 16 ends on
``apb_pslverr``, which is reset, and is known.

The hold misses are at the top's own input ports (``apb_presetn`` into the
APB reset synchronizer, removal -9.5 ps, and ``test_scan_in[16]`` into
``apb_pready``), where the top has had no hold repair yet. Register-to-register
paths across the boundary had +33.9 ps of hold and +704.8 ps of setup at the
fast corner. None of these figures counts wire or clock tree, so they stand
only until both levels are routed.
