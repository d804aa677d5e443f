Protocol models
===============

The ordering rules of Scamper-PD are checked with two Murphi models before
the RTL is written. ``model/messages.m`` follows every message between the
command front end, the batch splitter, the engine links, the partitions'
batch tables, the state-bundle FIFO, the merge, the configuration fence and
the two resets, one message at a time. ``model/merge.m`` follows the merge and
the partitions' read control one clock cycle at a time, with the one-hot head
register, the ``rd_en`` fan-out, the registered ``pair_ready`` and
``last_pair``, the two banks and the output FIFO. Both are checked
exhaustively by rumur.

Running them
------------

``make model`` translates each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` into ``build/model/`` and runs it with a limit of five
minutes. A run passes only on the verifier's own "No error found" line, so a
missing tool, a crash or a time-out fails. ``make model-faults`` plants each
fault listed in ``model/faults.txt`` by setting the model's ``FAULT``
constant in a copy under ``build/model/`` and passes only when every copy
stops with the error named there. Neither target runs in CI.

Results from ``make model model-faults`` on two threads:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 868,640
     - 5,663,560
     - 31 s
     - no error, drain reachable from every state
   * - merge
     - 223,872
     - 1,426,912
     - 39 s
     - no error, drain reachable from every state

Sizes
-----

The models are cut to the smallest sizes at which requests still collide.
Larger sizes were tried first and ran past five minutes. The message model
with two table entries and two credits a link passed 6.8 million states
without finishing, and the merge model with two table entries passed 3.6
million.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - messages.m
     - merge.m
   * - engines and partitions
     - 4
     - 2
     - 2
   * - batch-table entries a partition
     - 60
     - 1
     - 1
   * - link credits an engine
     - 4
     - 1
     - not modelled
   * - reorder-buffer entries a partition
     - 256
     - 1
     - 4 (2 a bank)
   * - primitives a batch
     - any
     - 0 to 1
     - 0 to 3
   * - state words in one gap
     - 0 to 256
     - 0 to 2
     - 0 to 1
   * - state-bundle FIFO
     - 256
     - 2
     - 4
   * - configuration
     - scissor and tile shift
     - one bit
     - not modelled
   * - beats in flight, output FIFO
     - 4, 5
     - not modelled
     - 2, 3

Two partitions keep strict rotation, odd sequence numbers on the other
partition, and a head that moves away and comes back. In the merge model a
batch of three primitives fills most of a four-entry buffer, so pairs start
on both banks, the buffer wraps, and a batch's culled tail can arrive after
its survivors were read.

Sequence numbers are kept relative in both models. Once the head has passed
one batch on every partition, every stored number drops by the number of
partitions, so the state does not grow with the head's position. The 10-bit
wrap itself is not modelled, because the design only ever compares sequence
numbers for equality and fewer than 1,024 batches are ever outstanding.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - property
     - messages.m
     - merge.m
   * - ownership
     - every accepted batch sits in exactly one place (engine queue, engine,
       or complete in its table entry), credits and table entries are
       conserved
     - the head register is one-hot, ``rd_en`` reaches only a partition with
       ``pair_ready``, a batch retires only with nothing left to read
   * - data
     - every primitive the engine returned is read before its batch retires,
       state words in the FIFO equal the open gap plus the counts held in
       the table
     - no primitive is lost or read twice, no entry is read before it is
       written, within two cycles of its write, or in the cycle it is
       written, no entry is overwritten before it is read
   * - order
     - state words leave in front of the batch that followed them on
       ``cmd_``, each exactly once, trailing words only while drained
     - primitives and state words leave in draw order, lane 0 older than
       lane 1
   * - configuration
     - every primitive is processed with the values in force when its batch
       was accepted, no descriptor is accepted before the post-reset reload,
       no copy reads shadows that APB may be writing or that its reset is
       clearing
     -
   * - output
     -
     - the output FIFO never overflows, and ``rast_ready`` reaches only the
       FIFO and the credit register
   * - progress
     - from every reachable state the block can drain, finish any reload and
       leave every fence
     - from every reachable state every issued batch can leave ``rast_``

A message that arrives where the model expects none, for example an engine
beat with no open table entry or a state word needed from an empty FIFO, is
an error in its own right.

In the message model every action is one rule, and rumur tries every order
of them, so a trailing word emitted just before or just after a descriptor
is accepted is covered. The case in which both happen in one clock has its
own rule, in which the descriptor takes the count after the decrement.

The merge model has one rule, the clock. Its guard chooses this cycle's
inputs: a descriptor with zero or one state word, a beat from each engine
(nothing, a survivor, a last survivor, or a last beat with nothing to write,
which covers both an empty batch and a culled tail) and ``rast_ready``. The
body computes the merge decision from registers only, then the partitions'
read and write ports, and then the registers of the next cycle.

Decisions the models rest on
----------------------------

These rules were not fixed before the models were written. The RTL must
follow them.

* The descriptor broadcast writes the partition's table entry before the
  engine can return the batch's first beat. The message model issues a batch
  to the table and to the engine queue in one step.
* ``head_gap`` is used only once the head partition's oldest table entry
  is certain to exist. The merge model takes ``pair_ready`` for that, so its
  state words wait for the first readable pair of their batch, or for the
  batch to complete. The design takes ``head_valid``, which says directly
  that the entry exists, so its leading words can go out before the batch's
  first pair is readable.
* A partition's flags for the next cycle are computed from the read of this
  cycle. With ``rem`` the entries of the oldest batch not yet read and
  ``vis`` those of them written in an earlier cycle, ``pair_ready`` is
  ``vis >= 2`` or the batch is complete with ``vis = rem``, and
  ``last_pair`` is ``pair_ready`` with the batch complete and ``rem <= 2``.
  A read takes ``min(2, rem)`` entries, so a complete batch with ``rem = 0``
  gives the empty beat. After a read with ``last_pair`` the design instead
  holds the flags low for a cycle or two while the head registers reload
  from the table (Scamper-PD interface, Partition ports). The merge model,
  with two partitions, has no such cycles. With four partitions the head
  never comes back during them.
* A read of a batch with nothing left still takes an output credit, because
  the merge cannot tell it from a full pair when it raises ``rd_en``. The
  credit comes back when the empty beat is dropped at the AND stage.
* The output FIFO is counted by one credit register: minus one for every read
  or state word started, plus one for every beat taken by the rasterizer
  and every dropped empty beat.
* ``eng_prim_ready`` is registered from the buffer occupancy after this
  cycle's reads, so an entry is written no earlier than the cycle after its
  read.
* APB holds the shadow registers while a commit or reload is outstanding.
  A write to them in that time is refused with ``apb_pslverr``, without a
  wait state.
* The core samples the APB reset and the request toggle together. The toggle
  is reset at least one ``apb_pclk`` cycle before the APB reset is released,
  so the core never sees the release with a stale toggle.
* The core re-aligns its acknowledge toggle to the request toggle when it
  leaves its own reset, without copying. The reload that follows does the
  copy.

What they found
---------------

The last decision in the list is the one finding. A reset of the core alone
after an odd number of commits leaves the core's acknowledge toggle at 0 and
APB's request toggle at 1. Without the re-alignment the core sees a request
that APB never made. It starts a fence and copies the shadows while APB,
whose acknowledge has not yet changed, is free to write them. The message
model produces this in ten steps: a commit, its copy, the status update, a
core reset, and a copy with no request behind it. With the re-alignment an
outstanding commit is absorbed by the reset and the reload covers it.

The other planted faults reproduce the findings of the Scamper-PD plan
review and the hazards named in the Scamper-PD architecture. The first
error each fault run stops on is listed below.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - first error
   * - messages 1
     - trailing words not taken off the open gap (review R1)
     - state words accounted, after two trailing words and a descriptor
   * - messages 2
     - a descriptor racing a trailing word takes the count before the
       decrement (review R1)
     - state words accounted
   * - messages 3
     - the core keeps its acknowledge toggle through an APB reset (review R3)
     - configuration copied while APB may write the shadows
   * - messages 4
     - the shadows reset before the core has seen the APB reset
     - configuration copied while the shadows change
   * - messages 5
     - a commit copies without draining (review R6)
     - primitive processed with another batch's configuration
   * - messages 6
     - engines kept out of the core reset (review R4)
     - credits conserved
   * - messages 7
     - commands accepted before the post-reset reload
     - descriptor accepted before the reload
   * - messages 8
     - no re-alignment of the acknowledge toggle after a core reset
     - configuration copied while APB may write the shadows
   * - merge 1
     - no ``pair_ready`` for a complete head batch with nothing left
       (review R2)
     - drain unreachable
   * - merge 2
     - no lane swap on odd starts (review R8)
     - lane 0 of a single-lane beat read from the empty bank
   * - merge 3
     - credits count the output FIFO but not the beats in flight
     - output FIFO overflow
   * - merge 4
     - an entry counted as readable in the cycle after its write
     - read within two cycles of the entry's write
   * - merge 5
     - the head batch's state words skipped
     - primitive ahead of its state word

What they leave out
-------------------

The models leave out the primitive pipeline's latency (a beat is written in
the cycle it is accepted), the AND and OR stages of the read-data chain
(two beats in flight instead of four, with the output FIFO sized to match),
the bounding box, scissor test and tile mask (a cull is a choice of the
engine), sequence errors from a faulty engine, gaps of more than the FIFO
depth, APB error responses during a core reset, and BIST. The message model
reads one primitive at a time and has no banks. The merge model has no
trailing state words, no credits on the engine links and no configuration.
Tables deeper than one entry are covered only by the bench.

Bench cases
-----------

Each counterexample and each review case the models reproduce has a case
file in ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - file
     - covers
   * - ``model_trailing_race.scn``
     - messages faults 1 and 2, trailing words around a descriptor
   * - ``model_head_nothing_left.scn``
     - merge fault 1, empty batches and culled tails at the head, state
       words in front of them
   * - ``model_odd_start_single_lane.scn``
     - merge fault 2, single-lane and paired beats from odd starts
   * - ``model_output_credit.scn``
     - merge fault 3, rasterizer stalls with beats in flight
   * - ``model_apb_reset_in_reload.scn``
     - messages faults 3 and 4, APB reset during the reload and during a
       pending commit
   * - ``model_core_reset_toggle.scn``
     - messages faults 6, 7 and 8, core reset after an odd number of commits
       and a commit right after it
