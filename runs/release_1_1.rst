Release 1.1
===========

Release 1.1 is commit 48bcacc. Its figures come from one ``make signoff
SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of that
commit with an empty build folder, started at 04:44 and finished at
07:43 (2 h 59 min: the partition 26 min to its views, the top 1 h 48 min
from synthesis to GDS, then both sign-off runs and ``make checks``),
followed by ``signoff run signoff/NAME.toml --release`` at both levels.
Both runs compared the limits files with their locked copies (``lock``
passes). The code differs from the first release build at
180ea15 (below) in the way the top's Liberty model is written, and in a
rewrite of the top's clock-tree and routing scripts that keeps their
results. Both levels came out byte for byte as in that build: the final
netlists and DEF of both levels are identical, and so are their SPEF files
apart from the date line, so every figure of the layout, sign-off and flat
timing below is that build's.

* **SIGNOFF PASS at both levels**: ``reorder_part`` 28 checks passed and
  ``scamper_top`` 29 checks passed in the ``make signoff`` run; the
  ``--release`` runs gave SIGNOFF PASS for ``reorder_part`` (29 passed) and
  SIGNOFF PASS (30 passed) for ``scamper_top``.
* **Flat timing passes in every mode and corner** (``make flat-timing``):
  setup +1.9 ps at the slow corner in func and bist, +758.4 ps in shift;
  +232.6 ps at the fast corner in func and bist, +869.5 ps in shift. Hold
  +27.5 ps at the slow corner in every mode; +6.2 ps at the fast corner in
  func and bist, +7.0 ps in shift.
* **The top's Liberty model agrees with flat timing** (``make
  liberty-vs-flat``): setup +7.2 ps at ``apb_prdata[24]`` and hold -14.0 ps
  at ``test_scan_out[4]`` at the slow corner, +4.6 ps at ``rast_seq[4]``
  and +7.2 ps at ``test_scan_out[15]`` at the fast corner, against 20 ps.
  With no miss left, ``signoff/pending`` is removed.

.. image:: release_1_1.png

The routed ``scamper_top`` of this build (``scripts/layout_png.py`` on
``build/scamper_top/final.odb``), drawn as in release 1.0.

The top's Liberty model
-----------------------

Release 1.1 was first built at 180ea15, and that build's hand-off model
failed ``make liberty-vs-flat``: +41.0 ps of setup at ``rst_n`` (slow) and
up to +29.6 ps at twelve ``test_scan_out`` ports, against 20 ps (The build of
180ea15, below). The model was written on the top's database with the
four partitions bound to the partition's view, so every path through a
partition came from the view's arcs. Two differences were found there.
The view's input checks are single values computed at an ideal transition
at the partition's pin, while the top drives ``u_part3/rst_n`` with a
216 ps transition; and the view alone is 12.3 ps optimistic at
``test_scan_out[2]``, a partition output whose driver sits far from its
pin. A partition view written at the top's pin
transitions brought ``rst_n`` inside 20 ps on the first build but left
+29.0 ps at ``test_scan_out[2]``, so it was not adopted.

The model is now written flat (commit 48bcacc). ``flow/scripts/handoff_views.tcl``
runs in plain OpenSTA for the top's Liberty views, links the top's hand-off
netlist with the partition's, reads the top's SPEF and the partition's
SPEF under each of ``u_part0`` to ``u_part3``, and calls
``write_timing_model`` on that design, so the model contains the partitions'
own cells and wires and no view. Tried on the databases of the first
release build, it passed setup at both corners but missed hold at the slow
one by being pessimistic::

    liberty-vs-flat: slow model: setup slack, model minus flat, worst +7.2 ps at apb_prdata[24] (at most 20): pass
    liberty-vs-flat: slow model: hold slack, model minus flat, worst -22.1 ps at test_scan_out[4] (at most 20): FAIL

The hold path is combinational, from ``test_mode`` through its port
buffer, four repeaters and the AND gate that holds ``test_scan_out[4]`` low
outside test mode. Flat timing, with the check's ``BUFx4_ASAP7_75t_L`` on
the input, gives it 291.6 ps; the model gave 269.5 ps. The model's arcs are
tables of the output load alone and had been written with an ideal
transition at every input, while the check's driver gives ``test_mode``
37.6 ps at the port buffer. The models of both levels are now written at the
transitions that a ``BUFx4_ASAP7_75t_L`` gives each input (at the top 10.8
to 32.4 ps slow, 5.9 to 15.8 ps fast), measured in a session of their own,
since a driving cell can't be taken off a port again. The same databases
then gave:

.. list-table::
   :header-rows: 1

   * - Model (first release build's databases)
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - through the partition's view (180ea15)
     - +41.0 ps, ``rst_n``
     - +11.9 ps
     - +29.9 ps, ``rst_n``
     - +12.7 ps
   * - flat, ideal input transitions
     - +7.2 ps, ``apb_prdata[24]``
     - -22.1 ps, ``test_scan_out[4]``
     - +4.6 ps, ``rast_seq[4]``
     - -8.3 ps, ``test_scan_out[4]``
   * - flat, ``BUFx4`` input transitions (48bcacc)
     - +7.2 ps, ``apb_prdata[24]``
     - -14.0 ps, ``test_scan_out[4]``
     - +4.6 ps, ``rast_seq[4]``
     - +7.2 ps, ``test_scan_out[15]``

The release build's own ``make liberty-vs-flat`` gave the last row's
figures again. Of the remaining -14.0 ps, 4.6 ps lie at the input pin itself, where the
model offers the check's driver a lumped pin capacitance and flat timing a
wire (11.6 against 16.2 ps). Each flat model session takes about 70 s a
corner and the transition session about 40 s. A planted fault leaves
``u_part3``'s SPEF out of the session, and the view stops at its annotation
check (``make handoff-flat-fault``: ``SPEF leaves 16212 drivers with loads
and 1175 partially unannotated``).

The first build
---------------

The first build of this release ran ``make signoff SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` from a clean checkout of commit 53abaae with an
empty build folder. Its code added, over the closure build (record Release
1.1, closure build): the loop registers off port paths aimed at 40 ps after
the register mean (25 ps for the four on port paths), 15 ps of extra setup
uncertainty on the loop registers in the flow, and the clock's 30 ps of setup
uncertainty restored on the partitions' ``clk`` pins, which the hold margin
there had cleared (a pin's uncertainty replaces the clock's for both checks,
and a check that the pin leaves unset gets none; seen in OpenSTA on a
two-register case). The build was stopped in the top's sign-off run, once
its timing reports showed the miss below.

The partition rebuilt exactly as release 1.0 (view clock tree paths 202.5
and 321.5 ps at the slow corner) and gave SIGNOFF PASS (27 checks passed).
At the top's clock tree the 51 loop registers went to 605.2 to 614.3 ps at
the slow corner against aims of 609.5 and 594.5 ps, on 19 leaves. The
figures of the top:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
     - Notes
   * - global route, before and after repair
     - -258.9, +6.5 ps
     - -45.9, -0.4 ps
     - flow figures; the balance delayed the register tree by 62 ps
   * - detailed route, extracted
     - -30.4 ps
     - -10.0 ps
     - 0 router violations
   * - flat timing on the routed database, before repair
     - -25.1 ps (TNS -178.0 ps), func
     - func +6.2 ps, shift +5.8 ps
     - worst path ``u_part0/pair_ready`` to ``u_merge.head_seq[1]``
   * - after two repair rounds (final database, flow)
     - +17.5 ps
     - +1.3 ps
     - 0 router violations, 10,136 hold buffers (``BUFx2``)
   * - flat timing on the final netlists
     - -27.4 ps (TNS -47.6 ps), func and bist
     - func and bist +6.2 ps, shift +10.3 ps
     - shift slow +762.1 ps of setup and +27.5 ps of hold
   * - top sign-off, timing reports (``func``, SS)
     - -12.9 ps
     - not reached
     - the run was stopped after this report

The loop itself closed: in flat timing on the final netlists the worst loop
path, ``u_part0/pair_ready`` to ``u_merge.head_seq[1]``, has +24.6 ps
(launch clock 821.8 ps, capture 695.5 ps after the loop delay, derated).
The new worst path is a port::

    eng2_prim_valid (in)          input delay 500 ps after the reference register
    input988 and five hold buffers          1421.9   163.5 ps after the pin (BUFx2)
    u_part2 input, three more hold buffers, AND2
    u_part2/u_prim.u_in_gate.u_icg/ENA      1558.4   (flat)
    slack                                    -27.4   (flat), -12.6 (views, one corner)

The flow's last report gave the same path +17.5 ps. The difference lies in
the register the input budget counts from. The flow read its constraints
right after each database, before any wire was estimated, so
``at_mean_arrival`` picked the register nearest the mean on pin loads
alone: that register took the clock at 726.5 ps on the extracted wires,
against 756.6 ps for the one that sign-off picks, 30.1 ps later. Every input
budget therefore read 30 ps short at the slow corner and long at the fast
one, hold repair put five buffers on ``eng2_prim_valid`` ahead of the
partition, and the one-corner sign-off views find 59 ps of hold left there
at the fast corner and 12.6 ps of setup missing at the slow one. In a
session with both corners loaded and the extracted wires read first, the
register nearest the mean at both corners lies within 0.1 ps of each
corner's own choice, so the choice of corner is not the cause. With a
placement estimate the choice came 16.5 ps after sign-off's (773.1 ps).
The release build's flow therefore reads the budgets on estimated wires, and
the routing stage only after the first global route (Top-level flow, Port
budgets and their reference register).

The same build showed why the loop registers need a second aim. The
routing stage's balance on global-route wires left ``u_part0`` 22.7 ps late
at the slow corner in a dry run (1.7 ps early at the fast one), and on the
extracted routes before repair flat timing found ``u_merge.head_seq[1]``
16.7 ps before the register mean. The release build aims the loop registers
again after the balance, with the latest partition's slow-corner lateness
added (Top-level flow, Clock balance after global routing). A dry run of the
routing stage with both changes on the first build's clock-tree database
(3 threads, stopped before detailed routing) put the loop leaves 12.9 to
68.3 ps after the register mean and reached +14.1 ps of setup and -1.3 ps of
hold after repair on global-route wires.

The hand-off models
-------------------

The partition's slow view was compared with flat timing of the partition
alone, both with the liberty-vs-flat constraints (clock, ``BUFx4`` on every
input, 10 fF on every output, every port at the edge). The view is
optimistic on the loop's own pins, by 6.5 ps at ``pair_ready`` and 10.9 ps
at ``last_pair``, which is the share of the gap between flat timing and the
views on the loop (10.7 ps in release 1.0) that the 15 ps of extra setup
uncertainty covers. It is 3.8 ps optimistic at ``rst_n``, 1.2 ps at
``eng_prim_valid`` and up to 28.4 ps at the outputs whose driver sits far
from the pin (``rd_data[225]``).

On the first build's final database, ``make liberty-vs-flat-slow`` gave
+39.1 ps of setup at ``rst_n`` (fail against 20 ps) and +12.5 ps of hold at
``eng2_bat_seq[4]`` (pass; release 1.0: +21.2 ps at ``rast_data[49]``), so
the early model and the port buffers beside their pins closed the hold
side. The ``rst_n`` difference was traced to its piece. Flat timing's worst
``rst_n`` path runs through the top's reset logic into ``u_part3/rst_n``
and on to ``u_part3/bist_fail[5]`` (888.9 ps of slack). The top timed
through the partition's view gives the same path 927.4 ps, and the top's
model 928.1 ps, so the model follows the view and the view is 38.5 ps off.
``write_timing_model`` gives the partition's input checks as scalars (setup
125.9 and 123.9 ps at ``rst_n``), computed with an ideal transition at the
pin, because the view constraints set no driving cell. In the top
``u_part3/rst_n`` arrives over a 54.5 ps wire with a 216 ps transition, and
the partition's first buffer behind the pin (``hold4205``, ``BUFx2``) then
takes 139.8 ps. The partition's input pins see transitions of up to 485 ps
in the top (``desc_data[122]``).

A partition view written with ``set_input_transition`` at each pin's
largest (``-max``) and smallest (``-min``) transition over the four copies
in the top gave ``rst_n`` a setup arc of 172.2 ps and a hold arc of 98.2 ps,
and the top's slow model written with it moved ``rst_n`` inside the 20 ps
tolerance. The worst setup difference then became +29.0 ps at
``test_scan_out[2]``, a partition scan output that the partition's view
gives 12.3 ps optimistic on its own. That experiment ran on the first
build's databases in a scratch folder; the release keeps the plain views, as
the release build had started before it (Not run).

The build of 180ea15
--------------------

The first release build was one ``make signoff
SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of that
commit with an empty build folder, started at 00:41 and finished at 03:16
(2 h 35 min: the partition about 25 min to its views, the top 1 h 45 min
from synthesis to GDS, then both sign-off runs and ``make checks``),
followed by ``signoff run signoff/NAME.toml --release`` at both levels and
``make handoff``. The partition's code is unchanged and its sign-off figures equal release
1.0's; the top's flow changed.

* **SIGNOFF PASS at both levels**: ``reorder_part`` 27 checks passed and
  ``scamper_top`` 28 checks passed in the ``make signoff`` run; the
  ``--release`` runs gave SIGNOFF PASS for ``reorder_part`` (28 passed) and
  SIGNOFF PASS (29 passed) for ``scamper_top``.
* **Flat timing passes in every mode and corner** (``make flat-timing`` on
  the final netlists and SPEF of both levels): setup +1.9 ps at the slow
  corner in func and bist, +758.4 ps in shift; +232.6 ps at the fast corner
  in func and bist, +869.5 ps in shift. Hold +27.5 ps at the slow corner in
  every mode; +6.2 ps at the fast corner in func and bist, +7.0 ps in shift.
  The worst setup path is still the hand-off loop, at +1.9 ps.
* **The top's Liberty model failed** ``make liberty-vs-flat``: setup
  slack +41.0 ps over flat timing at ``rst_n`` at the slow corner and +29.9
  ps at the fast corner, and up to +29.6 ps (slow) and +22.1 ps (fast) at
  twelve and four of the ``test_scan_out`` ports, against 20 ps (every port
  over 20 ps listed by a copy of the check's script, run by hand). Hold passes (+11.9 ps at
  ``eng2_bat_seq[4]``, slow; +12.7 ps at ``test_scan_out[15]``, fast). The
  cause is traced in the hand-off models above and fixed as described in The top's Liberty model.

Code 180ea15 adds to the first build: the port budgets' reference register
chosen on estimated wires, with the routing stage reading its constraints
after the first global route, and the loop registers aimed again after the
balance, with the latest partition's lateness at the slow corner. At the
clock tree the loop registers came out as in the first build (19 leaves,
605.2 to 614.3 ps at the slow corner). The routing stage picked
``u_splitter.buffer_data[233]`` as the ``clk`` reference. The balance after
global routing used 14 delay buffers and left the partitions at -7.6 to
+29.1 ps against the register mean at the slow corner (``u_part0`` the
latest) and -11.7 to +10.2 ps at the fast corner; the loop leaves were then
aimed at 40 ps plus 29.1 ps and stood at +11.0 to +68.4 ps against the mean
of 681.4 ps (global-route wires, slow).

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
     - Notes
   * - global route, before and after repair
     - -227.6, -26.4 ps (TNS -197.1 ps)
     - -31.8, +2.2 ps
     - flow figures, with the loop registers' 15 ps of extra uncertainty
   * - detailed route, extracted
     - -67.0 ps
     - -9.6 ps
     - 0 router violations
   * - flat timing on the routed database, before repair
     - -63.6 ps (TNS -1,025.1 ps), func
     - not run
     - worst path the loop, ``u_part0/pair_ready`` to ``u_merge.head_seq[1]``
   * - after the first repair round, extracted
     - -20.5 ps
     - +9.7 ps
     - flow; the second round changed 13 nets
   * - final database, flow report
     - -1.3 ps (one endpoint)
     - +10.6 ps
     - the loop with its 15 ps of extra uncertainty, so +13.7 ps without
   * - sign-off (``signoff run``)
     - +13.7 ps
     - +11.0 ps
     - port skew 42.4 ps (``u_merge.slots[2]``, slow), clock slew 47.3 ps
   * - flat timing, final netlists
     - +1.9 ps, func and bist
     - +6.2 ps func and bist, +7.0 ps shift
     - every mode and corner passes

The worst flat path before this release (record Release 1.0) and after it:

.. code-block:: text

   Release 1.0, func, slow                       -7.6 ps
     u_part0/pair_ready -> u_merge.head_seq[1]   (one-cycle hand-off loop)
   Release 1.0, shift, fast (hold)               -1.8 ps
     eng2_bat_credit -> u_part2/credit_return

   Release 1.1, func, slow                       +1.9 ps
     u_part0/pair_ready$_SDFF_PN0_/CLK     779.7  (launch, derated late)
     u_part0/pair_ready$_SDFF_PN0_/QN      900.0
     u_part0/output648/Y                   989.7  (partition pin)
     u_merge.head_seq[1]$_SDFFE_PN0P_/D   1601.1
     u_merge.head_seq[1] clock            1660.2  (after the loop delay, derated early)
     uncertainty -30.0, CRPR +3.6, setup -30.7
     slack                                  +1.9
   Release 1.1, func, fast (hold)                +6.2 ps, inside the top
   Release 1.1, shift, fast (hold)               +7.0 ps; across the boundary +18.0 ps

The loop's capture registers now take the clock 119.5 ps before its launch
register in flat timing (derated both ways), against about 114 ps in the
closure build; the loop closes because its path from the launch clock to
the capture register's input is 33.8 ps shorter after repair (821.4 ps,
against 855.2 ps in the closure build). The margin of +1.9 ps is thin: the detailed router
alone moved this figure by 1.5 ps between builds of the same code (record
Release 1.1, closure build).

The top has 8,642 hold buffers (``BUFx2`` cells named ``hold*`` in the final
netlist; 10,136 in the first build) and 33,607 placed cells in sign-off
(release 1.0: 33,622).

Clock arrivals
~~~~~~~~~~~~~~

Late arrivals at the registers' clock pins with the 5% derate that the
``func`` SDC sets, on the final databases with their SPEF, from
``scripts/check_targets.tcl`` with ``CHECK_CORNER`` and each corner's
libraries (the partition's view of the same corner at the top):

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Slow (SS)
     - Typical (TT)
     - Fast (FF)
   * - top, ``clk`` registers (5,781 flops)
     - 647.3 to 752.8 ps, mean 676.8
     - 502.0 to 582.3 ps, mean 528.3
     - 417.3 to 483.2 ps, mean 441.4
   * - top, FIFO macro ``clk`` pins (4)
     - 577.5 to 603.1 ps (-99.3 to -73.7)
     - 453.8 to 471.6 ps (-74.5 to -56.8)
     - 381.3 to 394.6 ps (-60.1 to -46.8)
   * - top, partitions' ``clk`` pins (4)
     - 410.0 to 447.5 ps
     - 316.5 to 341.5 ps
     - 261.0 to 286.8 ps
   * - top, ``apb_pclk`` registers (179)
     - 74.8 to 80.1 ps, mean 78.7
     - 55.7 to 60.7 ps, mean 59.3
     - 45.1 to 49.9 ps, mean 48.6
   * - partition, ``clk`` registers (3,406 flops)
     - 242.7 to 337.6 ps, mean 288.8
     - 184.5 to 263.5 ps, mean 219.0
     - 150.5 to 220.3 ps, mean 178.5
   * - partition, register-file ``clk`` pins (8)
     - 219.3 to 261.9 ps (-69.5 to -26.9)
     - 168.5 to 202.7 ps (-50.5 to -16.3)
     - 139.1 to 167.8 ps (-39.4 to -10.6)

In brackets, against the level's register mean. Sign-off's own means
(midway between early and late) are 641.8, 500.9 and 418.4 ps for the top's
``clk`` and 88.0, 64.9 and 51.8 ps for ``apb_pclk``. The top's FIFO macro
pins stand 46.8 to 60.1 ps before the register mean at the fast corner and
73.7 to 99.3 ps at the slow one, against the plan's 30 ps (design review
R9). At the clock tree the taps were chosen 22 to 35 ps early at the fast
corner (record Release 1.1, closure build). Against the registers that
they exchange data with they stand 32 to 47 ps early at the fast corner
(next section). The partition's register-file pins are its own tree's,
unchanged since release 1.0.

The FIFO macro clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The targets check measures the FIFO macros' clock pins against the mean of
all 5,781 top registers, which the loop registers (40 ps after the mean and
more) and the strip's far registers pull late. Against the registers that
each macro exchanges data with, they stand where the plan puts them. These
are the registers whose paths end at the macro's address, enable and write
data pins and those that capture its read data, on the final database with
its SPEF and the ``func`` constraints (an OpenROAD session run by hand,
with the arrivals read as ``check_targets.tcl`` reads them):

.. list-table::
   :header-rows: 1

   * - Macro (``u_state_fifo.``)
     - ``rclk``, fast
     - Its registers, fast
     - ``rclk``, slow
     - Its registers, slow
     - Input hold, fast
     - Input setup, slow
   * - ``u_row0_slice0.u_macro``
     - 383.5 ps
     - 420.6 to 439.6 ps, -44.2
     - 580.0 ps
     - 650.6 to 674.0 ps, -77.7
     - +13.7 ps
     - +517.7 ps
   * - ``u_row0_slice1.u_macro``
     - 383.2 ps
     - 420.1 to 444.2 ps, -43.3
     - 579.6 ps
     - 650.3 to 678.5 ps, -77.3
     - +10.8 ps
     - +520.7 ps
   * - ``u_row1_slice0.u_macro``
     - 381.3 ps
     - 420.6 to 439.6 ps, -46.5
     - 577.5 ps
     - 650.6 to 674.0 ps, -80.3
     - +9.2 ps
     - +518.9 ps
   * - ``u_row1_slice1.u_macro``
     - 394.6 ps
     - 420.1 to 444.2 ps, -31.9
     - 603.1 ps
     - 650.3 to 678.5 ps, -53.8
     - +6.6 ps
     - +518.5 ps

The registers' column gives the range of their arrivals and, after the
comma, the macro's pin against their mean (15 address, 82 write-side and
65 read-data registers, whose three means lie within 7 ps of each other).
The mean over every top register is 441.4 ps at the fast corner and
676.8 ps at the slow one, 15 ps and 20 ps later than the FIFO's own. At the
clock tree the four pins were aimed 30 ps before the register mean of that
stage and came out 37 ps before their own registers (fast, placement
estimates). After routing and repair, with extracted wires, they stand 32
to 47 ps before them. The gap to the mean of every register grew because
the loop registers were aimed later after the balance, not because the
macro pins moved.

The early pin is ``u_row1_slice0``, 46.5 ps before its registers at the
fast corner. ``u_row1_slice1``, on its own tap 13 ps later than the other
three, is the latest at 31.9 ps. At the slow corner the same taps stand
54 to 80 ps early, since the macros' tap path and the registers' leaves
share only the upper tree and the uncommon part grows with the corner and
the 5% derate. The pins stay where they are: their inputs have 6.6 to
13.7 ps of hold at the fast corner, least on the latest macro, so a later
clock would need more delay cells at the macro pins, while the read paths
keep 417.4 to 451.6 ps of setup at the slow corner and the write paths
about 518 ps, so the early clock costs nothing that binds.

Correction. The hold and setup figures of this section were read with
ideal clocks, while the arrivals were propagated. ``make targets`` of
bf8b612, which now makes this measurement (``macro_clock`` lines), gives
the same offsets on these databases, and with propagated clocks, as
sign-off times them, input hold of +24.0 to +42.2 ps at the fast corner,
input setup of +427.4 to +450.2 ps and read setup of +468.5 to +491.8 ps at
the slow one. The address group also holds the two registers of
``ren_in``, 17 in all, which moves no offset by 0.1 ps. The pins still
stay: a later clock would take hold from the inputs and give it to read
paths that do not need it.

Not run
-------

The context views of the hand-off model (above) were tried on the first
build only. The fast corner's ``liberty-vs-flat`` was not run on the first
build. The dry runs of the routing stage were stopped before detailed
routing. Flat hold at the fast corner on the release build's routed
database before repair was not run. The FIFO macro clock pins were measured
and left where they are, for the reason above; they were not moved to test
it. The partition view written at the top's pin transitions was not tried
with the flat model. ``make checks-faults`` ran on this build's databases
after ``make signoff``, and every planted fault failed as it should
(``handoff-fault``: ``output batch_retire arrives 86.8 ps later early than
late``). ``make handoff-flat-fault``, added at 79fc074, ran on the same
databases from that commit and stopped the view as it should.
