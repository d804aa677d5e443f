Release 1.1.1, fifth build
==========================

This build tries the top routing stage's reference-drift step (run record
Release 1.1.1, fourth build) from a clean checkout of 5d1d24d. Hold at the
command input now passes and flat timing passes in every mode, but the
top's second repair round left two nets over the slew limit, so the top
fails sign-off on electrical alone.

The build
---------

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` from a clean
checkout of 5d1d24d with an empty build folder ran from 18:37 to about
20:50. The partition's inputs are those of 9a25672, and its final DEF came
out byte for byte as in the fourth build.

.. list-table::
   :header-rows: 1

   * - Figure
     - reorder_part
     - scamper_top
   * - ``make signoff`` (``--record``)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 28 passed, electrical failed
   * - setup, slow
     - +6.8 ps
     - +23.9 ps
   * - hold
     - +9.8 ps (fast)
     - +8.8 ps
   * - port skew (slow), clock slew (typical)
     - 29.6 ps, 39.4 ps
     - 42.0 ps, 24.1 ps
   * - static IR drop, VDD and VSS
     - 0.484%, 0.546%
     - 1.163%, 1.169%
   * - placed cells, utilization
     - 16,631, 62.7%
     - 32,226, 66.3%

The routing stage's drift step, after each extraction of the detailed
routes (``route/reference_drift.txt``)::

    detailed: clk reference u_splitter.buffer_data[123]$_DFFE_PP_/CLK 381.3 ps fast,
      sign-off's nearest u_merge.u_output_fifo.gen_ring[4].entry[357]$_DFF_P_/CLK 365.5 ps
    detailed: clk inputs, 307 registers, 15.8 ps more hold uncertainty, 0.0 ps more setup
    detailed_second: clk inputs, 307 registers, 15.5 ps more hold uncertainty, 0.0 ps more setup

The APB inputs drifted by 0.2 ps at most. The first round put 10 hold
buffers in and the second 72. The command input's registers, which missed
by 3.4 ps in the fourth build, pass, and the top's worst hold in sign-off
is +8.8 ps.

The slew misses
---------------

Sign-off's electrical check::

    fail slew/func/SS: 1 pins over; worst u_merge.west_data[393]$_DFF_P_/D 0.3668 ns
    fail slew/func/FF: 16 pins over; worst _24709_/B1 0.3271 ns, _24653_/B1 0.3271 ns

The first is a ``BUFx3`` placement buffer (``place5199``) with one load on
a long wire. It read 367.1 ps already on the extraction after the first
round, and the second round's ``repair_design`` reported five slew
violations and five nets repaired with no buffer and no resized cell,
because it judges a net by its estimated wire. The other sixteen pins are
loads of ``wire6834``, a ``BUFx16f`` on ``u_part1``'s ``rd_lane_valid[6]``
that drives 31 merge inputs 31 to 47 um away. Its output has 17 ps of
slew, and the net has 28.6 fF of wire and 7.2 kilohm of resistance in all,
so the far pins are slow because of the wire. They pass at the slow
corner and miss by up to 7.1 ps at the fast one.

The partition's ECO has had a step for the first kind since the third
build. It now lives in ``flow/scripts/slew_step.tcl``, and the top's
repair rounds run it after ``repair_design``, ahead of timing repair, over
both corners. A driver over the limit gets the next stronger cell of its
family. Where the family has none, the top's step puts a ``BUFx8`` at the
centre of the pins over the limit and lets it drive them. Tried on this
build's final database with the sign-off SPEF of each corner::

    probe: round 1, BUFx8 for 15 pins of wire6834 (BUFx16f_ASAP7_75t_R)
    probe: round 1, place5199 BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
    probe: round 4, place5199 BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L

after which no pin was over the limit at either corner, with the new nets
estimated from placement, and setup and hold did not move. Inserted right
after a ``replace_cell``, ``insert_buffer`` stopped with EST-0104
(inconsistent parasitics state), so each pass puts its buffers in before
it resizes. A swap to a faster Vt was tried on ``wire6834`` first and took
its worst pin only from 327.1 to 324.7 ps, and was dropped. The
partition's own use of the step is unchanged, and its ECO stage run again
with the shared step on this build's routed partition gave a final DEF
identical to this build's.

A scratch run of the top's routing stage with the step, from this
build's clock-tree database (same commit otherwise, 12 threads), put the
same two changes in during its first repair round::

    repair1: round 1, BUFx8 for 15 pins of wire6834 (BUFx16f_ASAP7_75t_R)
    repair1: round 1, place5199 BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
    repair1: round 4, place5199 BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L
    route: after the first round 0 pins over the slew or capacitance limit,
      setup 2.6 ps, hold 8.3 ps, 3 clock delay buffers wanted

The stage was stopped in its second round, so neither its final database
nor sign-off of it exists.

The project's checks
--------------------

Flat timing of both levels passes in every mode: setup +3.2 ps at the slow
corner (func and bist, ``u_part1``'s ``rd_lane_valid[0]`` into
``u_merge.west_data[248]``) and +738.2 ps in shift; hold +5.2 ps (func and
bist, fast) and +6.3 ps (shift, fast). The top's Liberty against flat
timing passes (setup +7.0 ps, hold -15.3 ps at most, against 20 ps).
Every other project check passed: four-state reset (34 control outputs,
none unknown), scan shift (17 chains, 0 failed), memory BIST on the
netlists (done after 787 cycles, fail map 0), the IR split (2.06% VDD and
2.14% VSS at the partition cells at 1.25 times, against 3%), the targets
(SLVT 0.7% and 0.6%, partition utilization 62.7%), the pin edges and the
BIST status crossing (3,000 trials).

Not run
-------

``--release`` at either level, ``make measure`` and
``make measure-macro-hold``: the top is not signed off, so this build is
no release.
