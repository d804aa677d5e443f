Project checks
==============

The installed ``signoff`` command signs off each level on its own. It times
the top against the partition's Liberty view, counts only the top's own
registers for skew, traces no scan chain and leaves several floorplan targets
of the specification to us. It also runs no memory BIST on the netlist, and
it judges each level's IR drop against that level's share alone, while the
specification's limit is on the sum. Seven short checks in ``scripts/``
cover that ground. They take their inputs as make variables, default to the latest
database, netlist or sign-off report of each level, and write everything
under ``build/checks/``.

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
   * - ``make liberty-vs-flat``
     - OpenSTA
     - At the slow and fast corners, every port's worst setup and hold slack
       in the top's hand-off Liberty model lies within 20 ps of flat timing
       of the same netlists
   * - ``make targets``
     - OpenROAD
     - Utilization, channels, partition row, die aspect, pin edges and
       SLVT share, with the clock insertion figures of each level
   * - ``make bist-netlist``
     - Icarus Verilog
     - The BIST of all 36 macros, started from ``test_bist_start``, ends
       within 1,600 cycles with no fail bit, at the pins and over APB
   * - ``make ir-split``
     - Python
     - At each rail, the top's drop at the partition pins plus the
       partition's drop, and the top's drop at its own cells, stay within
       3% at 1.25 times the virus power, and each level within its share
   * - ``make pin-edges``
     - Python
     - Every signal pin of each level's hand-off LEF touches one die edge,
       the edge that the pin stage plans for its port; writes the tables of
       pins by edge and layer for the integration notes

``make checks`` runs all eight and ``make checks-faults`` runs the planted
faults below. The makefile is ``scripts/checks.mk``. On this machine the X
check takes about a minute, the scan shift about ten (every chain is shifted
through all 1,277 edges with the whole netlist switching), the six flat timing
sessions two minutes with ``-j3``, each level's targets under half a
minute, the BIST run about a minute (a quarter of it compiling) and the IR
split well under a second.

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
   * - ``IR_TOP_REPORT``, ``IR_PART_REPORT``
     - ``report.json`` of each level's whole sign-off run, in
       ``build/signoff/scamper_top/`` and ``build/signoff/reorder_part/``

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
registers' mean arrival as in sign-off. That mean is taken over the top's own
registers, as in the top's sign-off, where each partition is a single cell.
The session reads the SDC with ``at_mean_arrival`` replaced by its own
``top_mean_arrival``, which leaves the partitions' registers out and prints
the reference register it chose. Over all registers the mean came out 78 ps
later at the slow corner, and the command inputs missed their 450 ps budget
by 16.1 ps only for that reason (record Top level, fifth closure build).

Each session prints the setup and hold WNS and TNS of the whole design, the
worst path of each group, and the three worst register-to-register paths of
each kind that pass a partition pin. With propagated clocks it also prints
the insertion delay at the top's registers and at the partitions' registers,
which shows whether the two trees are balanced against each other. A session
fails on negative setup or hold slack, and also when no register-to-register
path crosses the boundary, which would mean that the partitions were not
linked.

In shift mode a session then lets ``test_scan_en`` go, gives it an input
delay of 0 on ``clk``, and prints its latest and earliest arrival at the
registers of each clock, for the integration notes. Sign-off holds the pin
constant in every mode, so this is the only timing of its change. It comes
after the pass or fail figures and does not change them.

Flat timing uses no Liberty view of the partition, so it does not share the
view's faults. For example ``write_timing_model`` counts the clock port's
driving cell into every arc of a view. It does not judge slew, capacitance,
fanout, port budgets as such or the exceptions, which sign-off covers at
each level. Until both levels are routed the sessions say so in their
output: clocks are ideal and no parasitics are read, so every figure is an
estimate.

Liberty against flat timing
---------------------------

``scripts/liberty_vs_flat.tcl`` times the same plain constraints twice at one
corner, once flat on both final netlists with their SPEF, as flat timing
does, and once on the top's hand-off Liberty model, placed in a shell module
with the top's ports. The shell is written from the header of the top's
netlist. The constraints are the two clocks, asynchronous to each other and
propagated, a ``BUFx4_ASAP7_75t_L`` on every input, 10 fF on every output,
and every port at the edge of its clock with a delay of 0. There is no
derate, uncertainty or case analysis, because the model has none. The model
is the late one for setup and the early one for hold, read with
``read_liberty -max`` and ``-min`` (integration notes, Hand-off views). The
slack of a port is then the time that its paths leave inside the block, and the
model must give the flat figure within 20 ps (2% of the period, the
tolerance of sign-off's record) for setup and for hold, at every port that
either session times. The first session writes its slacks to
``build/checks/liberty/flat_CORNER.tsv`` and the second compares.
``make liberty-vs-flat-fault`` compares the fast model with slow flat timing,
which must fail.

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
     - ``clock_sinks``
     - every input on a clock net is a tree buffer or inverter, a flop's
       clock pin, a register file's ``rclk`` or ``wclk``, a clock gate's
       ``CLK`` or a partition's ``clk``, every sink has a clock arrival, and
       every edge-triggered register's clock pin lies on a clock net
   * - both
     - ``clock_*``
     - insertion delay and skew at the flops with propagated clocks, printed
       as figures once the tree exists, with the register files' ``rclk``
       pins against the flops' mean and their ``wclk`` pins, the clock gates
       and, at the top, the partitions' ``clk`` pins apart
   * - both
     - ``macro_clock``
     - each register file's ``rclk`` against the mean arrival of its own
       registers, with the worst setup and hold slack at its inputs and from
       its read data, printed as a figure, and a failure when one of its
       three register groups is empty

The clock lines are timed with the functional SDC at the slow corner, which
is the corner that ``make targets`` runs. Another corner is checked by hand
with ``CHECK_CORNER`` set to ``typical`` or ``fast`` and that corner's
libraries in ``CHECK_LIBS``, the partition's view of the same corner
included at the top. The check stops when a kit library or the partition
view is named for another corner, and when ``CHECK_SPEF`` is set but
missing. With ``CHECK_SPEF`` empty the parasitics are estimated from
placement.

The specification sets no limit on skew or insertion, so those lines are
figures. A partition's ``clk`` pin takes the clock a whole partition tree
before its registers (about 260 ps at the slow corner), so it is listed on
its own, and so is a clock gate, which is a branch point and no register.
Until release 1.1 the check counted those pins, and the clock gates' pins,
among the macro pins, and release 1.0's record gave the FIFO macros a range
from 374.0 ps that was in fact the partitions' pins. A sink of any other
kind (a plain gate on the clock, a latch, a clock pin without an arrival)
fails ``clock_sinks``, because the figures would leave it out. On a
database without a clock tree the clock lines read ``NOT RUN`` and the level
fails, since the figure is missing.

The mean of every flop is pulled late by registers that a register file
never talks to, such as the top's loop registers. ``macro_clock`` therefore
compares each ``rclk`` pin with three groups of flops: the start points of
paths to ``raddr_in`` and ``ren_in``, those to ``waddr_in``, ``wen_in``,
``wdata_in`` and ``wmask_in``, and the flops that capture ``rdata_out``.
A flop in two groups counts in each (``bist_mode`` feeds both sides), and
tied pins give no group member. A start or end point that is no flop, such
as the partition's ``rd_en`` port, is listed after the figure. For example
the top's ``u_state_fifo.u_row1_slice0.u_macro`` reads -46.5 ps against 164
flops at the fast corner. The plan hangs the macro clock pins about 30 ps
early so that their inputs meet the macro's 50 ps of hold (design review,
R9). That is a design aim and not a limit, so the line is a figure, and the
slacks are judged by sign-off.

The
partition's own floorplan rules (macro columns, keep-outs, orientation,
scan ports) stay with ``scripts/check_floorplan.tcl``.

Memory BIST
-----------

``scripts/bist_tb.sv`` runs the BIST of every macro on the top netlist with
the partition netlist, reading the same register file model and cell model
copies as the X check, with the same clocks and resets. No traffic is
offered. Once ``cmd_ready`` shows that the reload after reset is done (at
most 2,000 cycles), the bench reads ``ID`` over APB, raises
``test_bist_mode`` and pulses ``test_bist_start`` for one ``clk`` cycle ten
cycles later. The start is taken from the pin because it reaches the
sequencer in a fixed number of cycles. The BIST started by a write of
``CONTROL.BIST_START`` is left to the testbench on the RTL.

The run passes when all of the following hold:

- ``test_bist_done`` rises within 1,600 cycles of the start pulse and stays
  high for 50 more cycles.
- ``test_bist_fail`` is 0 at every falling ``clk`` edge from the start pulse
  to the end of the run.
- ``STATUS`` reads ``BIST_RUNNING`` 0, ``BIST_DONE`` 1 and ``BIST_FAIL`` 0,
  eight ``apb_pclk`` cycles after done, and ``BIST_FAIL0`` and bits 3:0 of
  ``BIST_FAIL1`` read 0.

A failing macro is printed with its number and instance, in the macro
numbering of the registers (interface specification, Registers), so
``bist-netlist: macro 23 (u_part2.u_buffer.u_bank1_slice3) failed`` names
the fourth slice of bank 1 in ``u_part2``.

The model's fault package can make one bit of a macro stick at 0, as in the
RTL testbench. The macro is named by its instance names in order, as
described in Scamper-PD verification (Runs). The bench sets it
from two plusargs, passed in ``BIST_PLUSARGS``, for example
``+fault_macro=u_state_fifo.u_row1_slice0 +fault_bit=0``. Note that the
model file is compiled ahead of the bench and the bench imports the package
whole, because Icarus rejects an assignment to a package variable by its
qualified name. Icarus prints escaped netlist names without the backslash,
so the paths match the RTL's.

The simulation has no SDF. It shows that the BIST muxes, the macro pins, the
clock gates, the done and fail gathering and the APB read-back work in the
netlist, but not that they meet 1 GHz, which flat timing and sign-off judge.

IR split
--------

The plan splits the specification's 3% at 1.25 times the virus power into
1.8% for the top (bumps to partition pins) and 0.6% for the partition (pins
to cells), both at the virus's own power (plan, IR drop). These shares are
the ``ir_drop_pct`` limits of the two sign-off configurations, so
``signoff`` holds each level to its share but never sees the sum.

``scripts/ir_split.py`` reads both reports. In each it takes the ``ir``
check's ``drop/NET`` lines, one a rail (``VDD`` and ``VSS``), and the check's
``ir_drop_pct`` figure, which must equal the worst line, and checks each
level against its share. The drops of the two levels add only at the
partitions, so the script also reads the top's voltage map of each rail
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` beside the top's report).
It gives the top's drop at each partition's supply node (the rows of
``u_part0`` to ``u_part3``) and at its own cells, adds the partition's drop of
the same rail to the worst partition node, and judges that sum and the own
cells alone, each scaled by 1.25, against 3%. The supply voltage is taken
from each report's millivolts over its percent, and the two must agree.

The script fails, with the level marked ``NOT RUN``, when a report is
missing or is not JSON, is another design's (its ``top`` field), comes from
an early run, has no ``ir`` check, holds an ``ir`` item that could not run,
has a ``drop/`` line it can't read, or lacks the figure. So the check fails
until both levels have a routed sign-off run. A run with ``--only ir`` is
enough, and its folder can be given as, for example,
``make ir-split IR_TOP_REPORT=build/signoff/top_ir/report.json``.

The split is only as good as the virus window. In the bench's workload only
``u_part0`` is the head partition, and each partition sits differently under
the bumps (design review, S5), so a pass here does not yet cover the other
three.

BIST status crossing
--------------------

``make control-crossing`` simulates ``scamper_control`` on its own in
Verilator, with ``clk`` at 1 ns and ``apb_pclk`` at 10 ns, to show that
``STATUS`` never gives a false picture of the BIST while its bits cross from
``clk``. The bench ``tb/control_crossing_tb.sv`` is compiled with its own
``sync_2ff`` (``tb/control_sync_2ff.sv``) in place of the RTL's. Its input
reaches the first stage between 0 and 500 ps late, drawn for every
synchronizer instance and every trial from a hash of the seed, the trial and
the instance path, so any synchronizer the RTL has is covered without naming
it. A quarter of the draws take 0 ps and a quarter 500 ps, because the widest
skew between two crossings shows a fault most often.

Each trial resets both domains, moves ``apb_pclk`` against ``clk`` by a
random amount, writes ``CONTROL.BIST_START`` and reads ``STATUS`` back to
back. The bench drives ``part_bist_done``, ``fifo_bist_done`` and the fail
bits itself, and each partition and the FIFO finish on a cycle of their own.
No macro fails in 40% of the trials and one to three fail in the others. Half
the trials end with a core reset at a random cycle after done, while the
reads go on. The bench drives and samples at falling edges. Every read
without ``apb_pslverr`` is checked as below, where "failing" means that the
bench set a fail bit.

.. list-table::
   :header-rows: 1

   * - Failure line
     - Read
   * - ``BIST_DONE without BIST_FAIL after a failing BIST``
     - ``BIST_DONE`` 1 and ``BIST_FAIL`` 0 in a failing trial
   * - ``BIST_RUNNING and BIST_DONE together``
     - both 1
   * - ``neither BIST_RUNNING nor BIST_DONE after BIST_RUNNING was read``
     - both 0 after an earlier read showed ``BIST_RUNNING``, before the core
       reset
   * - ``BIST_RUNNING after a core reset that followed BIST_DONE``
     - ``BIST_RUNNING`` 1 after the core reset
   * - ``BIST_FAIL after a passing BIST``
     - ``BIST_FAIL`` 1 in a passing trial
   * - ``no BIST_DONE with the right BIST_FAIL once done has crossed``
     - taken more than 41 ns after the ``clk`` edge that raised
       ``test_bist_done`` (four ``apb_pclk`` cycles and 1 ns of crossing),
       without ``BIST_DONE`` 1 and the trial's ``BIST_FAIL``

``test_bist_fail`` must also be right when ``test_bist_done`` rises, and done
must wait for every done input. The run prints each violation with its trial
and, once a trial, the clock phase, the failing macros and the delays of the
BIST synchronizers. It ends with a count of each kind and ``CONTROL CROSSING
PASS`` or ``CONTROL CROSSING FAIL``, and the target passes only on the pass
line with no failure. ``CONTROL_TRIALS`` sets the number of trials (default
3,000, about 45,000 reads), and ``+seed=N`` on the binary picks another
draw. The simulation takes under two seconds after a compile of about 20
seconds. Everything is written under ``build/control/``, and both targets
are among the landing checks of ``make ci-flow``, not in ``make checks``.

``make control-crossing-fault`` applies
``tests/cases/control_split_status.patch`` to a copy of the control block.
The patch gives back the earlier block, in which running, done and fail
each crossed through a synchronizer of their own and ``STATUS`` set the three
bits side by side. The target passes only when that run fails with at least
one ``BIST_DONE without BIST_FAIL`` line. With the default seed it gives 52
violations in 3,000 trials (12 done without fail, 17 running and done
together and 23 with neither), for example:

.. code-block:: text

   control-crossing: FAIL trial 650, STATUS read at 264394.967 ns reads 0x28, BIST_DONE without BIST_FAIL after a failing BIST
   control-crossing:   trial 650 had apb_pclk 467 ps after clk, failing macros 2 32, BIST synchronizer delays u_bist_active_sync 325 ps u_bist_done_sync 29 ps u_bist_fail_sync 485 ps u_bist_request_sync 110 ps

Here the done bit reached its synchronizer before the ``apb_pclk`` edge and
the fail bit after it. The current block passes all 3,000 trials, and 10,000
trials with each of seeds 2, 3 and 4.

Whole sign-off
--------------

``make signoff`` in the top makefile builds both levels from a clean
checkout, signs them off and runs these checks, in the steps below. It takes
hours, so it has been checked only with ``make -n signoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Passes when
   * - ``flow-part``
     - ``make -k route-part part-views``
     - the partition is routed, its GDS written and its LEF and three
       Liberty views written from ``final.odb``
   * - ``flow-top``
     - ``make -k route-top``
     - the top is routed and its GDS, with the partition's inside, written
   * - ``run-reorder_part``
     - ``signoff run signoff/reorder_part.toml --out
       build/signoff/reorder_part``
     - the verdict is ``SIGNOFF PASS``
   * - ``run-scamper_top``
     - ``signoff run signoff/scamper_top.toml --out
       build/signoff/scamper_top``
     - the verdict is ``SIGNOFF PASS``
   * - ``checks``
     - ``make -k checks``
     - every check above passes

Every step runs even when an earlier one failed, and each records its pass
in ``build/signoff/steps/``. At the end a summary prints one line a step and
the two verdicts, and the target fails unless all five steps passed. Note
that ``SIGNOFF OPEN`` exits 0 but counts as a failure here, since an open row
is not signed off. A few things are arranged on purpose:

- Both flow steps and the checks are given
  ``PART_VIEW_DB=build/reorder_part/final.odb``, so the top is placed, timed
  and signed off on views of the routed partition, whose LEF matches its GDS.
- The top gets a make of its own after the partition, because the top's GDS
  rule looks for the partition's GDS when make reads the makefiles. In one
  make the top's GDS would leave the partition an empty cell.
- The steps after a level's routing are given its ``final.odb`` and
  ``final.gds`` with ``-o``. Otherwise a level whose routing failed would be
  routed again by the next step, for hours, to fail the same way.
- The partition is signed off first, because the top's ``levels`` check
  needs the partition's whole run on the same GDS.

``SIGNOFF_CORES`` (default 4) is passed to both ``signoff`` runs, and so is
``SIGNOFF_ARGS`` (default empty). ``SIGNOFF_ARGS=--record`` renews
``runs/signoff.csv`` from the run, which the ``record`` check needs after a
change that moves the figures by more than 2%.

Planted faults
--------------

Each check was seen to fail once on a bad input, and ``make checks-faults``
repeats it. The netlist faults are made by scripts in ``tests/faults/``, the
BIST fault by the model's fault package, and the IR split reads hand-written
reports in ``tests/cases/ir_split/``, shaped as ``signoff run --only ir``
writes them.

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
       in one copy of the top, and ``u_part1`` 4 um west in another.
       ``targets_bad_clock.tcl`` puts an ``AND2x2`` on the clock net of
       ``u_buffer.u_bank0_slice0.u_macro`` in one copy of the partition, and
       leaves that macro's ``raddr_in`` and ``ren_in`` floating in another
     - ``pin_edges FAIL 2423 pins, 1 misplaced rast_valid (west)``,
       ``channels FAIL 2.372, 10.372, 6.372 um``, ``clock_sinks FAIL ...,
       1 unclassified: fault_clock_and/A (AND2x2_ASAP7_75t_R)`` and
       ``macro_clock FAIL u_buffer.u_bank0_slice0.u_macro: no register at
       its read address and enable``
   * - ``bist-netlist-fault``
     - bit 37 of macro 23 (``u_part2.u_buffer.u_bank1_slice3``) stuck at 0
       in the model
     - ``macro 23 (u_part2.u_buffer.u_bank1_slice3) failed``, the only macro
       in the map (0x000800000), with ``test_bist_fail`` high when done rose
   * - ``ir-split-fault``
     - the clean case must pass, and three must fail: the top's ``VSS`` at
       2.1046% at ``u_part2``'s node, a top map without partition rows, and a
       partition report without its ``ir_drop_pct`` figure
     - ``VSS at the partition cells 2.105 % (u_part2 pin) + 0.3851 %
       (reorder_part) = 2.49 %, 3.112 % at 1.25 times, limit 3 %: FAIL``
       while the own cells pass, ``scamper_top VDD NOT RUN, no partition
       rows``, and ``reorder_part NOT RUN, the ir check of ... gives no
       ir_drop_pct figure``
   * - ``liberty-vs-flat-fault``
     - the top's fast Liberty model compared with flat timing at the slow
       corner
     - ``setup slack, model minus flat, worst +982.8 ps at test_scan_en (at
       most 20): FAIL``
   * - ``handoff-fault``
     - ``handoff_early_model.tcl`` writes the partition's fast view with
       every output's early arrival read 100 ps later than the timer gives
       it (a wrapper round ``get_property``), so that the early model would
       come out later than the late one
     - ``handoff: output batch_retire arrives 86.8 ps later early than
       late``, and no view is written (release 1.1)
   * - ``handoff-flat-fault``
     - the top's slow model written flat with ``u_part3``'s SPEF left out
     - ``handoff: SPEF leaves 16212 drivers with loads and 1175 partially
       unannotated``, and no view is written (release 1.1 databases)
   * - ``pin-edges-fault``
     - the clean case ``tests/cases/pin_edges/good.lef`` must pass, and
       three must fail: ``off_edge.lef`` with ``out_b`` in the middle of the
       die, and the clean case with ``out_b`` planned on the west edge or
       given no plan
     - ``pin out_b touches no edge``, ``out_b on east, plan west`` and
       ``out_b on east, plan none``

Results
-------

The checks of the release build, made by ``make signoff`` on the final
netlists, databases and SPEF of both levels, are in the run record Release
1.1, and all pass. Flat timing passes in every mode and corner (setup
+1.9 ps at the slow corner, hold +6.2 ps at the fast corner), and the top's
Liberty model lies within 7.2 ps of flat timing in setup and 14.0 ps in
hold at every port. ``make checks-faults`` ran on the same build, and every
planted fault failed as it should.

Measurements for the run records
--------------------------------

``make measure`` (``scripts/measure.mk``) measures the final databases of both
levels and writes ``build/checks/measure/summary.txt`` with detail files beside
it. It is a measurement, not a check with a limit, and it is not part of
``make checks``. It gives the hold buffers of each level (instances named
``holdN``) by the class of their worst hold path at the fast corner, with
their count, their delay and the flow's own hold-repair lines beside them,
the top's power by group from sign-off's instance report (clock network, hold
buffers, scan-enable buffers, flops, other logic, FIFO macros, partitions),
which must add up to sign-off's total, the clock arrival of every register
class of both levels at the slow, typical and fast corners, and the
arrival of ``test_scan_en`` at every flop, flat, at the slow and fast
corners. The summary names the revision and the checksum of every input,
and stops unless each level's sign-off report names the database that it
measures. ``make measure-fault`` shows it failing on a power table that no
longer adds up and on a netlist whose hold buffers were renamed.

``make measure-macro-hold`` reports, at each level, the worst hold path into
a data, address or enable pin of a register file at the fast corner in the
func mode, in full with the clock paths expanded. Its library hold time line
shows the derated requirement (55 ps for the 50 ps of the view). It stops when
a level has no register file or none of their inputs is timed.
