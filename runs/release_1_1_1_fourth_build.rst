Release 1.1.1, fourth build
===========================

This build is the first clean build of the flow of 471ccc2 (run record
Release 1.1.1, third build), at commit 9a25672, whose only change from
b025035 is the empty ``signoff/pending``. The partition signed off, and
the top missed hold by 3.4 ps at 19 registers of the command input. The
cause is in the top's routing stage, which counts the port budgets from a
reference register chosen on global-route wires.

The build
---------

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` from a clean
checkout of 9a25672 with an empty build folder ran from 16:13 to 18:36
(2 h 23 min). The partition came out as the scratch partition of 471ccc2:
the clock tree's cross-column step moved the same 9 tree buffers and 14
loads, and every sign-off figure below is that scratch partition's.

.. list-table::
   :header-rows: 1

   * - Figure
     - reorder_part
     - scamper_top
   * - ``make signoff`` (``--record``)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 28 passed, slack failed
   * - setup, slow
     - +6.8 ps
     - +18.7 ps
   * - hold, fast
     - +9.8 ps
     - -3.4 ps (19 endpoints, TNS -37.5 ps)
   * - port skew (slow), clock slew (typical)
     - 29.6 ps, 39.4 ps
     - 42.5 ps, 23.9 ps
   * - worst slew, slow
     - 318.9 ps (limit 320)
     - 255 ps
   * - static IR drop, VDD and VSS
     - 0.484%, 0.546%
     - 1.163%, 1.169%
   * - placed cells, utilization
     - 16,631, 62.7%
     - 31,785, 66.2%

The partition's checks that the pending rows of the third build had
covered (clock, electrical, IR and routing) all pass. The top's only
failed items are hold at the fast corner in the three modes, one path
each::

    fail hold/func/FF: -0.003426 ns (at least 0), cmd_data[37] to
      u_splitter.buffer_data[37]$_DFFE_PP_/D; 19 of 14178 endpoints miss,
      by 0.03751 ns in all

The project's checks passed except flat timing: four-state reset (34
control outputs, none unknown), scan shift (17 chains, 0 failed), memory
BIST on the netlists (done after 787 cycles, fail map 0), the IR split
(2.06% VDD and 2.14% VSS at the partition cells at 1.25 times, against
3%), the targets, the pin edges, the top's Liberty against flat timing
(setup +7.0 ps, hold -14.9 ps at most, against 20 ps) and the BIST status
crossing (3,000 trials). Flat timing passes setup at the slow corner
(+9.3 ps, func and bist) and fails hold at the fast corner on the same
path as the top's sign-off: -3.9 ps (func and bist) and -4.6 ps (shift).
Everything across the partition boundary passes (hold +7.6 ps register to
register, func).

The command input's hold
------------------------

The path in sign-off, fast corner::

    384.2  clock network delay to u_merge.merged_data[377]/CLK (reference)
    384.7  v cmd_data[37] (in)
    395.4  v input107/Y (BUFx2_ASAP7_75t_L)
           four hold buffers and two AO21 cells
    467.2  v u_splitter.buffer_data[37]$_DFFE_PP_/D
    457.8  clock network delay to the capturing register
      8.0  clock uncertainty
      5.3  library hold time
    471.1  data required time
     -3.4  slack (VIOLATED)

The input budgets count from the register that ``at_mean_arrival`` picks,
the one nearest the mean arrival of all registers. Sign-off runs one
corner at a time on the final wires and picks ``u_merge.merged_data[377]``
at the fast corner. The routing stage reads its constraints once, on
global-route wires, and picked ``u_splitter.buffer_data[123]``, a register
of the same input buffer as the failing ones. On the final wires that
register takes the clock 15.9 ps after the one that sign-off picks at the
fast corner (426.0 against 410.1 ps, the mean of early and late arrival),
and the flow's budgets moved with it, so its last repair round read this
path's hold at +10.0 ps and left it. The final stage's own
report, which reads the constraints again on the routed database, gave
-1.7 ps.

OpenSTA can't set an input delay with a reference pin again. The
sign-off command's SDC procedures stop at such an attempt, since
OpenSTA crashes some time after such a delay is deleted, and on this
database ``unset_input_delay`` stopped there too, so the budgets can't be
read again on the extracted wires. The routing stage now measures the drift instead. After each
extraction of the detailed routes it takes its own reference register's
arrival and that of the register nearest the mean at each corner, as
sign-off picks it, and gives the registers behind each clock's inputs the
difference as uncertainty: the part by which its reference is late at the
fast corner is added to hold, the part by which it is early at the slow
corner to setup. The second repair round also runs on a hold miss now
(flow chapter Top level, Repair after detailed routing).

Tried on this build's final database, with the reference that placement
estimates give (``u_merge.u_output_fifo.gen_ring[0].entry[298]``)::

    probe: clk reference ...gen_ring[0].entry[298]$_DFF_P_/CLK 414.3 ps fast,
      sign-off's nearest u_merge.merged_data[377]$_DFF_P_/CLK 410.1 ps
    probe: clk inputs, 307 registers, 4.2 ps more hold uncertainty, 0.0 ps more setup
    probe: apb_pclk inputs, 115 registers, 0.0 ps more hold uncertainty, 0.5 ps more setup

The path read -0.02 ps before the step and -4.21 ps after it, against
-3.95 ps with the constraints read on the final wires (the step uses the
mean of the early and late arrival, sign-off the early one). The step
takes 4 s.

Not covered
-----------

Output budgets count from the same reference and are not corrected. In
this build the top's outputs keep their setup and hold with wide margins
(``rast_valid`` +342.7 ps of setup at the slow corner). The ``--release``
runs, ``make measure`` and ``make measure-macro-hold`` were not run on this
build.
