Cell ownership protocol models
==============================

The exchange of free cells between the banks and the allocator is checked in
Murphi before its RTL is relied on. You run the checks with ``make model``,
which calls ``model/protocol/run.sh``. The script needs the Debian package
``rumur``, compiles the generated C with ``cc -O2 -mcx16``, uses four
threads, and stops a run after five minutes. It writes its files under
``build/model``.

What the model covers
---------------------

``model/protocol/cell_ownership.m`` models the messages between the banks,
the allocator, one write stream and one read stream. Every message has its
own latency, so any message can arrive before or after any other, except
that a write reaches the bank before the free of the same cell, as the
descriptor rule guarantees. A message that the receiving state does not
expect stops the check with an error.

.. list-table::
   :header-rows: 1

   * - part
     - modelled
   * - bank
     - free and offered bitmaps, pools of its frames, settling, the three
       slot rules in their order, lend flags, offers taken in turn
   * - down bus
     - one offer or frame move in flight for each bank
   * - up bus
     - writes, frees and hand-backs in flight for each cell, in any order
   * - allocator
     - offer queues, exact free counts, latest lend flags, hand-backs
   * - write stream
     - packets of one kind chosen at random, taken one cell at a time from
       any bank with an offered cell of that kind
   * - read stream
     - frees any stored cell, with the allocator count raised at once and
       the bitmap later
   * - ring node
     - writes of any value to ``SMALL_FRAMES``, ``SMALL_BORROW`` and
       ``LARGE_BORROW`` through the node's clamps, at any time

The model checks these properties.

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - no cell has two owners among the bitmap, messages, queues, open and
       stored packets and frees in flight
     - invariant
   * - every cell has an owner
     - invariant
   * - the bank marks exactly the cells that are offered, in flight or
       queued, and marks stored cells taken
     - invariant
   * - queued and offered cells lie in frames of their pool
     - invariant
   * - the allocator's count equals the true free count, corrected for a
       move in flight, so it is exact when no message is in flight
     - invariant
   * - a moved frame holds no cell that the bank does not own
     - assertion
   * - a move keeps the small pool within bounds or brings it nearer to S
     - assertion
   * - with no stored packets, a write of a kind that the settings guarantee
       always gets its cells
     - liveness
   * - with no stored packets, a write gets its cell whenever a free cell of
       its pool, or a wholly free frame that may be moved to it, exists
     - liveness

The liveness properties replace a plain deadlock check. A writer can wait
for good when the settings leave no frame of its pool, which is not a fault,
so the check asks only that progress stays reachable where the settings
promise it.

Sizes
-----

Each bank has two frames of two cells. A small pool may have two offers out,
one frame's worth of small cells, as four is at full size. The large pool's
minimum of eight frames scales to none, so at this size a bank's small pool
holds one or two frames and large cells are guaranteed only where the
settings keep a large frame.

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
   * - offers out of one pool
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

With two banks, ring writes at any time and packets of two cells, the state
space did not fit into five minutes. The script therefore checks two cuts,
and the two-bank cut still takes about four minutes on four threads.

.. list-table::
   :header-rows: 1

   * - run
     - banks
     - ring writes
     - cells in a packet
   * - ``ownership_one_bank``
     - 1
     - up to 2
     - 1 or 2
   * - ``ownership_two_banks``
     - 2
     - none, default settings
     - 1

What the model leaves out
-------------------------

The model has no clock. Bank rows, the offer phase and the exact latencies
are left to a cycle model, and the allocator's pick is free to take any bank
with an offered cell, since a read can keep the best bank out for a while.
It leaves out read conflicts of the pick, link slots and the discard order,
because no packet at this size has a third cell, and core and ring resets
during traffic. A cycle model of the allocator pipeline has not been
written.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``ownership_one_bank``
     - 228,334
     - 14 s
     - invariants hold, both liveness properties fail
   * - ``ownership_two_banks``
     - 1,735,050
     - 241 s
     - invariants hold, the pool limit property fails

No invariant or assertion failed, so no cell was owned twice or lost and the
counts stayed exact. The two liveness failures are faults of the slot rules.
The two-bank run keeps the default settings, which guarantee no large frame
at this size, so its guaranteed-kind property covers small writes only. Its
failing trace has not yet been read through, so it is not known whether it
shows a third fault.

A frame can move back and forth for good. When the small pool has no free
cell that is not offered, rule 2 moves an idle large frame to it. In the next
slot the large pool has no free cell that is not offered, and rule 2 moves
the frame back. A move wins over an offer, so the frame's cells are never
offered until a read frees another cell. The case is written up in
``tests/cases/protocol_frame_ping_pong.txt``.

A lend flag can stay clear for good. Once a pool has four offers out, the
bank sends no offer of it, and the allocator keeps the flag of the last one.
If that flag was clear, frames that later become wholly free keep their
offered cells, since nothing is handed back, and no move can take them. The
small pool then stays outside its bounds, or the bank never ends settling,
until small cells are written. The case is written up in
``tests/cases/protocol_stale_lend_flag.txt``.

Decisions
---------

These points are not fixed by the interface and were decided for the model.

* A move towards S that finds no movable frame gives way to rules 2 and 3
  in the same slot.
* The bank starts settling only on a write that changes S.
* A pool is above its lower bound when it holds more frames than the bound.
  The large pool's lower bound is the bank's frames less ``S + SB``.
* The lend flag looks at the bank's bitmap, so a cell whose free has not
  arrived counts as taken.
* A hand-back returns the oldest offer in the queue.
* The lowest frames start in the small pool.
