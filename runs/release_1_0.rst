Release 1.0
===========

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` at commit 821b84c,
from a clean clone with an empty build folder, on 15 cores: the partition
at ``THREADS=8`` and the top at ``TOP_THREADS=12``. It rebuilt both levels to
GDS, ran ``signoff`` at each level and ``make checks``. Wall time: partition
synthesis to views 21 min, top synthesis to GDS 1 h 29 min, the two sign-off
runs 24 min (the top's beside the partition's ``--release`` run), the checks
19 min, 2 h 33 min in all. ``signoff run signoff/NAME.toml
--release`` followed at both levels, the partition's while the top was
routed. ``make handoff`` wrote the views of both levels from the same
databases.

.. image:: release_1_0.png

The top: the four partitions (dark blue, black boxes) under the north edge,
and in the strip the state-FIFO macros with the control (purple) and the
splitter (green) at the west end, and the merge and output FIFO (orange)
across the east half.

.. image:: release_1_0_part.png

The partition, with the eight macros in four columns of two.

First attempt
-------------

The same command at commit 11ded37 did not give a release. There the
BIST-select assertion stood in ``sram_2p_wrap`` and kept the last
``bist_mode`` in a register of its own. Synthesis removed the register but
renumbered the partition's netlist, and the partition that came out of the
same flow failed sign-off on port skew (77.3 ps against 50 ps, 110 of 1,196
port registers over), IR drop (VSS 0.759% against 0.6%) and setup
(-12.2 ps, ``rd_en`` to a macro read enable). The assertion also fired on
the random start of every gate-level run, since the wrapper has no reset.
The top of that attempt failed ``gatesim`` for the same reason, ``levels``
for the partition's verdict, and ``clocks`` only for the pending row that
then had nothing under it (clock slew 49.2 ps at worst); every other check
passed, setup at +6.7 ps. Commit 821b84c moved the
assertion into ``reorder_part`` and ``state_fifo`` under ``ifndef
SYNTHESIS``, with ``$past`` and gated by two cycles of released reset, and
the partition's netlist was then byte for byte that of build D again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``--release``
   * - ``reorder_part``
     - SIGNOFF PASS, 28 checks passed, record renewed
     - SIGNOFF PASS, 29 checks passed
   * - ``scamper_top``
     - SIGNOFF PASS, 29 checks passed, record renewed
     - SIGNOFF PASS, 30 checks passed, ``levels`` and ``record`` among them

The partition's netlist is byte for byte that of build D (record Partition,
second closure build), and so are its figures: setup +1.1 ps, hold +6.2 ps,
port skew 47.8 ps, clock slew 36.3 ps, IR drop 0.474% (VDD), power
23.13 mW, 62.8% utilization in a 71.82 x 109.35 um outline (7,853.5 um2).

The top
-------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, fast
     - Notes
   * - placement
     - +150.3 ps
     - not judged
     - 22,746 cells of the top's own, 21.5% of the rows
   * - clock tree
     - +25.3 ps
     - +9.8 ps
     - ``rast_data[0]`` 51.3 um from its leaf with no nearer leaf; the leaf
       moved to the centre of its sinks, farthest 26.6 um
   * - global route, before and after repair
     - -306.8, +10.1 ps
     - -40.3, +12.4 ps
     -
   * - detailed route, extracted
     - -24.4 ps
     - 0.0 ps
     - 0 router violations
   * - first repair round's routes, extracted
     - +3.8 ps
     - +1.3 ps
     - second round follows, since setup is under 10 ps
   * - final database, extracted
     - +3.1 ps
     - +6.2 ps
     - 0 pins over the slew or capacitance limits
   * - sign-off
     - +3.1 ps
     - +10.8 ps
     - every mode and corner

Sign-off of the top passed every check. The figures that the limits judge:
port skew 31.4 ps at the slow corner against 50 ps, clock slew 49.5 ps at
``rast_data[0]`` at the typical corner against 60 ps (64.3 ps in the fifth
closure build), IR drop 1.193% (VDD at buffer ``wire6609``) and 1.159% (VSS
at ``u_part3``'s pins) against 1.8% with ``u_part0`` as head, power
123.9 mW, DRC and LVS clean, 33,622 placed cells, 501,516 um of wire.
Mutants 96.7% and 90.0%, coverage 100% of lines and 98.7% of branches.

With the other heads (``-D virus_head=N --only power,ir``):

.. list-table::
   :header-rows: 1

   * - Head
     - Power
     - VDD
     - VSS
   * - ``u_part0``
     - 123.9 mW
     - 1.193%
     - 1.159%
   * - ``u_part1``
     - 123.9 mW
     - 1.190%
     - 1.158%
   * - ``u_part2``
     - 122.1 mW
     - 1.173%
     - 1.158%
   * - ``u_part3``
     - 122.1 mW
     - 1.183%
     - 1.158%

The project's own checks
------------------------

``make checks`` on the final netlists of both levels, within ``make
signoff``; the planted faults of the two checks whose inputs changed were
run after it (``make liberty-vs-flat-fault bist-netlist-fault``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``
     - pass, 34 control outputs, none unknown in 401 cycles after reset
   * - ``make targets``
     - pass at both levels: utilization 62.8%, channels 6.372 um, 2,423 top
       pins none misplaced, SLVT 0.6% and 0.5%; the top's ``clk`` registers
       at 585.2 to 676.3 ps (slow), the FIFO macro clock pins at 374.0 to
       589.3 ps
   * - ``make flat-timing``
     - FAIL: setup -7.6 ps (TNS -32.5 ps) at the slow corner in func and
       bist, ``u_part0/pair_ready`` to ``u_merge.head_seq[1]``, which the
       top's sign-off times at +3.1 ps through the partition's view; hold
       -1.8 ps at the fast corner in shift, ``eng2_bat_credit`` into
       ``u_part2/credit_return``; func and bist fast pass (hold +6.2 ps),
       shift slow passes. Port budgets count from ``rast_data[228]`` at
       598.8 ps (slow), the top registers' mean. The partitions' registers
       take ``clk`` at 604.8 to 753.8 ps against the top's 551.8 to
       682.1 ps
   * - ``make liberty-vs-flat``
     - FAIL: the top's slow model gives +42.3 ps of setup slack at
       ``rst_n`` and +21.2 ps of hold slack at ``rast_data[49]`` over flat
       timing, the fast model +27.8 ps of setup slack at ``rast_data[206]``
       (hold +17.6 ps, within 20 ps). The fault (fast model against slow
       flat timing) fails as it should, +982.8 ps
   * - ``make scan-shift``
     - pass, 17 chains (16 of 1,211 to 1,213 flops, one of 177), 0 failed
   * - ``make bist-netlist``
     - pass, 36 macros, ``test_bist_done`` 787 cycles after the start,
       fail map 0; with bit 37 of macro 23 stuck it fails that macro alone,
       as it should
   * - ``make ir-split``
     - pass, 2.038% at the partition cells at 1.25 times (VDD, the
       ``u_part2`` pin's 1.156% and the partition's 0.474%), 1.492% at the
       top's own cells; the other heads 2.038%, 2.032% and 2.032%
   * - ``make pin-edges``
     - pass, every pin of both LEFs on its planned edge

Both failures stand in ``signoff/pending``.

Not run
-------

Dynamic IR drop, current density and the package were not analysed. No
other check was left out.
