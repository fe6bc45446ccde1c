Cell ownership protocol models
==============================

The exchange of free cells between the banks and the allocator is checked in
Murphi before its RTL is relied on. You run the checks with ``make model``,
which calls ``model/protocol/run.sh``. The script needs the Debian package
``rumur``, compiles the generated C with ``cc -O2 -mcx16``, uses four
threads, and stops a run after five minutes. It writes its files under
``build/model``, or under ``MODEL_OUT`` if you set it.

The two models
--------------

``model/protocol/cell_ownership.m`` has no clock. Every message has its own
latency, so any message can arrive before or after any other, except that a
write reaches the bank before the free of the same cell, as the descriptor
rule guarantees. It covers ring writes of the pool registers at any time and
packets of two cells.

``model/protocol/allocator_pipeline.m`` steps the allocator and one or two
banks one clock cycle at a time, with the register stages of the RTL. Two
banks sit in rows 0 and 1 of one column, so they differ in their row delay
and in the phase in which their messages reach the top, and they share the
link command field.

Both models follow the four slot rules, the lend flag and the hand-backs of
the interface specification (*Kelantan-PB interfaces*, section Pools and
frame moves) as they stand, including the offer order of rule 4.

.. list-table::
   :header-rows: 1

   * - part
     - ``cell_ownership``
     - ``allocator_pipeline``
   * - bank slot
     - the four slot rules in their order, with the demand-move mark, the
       lend flag and the offer order of rule 4
     - the same rules, decided in the slot from candidates registered one
       cycle before it
   * - down bus
     - one message in flight for each bank
     - station of each row, the allocator's message register, the queue
       push one cycle later
   * - allocator
     - offer queues, exact counts, latest lend flags, a hand-back of the
       oldest offer at any time while the flag is set
     - the pick registered, counts with their step registers, one hand-back
       for the column from the first queue whose flag is set, none from a
       queue that the pick takes from, none while the read sequencer uses the
       link command field
   * - writes
     - taken from any bank with an offered cell
     - the best bank by count, lower bank on a tie, launched from the pick
       register, seen by the bank one cycle after launch, large cells two
       words long
   * - frees
     - count raised at once, bitmap later
     - count raised at launch, bitmap at edge L + 5 - r, by a read with free
       or by a link command
   * - scheduler
     - may stop sending requests for good at any time
     - the same
   * - ring node
     - writes of any value through the clamps
     - none, the settings of each run stay fixed

Both models check these properties.

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - no cell has two owners among the bitmap, messages, queues, writes,
       stored packets, frees and hand-backs in flight
     - invariant
   * - every cell has an owner
     - invariant
   * - the bank's offered and free bits agree with the cells' owners
     - invariant
   * - queued cells lie in frames of their pool
     - invariant
   * - the allocator's counts equal the bitmap, exactly in the model without
       a clock (corrected for a move in flight) and once nothing is in
       flight in the pipeline model
     - invariant
   * - an offer names a free, unoffered cell of its pool, and a move a wholly
       free frame with no offer out, at the edge the message leaves the bank
     - assertion
   * - a move keeps the small pool within bounds or brings it nearer to S
     - assertion
   * - once the scheduler has stopped, a waiting cell gets a bank whenever a
       cell of its pool that is not stored exists, or a frame without stored
       cells that rule 1 or rule 2 may move to its pool
     - liveness
   * - frames moved on demand into each pool, hand-backs and a cell that
       waits with room are reached
     - cover

A liveness property asks that from every reachable state the writer can
still be served. Because the scheduler may stop for good, stored cells can
stay stored for ever, and the property then asks for progress with the cells
that are left. A writer may wait for good when the settings and the stored
cells leave no room for its pool, which is not a fault. Data is not modelled.
A cell that is never owned twice is never written while it holds a stored
packet, which is what keeps the data of a packet intact.

A cut that cannot reach a cover lists it in ``run.sh``, and a cover that a
cut should reach but does not fails the run. This caught a model fault in
which the pipeline model never left settling, so no demand move and no
hand-back was ever reached and every property held without being tested.

Sizes
-----

Each bank has two frames of two cells, and a large cell is two words long. A
pool may have two offers out, and the offer queues hold two entries. The
large pool's minimum of eight frames scales to none, so at this size a
bank's small pool holds one or two frames.

.. list-table::
   :header-rows: 1

   * - setting
     - full size
     - model
   * - frames in a bank
     - 64
     - 2
   * - cells in a small frame
     - 4
     - 2
   * - offers out of one pool, queue entries
     - 4
     - 2
   * - small frames after reset
     - 32
     - 1
   * - ``SMALL_FRAMES`` clamp
     - 1 to 56
     - 1 to 2
   * - defaults of S, SB and LB
     - 32, 24, 31
     - 1, 1, 0

Neither model finishes in five minutes with two banks and no limit on stored
cells and frees in flight, so the script checks these cuts. A cut with one
offer out of a pool is the smallest at which a frame that holds a stored cell
can fill the offer limit.

.. list-table::
   :header-rows: 1

   * - run
     - cut
   * - ``ownership_one_bank``
     - one bank, up to two ring writes, packets of one or two cells
   * - ``ownership_two_banks``
     - two banks, default settings, one offer out of each pool, frees
       taken by the bank at once
   * - ``ownership_two_banks_large``
     - two banks, default settings, large packets only
   * - ``pipeline_one_bank``
     - one bank, default settings, small and large cells, any number stored
   * - ``pipeline_one_bank_one_offer``
     - the same with one offer out of each pool
   * - ``pipeline_two_banks``
     - two banks, default settings, at most one cell stored or being
       written, one free in flight, frees by link command only
   * - ``pipeline_large``
     - two banks, default settings, large cells only, any number stored
   * - ``pipeline_large_lend``
     - S = 2, SB = 0, LB = 1, large cells only, so the bank settles from
       reset and the small pool lends

Three more runs check rule 4 without parts of its offer order and pass only
if the liveness property fails. They keep the two faults below in view and
show that the property can fail.

.. list-table::
   :header-rows: 1

   * - run
     - offer order
     - cut
   * - ``pipeline_lowest_first``
     - lowest cell first
     - one bank, at most one cell stored or being written
   * - ``pipeline_moved_first``
     - a frame moved on demand first, lending frames not skipped
     - one bank, at most two cells stored or being written
   * - ``ownership_held_only``
     - lending frames skipped, a frame moved on demand not first
     - one bank, no ring writes, packets of one cell, one offer out

What the models leave out
-------------------------

Neither model has a core reset during traffic, link slots, discards or the
read conflicts of the pick. A read conflict only keeps a bank out of the
pick for a few cycles. The pipeline model lets only frees use the link
command field, and a link read would block a hand-back in the same way. It
has no ring writes, so settling after a change of ``SMALL_FRAMES`` and a
pool pushed out of its bounds are checked only without a clock. Its
two-bank cut frees by link command only, so frees with a read are checked
with one bank. It has at most two banks in one column, so four banks that
compete for the one hand-back that a column carries in each cycle are not
checked.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``ownership_one_bank``
     - 1,174,056
     - 68 s
     - pass
   * - ``ownership_two_banks``
     - 2,925,468
     - 209 s
     - pass
   * - ``ownership_two_banks_large``
     - 1,740
     - 0 s
     - pass
   * - ``pipeline_one_bank``
     - 1,785,514
     - 128 s
     - pass
   * - ``pipeline_one_bank_one_offer``
     - 1,436,858
     - 105 s
     - pass
   * - ``pipeline_two_banks``
     - 3,021,500
     - 195 s
     - pass
   * - ``pipeline_large``
     - 11,770
     - 0 s
     - pass
   * - ``pipeline_large_lend``
     - 11,802
     - 0 s
     - pass
   * - ``pipeline_lowest_first``
     - 62,412
     - 3 s
     - liveness fails, as expected
   * - ``pipeline_moved_first``
     - 713,972
     - 45 s
     - liveness fails, as expected
   * - ``ownership_held_only``
     - 17,988
     - 1 s
     - liveness fails, as expected

Every run reaches each cover that its cut allows. The times are on four
threads of a shared machine and vary with its load.

Faults found
------------

The first model, with lend updates sent only while a pool had four offers
out, found two faults. A frame could be moved to and fro between two pools
that both ran dry, so its cells were never offered
(``tests/cases/protocol_frame_ping_pong.txt``). A lend flag could stay clear
for good once a pool was at its offer limit, so offered cells kept their
frames out of a move (``tests/cases/protocol_stale_lend_flag.txt``). The
demand-move mark of rule 2 and the lend updates of rule 3 remove both, and
no run finds them again.

With rule 3 as specified, two progress faults remained, both in the way rule
4 chose its cell. Each lets a large cell wait for good while a frame could be
lent to the large pool. No run found a cell owned twice or lost, a count that
disagrees once quiet, or an offer or move that names a cell or frame that had
changed since its candidate was registered.

A frame moved on demand can be stranded. Rule 2 moves a large frame into the
small pool while the free of a small cell is still on its way. When that
cell comes back, the bank offers it before the cells of the moved frame
because it is lower, so the small pool reaches its offer limit and the moved
frame is never offered, which keeps it out of rule 2. The lower frame then
sets the lend flag and its cells are handed back one by one, but the bank
offers each again in the next slot, so that frame never becomes movable
either. The case is written up in
``tests/cases/protocol_stranded_demand_frame.txt`` (run
``pipeline_lowest_first``).

The same happens with one offer out of a pool when a lower frame holds a
stored cell. Its free cell takes the only offer, the frame cannot set the
lend flag, and the moved frame is never offered. The case is written up in
``tests/cases/protocol_moved_frame_behind_stored.txt`` (run
``ownership_held_only``).

Handed-back cells can keep their frame out of a move without any frame
moved on demand. A frame that sets the lend flag gets its cells back one at
a time, and the bank offers each again as the lowest free cell that is not
offered. In the pipeline, one of the frame's cells is then always offered
when the candidates are registered. Offering a frame of a demand move first
does not help when the other frame holds a stored cell. The case is written
up in ``tests/cases/protocol_reoffered_cells.txt`` (run
``pipeline_moved_first``). The model without a clock misses it, because
there every hand-back may arrive before the bank's next slot.

Offer order
-----------

Rule 4 therefore takes its cell in two steps. It skips the cells of every
frame that sets the pool's lend flag, so a handed-back cell of such a frame
stays free and unoffered, and the frame becomes movable after at most four
hand-backs from its queue, whatever the timing of the pipeline. Among the
remaining cells, it offers first a cell of a frame that rule 2 has moved
and that has had no cell offered since, so the demand-move mark ends at the
pool's next offer and the frame can be lent again. Each step alone fails a
run that the pair passes. Skipping alone fails ``ownership_held_only``, and
offering the moved frame first alone fails ``pipeline_moved_first``.

The RTL builds the skip from the lend flag's own terms, as a mask on the
small pool's open frames ahead of the cell search, and the moved frames
through a second search whose result wins when it finds a cell. A large
frame has one cell, so none of its open frames can set the lend flag and the
large pool needs no mask.

Decisions
---------

These points are not fixed by the interface and were decided for the models.

* A move towards S that finds no movable frame gives way to rules 3 and 4
  in the same slot. Rule 2 still waits until the bank is neither settling
  nor outside its bounds.
* A pool is above its lower bound when it holds more frames than the bound.
* The lend flag looks at the bank's bitmap, so a cell whose free has not
  arrived counts as taken.
* A move by rule 1 leaves the demand-move mark of the frame as it was.
* When the pick takes from the queue that the column's hand-back chose, the
  column hands nothing back in that cycle.
* The lowest frames start in the small pool, and the candidates of the
  first slot come from the reset bitmap. A bank leaves settling once its
  small pool holds S frames, which it does at reset for the defaults.
