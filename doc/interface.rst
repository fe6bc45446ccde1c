Kelantan-PB interfaces
======================

Kelantan-PB is one slice of a shared packet buffer. You write packets into it
on a 512-bit stream, it hands a descriptor of each stored packet to the queue
manager, and it reads a packet back out when the scheduler returns that
descriptor as a dequeue request. This page specifies everything that can be
seen at the slice ports, at the ports of the bank partition and in the
configuration registers. A testbench written from it needs no other document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 0.943 ns (1.06 GHz)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``cfg_clk``
     - in
     - configuration ring clock, 8.0 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - ring reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - scan shift enable; both clock ports carry the 10 ns shift clock while it is high

Both resets are synchronized in the top level, which asserts them at once and
releases them through two register stages. The core registers are reset at
every rising edge of ``clk`` from the first one after ``rst_n`` falls to the
second one after it rises. ``wr_ready`` and ``sch_ready`` are high from the
third rising edge after ``rst_n`` rises, so the earliest transfer is taken on
the fourth. The ring reset behaves the same way on ``cfg_clk``, and the first
ring byte is taken on the third rising edge of ``cfg_clk`` after ``cfg_rst_n``
rises.

Core reset alone
   Every stored packet, every open packet and every dequeue request in flight
   is lost. The free lists and the allocator return to the start state (every
   cell free, 32 small and 32 large frames in every bank). ``wr_ready``,
   ``sch_ready`` and ``qm_valid`` are low, and ``rd_valid`` is low, from the
   first edge of the reset until it ends. The configuration registers keep
   their values, and the banks then move frames towards the configured split
   as described in Pools and frame moves. A ring access during a core reset
   completes normally.

Ring reset alone
   Every configuration register returns to its default, on the ring side and
   on the core side. A frame on the ring during the reset is lost, and
   ``cfg_out_valid`` is low. A frame that is still arriving when the reset ends
   is dropped up to the next gap. Traffic on the data ports goes on, stored packets
   are kept, and the banks then move frames towards the default split.

Slice pins
----------

Every slice port is on the south edge. The data lanes come first from the west
corner, in the order ``wr_data[63:0]``, ``rd_data[63:0]``, ``wr_data[127:64]``,
``rd_data[127:64]`` and so on up to ``rd_data[511:448]``. ``clk`` and
``cfg_clk`` stand in the middle of the lanes, between ``rd_data[255:192]`` and
``wr_data[319:256]``, below the channel between the bank columns. The other
ports follow the lanes to the east in this order: ``wr_valid``, ``wr_ready``,
``wr_sop``, ``wr_eop``, ``wr_empty``, ``wr_len``, ``rd_valid``, ``rd_sop``,
``rd_eop``, ``rd_empty``, ``rd_err``, ``qm_valid``, ``qm_ready``, ``qm_desc``,
``sch_valid``, ``sch_ready``, ``sch_req``, ``cfg_in_valid``, ``cfg_in_data``,
``cfg_out_valid``, ``cfg_out_data``, ``scan_en``, ``scan_in``, ``scan_out``,
``rst_n`` and ``cfg_rst_n``. Every bus has bit 0 to the west.

Write interface
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``wr_valid``
     - in
     - a word is offered
   * - ``wr_ready``
     - out
     - the slice takes the word; a word moves on each rising edge with both high
   * - ``wr_data[511:0]``
     - in
     - packet bytes, byte ``k`` of the word in bits ``[8k+7:8k]``
   * - ``wr_sop``
     - in
     - first word of a packet
   * - ``wr_eop``
     - in
     - last word of a packet
   * - ``wr_empty[5:0]``
     - in
     - with ``wr_eop``, the number of unused bytes at the top of the last word
   * - ``wr_len[13:0]``
     - in
     - with ``wr_sop``, the packet length in bytes, 1 to 16,383

A packet is ``ceil(len / 64)`` words, and ``wr_len`` must agree with the
position of ``wr_eop`` and with ``wr_empty``. The slice takes the cell kind from
``wr_len`` at the first word, and if the two disagree the stored packet is
undefined, although no other packet is affected. Its descriptor then carries
a length that names exactly the cells written, and any further cells stay
allocated. ``wr_ready`` can fall at any
word, including inside a packet, when the ingress buffer of eight words is full
or no bank can take the next cell. ``wr_ready`` is a register output. Once ``wr_valid`` is high,
it and the other ``wr_*`` inputs must hold until the word is taken. With ``wr_ready`` and
``wr_valid`` high in every cycle, the slice takes one word per cycle,
543 Gb/s at 1.06 GHz.

Queue manager interface
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``qm_valid``
     - out
     - a descriptor is offered
   * - ``qm_ready``
     - in
     - the queue manager takes it
   * - ``qm_desc[39:0]``
     - out
     - descriptor of a stored packet

Descriptor layout, also used by the dequeue request:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[10:0]``
     - head
     - pointer of the first cell
   * - ``[21:11]``
     - second
     - pointer of the second cell; equal to head for a packet of one cell
   * - ``[35:22]``
     - length
     - packet length in bytes, 1 to 16,383
   * - ``[39:36]``
     - reserved
     - zero in a descriptor

A cell pointer is the bank number in bits ``[10:8]`` and the word address in
the bank in bits ``[7:0]``. A large cell is named by its first word, whose
address is a multiple of four. Descriptors leave in the order in which the
packets' last words were written. A descriptor is sent only after every data
and link write of its packet has left the top level, so the scheduler can
return it in the next cycle. ``qm_valid`` and ``qm_desc`` hold until the queue
manager takes the descriptor. Only the last cell of a packet waits for an entry
in the descriptor queue (four entries), so while the queue is full and
``qm_ready`` is low, the slice takes the rest of a packet in progress and stops
taking words once its ingress buffer of eight words is full.

Scheduler interface
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``sch_valid``
     - in
     - a dequeue request is offered
   * - ``sch_ready``
     - out
     - the slice takes it
   * - ``sch_req[39:0]``
     - in
     - bits ``[35:0]`` as the descriptor, bit 36 discard, bits ``[39:37]`` ignored

Each descriptor must be returned exactly once, unchanged, either as a read or
as a discard. A request that names cells of no stored packet corrupts the free
lists. ``sch_ready`` is high while a chain context is free and low while all 16
are in use, and a request then waits on the port, with ``sch_valid`` and
``sch_req`` held, until a context ends. A read's context ends five to seven
cycles before the edge at which the egress takes the packet's last word. A
discard's context ends after the cycles in the table below, counted from the
edge at which its request is taken.

.. list-table::
   :header-rows: 1

   * - cells of the discarded packet
     - cycles to the end of its context
   * - 1
     - 4
   * - 2
     - 6
   * - N = 3 to 5
     - 2N + 11
   * - N = 6 to 64, with N - 6 = 4q + r and r below 4
     - 31 + 14q + 2r (231 for 64 cells)

Each column of banks (banks 0 to 3, and banks 4 to 7) takes one link command
per cycle. The link reads and free commands of reads go first, in the order of
their requests, and then those of discards, in the order of theirs. The times
above hold with no other context in the column, and each command that goes
ahead of a context's own in the same column makes it end one cycle later.

A cell is freed with its last read, except a cell whose link slots are still
to be read, which is freed by a free command once its link reads have
returned and its last read has left the top level. A link read is sent only
for a pair of slots that names a cell of the packet.

A discard frees the packet's cells and drives nothing on the read interface.
The cells of a discarded packet are freed only after the links stored in them
have been read, so a cell is never reused while the walk of its chain still
needs it.

Read interface
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rd_valid``
     - out
     - a word is on ``rd_*``; there is no back-pressure
   * - ``rd_data[511:0]``
     - out
     - every bit of the word as it was written, corrected by ECC
   * - ``rd_sop``
     - out
     - first word of a packet
   * - ``rd_eop``
     - out
     - last word of a packet
   * - ``rd_empty[5:0]``
     - out
     - with ``rd_eop``, unused bytes in the last word; zero on other words
   * - ``rd_err``
     - out
     - the word had an uncorrectable ECC error, and its data is undefined

Packets leave in the order of their read requests, and discards take no place
in that order. Under sustained load, once read requests wait ahead of the
reads, the words of a packet and the packets follow each other without gaps. A
read request waits ahead of the reads once it is taken at least 16 cycles
before the edge at which the egress would take the packet's first word right
after the previous packet's last word. One taken 15 cycles before can start one
cycle late. A packet of three or more cells also needs its link reads. Let K be
three for every four cells, or part of four, of each earlier read of three or
more cells whose last word the egress has not taken at the edge at which the
packet's request is taken: no earlier read can send more link commands after
that edge. The packet leaves without a gap if its request is taken at least
29 + K cycles before the edge at which the egress would take its third cell's
first word without a gap. A packet requested later, or after an idle period,
waits for its link reads and has at most 7 + K idle cycles: up to five before
its third cell and two before its sixth, and one more for each link command of
those earlier reads that goes ahead of one of its own in their column. K is a
bound from the command order, not a count that traffic reaches: with no such
earlier read, K is 0 and both figures are reached.

Read latency
~~~~~~~~~~~~

The latency is counted in rising edges of ``clk``, from edge E0, at which
``sch_valid`` and ``sch_ready`` are both high, to the edge at which the egress
takes the first word of the packet. With no other request in flight it is 14
cycles for every bank.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - E0
     - request register of the read sequencer
   * - E1
     - read schedule, stage 1 (the read is fixed)
   * - E2 to E5
     - read schedule, stages 2 to 5
   * - E6
     - up-bus launch register of the bank's column
   * - E7
     - command register of the bank in row ``r``
   * - E8 to E10
     - row delay, ``3 - r`` stages; the SRAM takes the address at E11 - r
   * - E12 - r
     - down station of row ``r``, after ECC correction
   * - E12
     - down station of row 0, after ``r`` stations of the rows below
   * - E13
     - egress output register; ``rd_*`` carries the word
   * - E14
     - the egress takes the word

Configuration ring
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``cfg_in_valid``
     - in
     - a byte is on ``cfg_in_data``
   * - ``cfg_in_data[7:0]``
     - in
     - ring byte
   * - ``cfg_out_valid``
     - out
     - a byte is on ``cfg_out_data``
   * - ``cfg_out_data[7:0]``
     - out
     - ring byte

The ring runs on ``cfg_clk`` through nine nodes: the top node (index 0), then
``u_bank_0`` to ``u_bank_7`` (index 1 to 8). Each node delays the ring by one
cycle, so a byte leaves ``cfg_out`` nine cycles after it entered ``cfg_in``.
A frame is four bytes in consecutive cycles with valid high, and valid must be
low for at least one cycle between frames. Bytes after the fourth of a run of valid bytes are
dropped.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - node index; every node forwards it decremented by one, modulo 256, and the node that receives 0 is addressed
   * - 1
     - bit 7 write, bits ``[6:0]`` register address
   * - 2
     - data: write data, passed on unchanged, or on a read the addressed node replaces it with the register value
   * - 3
     - status: the addressed node sets bit 0; other bits pass unchanged

A read of an address that a node does not have returns 0, and a write to it or
to a read-only register is ignored; both still set the status bit. A register
written over the ring is used by the core within five ``cfg_clk`` cycles of the
data byte passing its node. Once the first copy of a status register after a
ring reset has arrived, a read returns a value that the core held at most eight
``cfg_clk`` cycles before the data byte passed the node.

Bank node registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - description
   * - 0x00
     - ``SMALL_FRAMES``
     - RW
     - 32
     - configured number of small-pool frames, clamped to 1 to 56
   * - 0x01
     - ``SMALL_BORROW``
     - RW
     - 24
     - frames that the small pool may take beyond ``SMALL_FRAMES``, clamped to ``56 - SMALL_FRAMES``
   * - 0x02
     - ``LARGE_BORROW``
     - RW
     - 31
     - frames that the large pool may take from the small pool, clamped to ``SMALL_FRAMES - 1``
   * - 0x03
     - ``ECC_INJECT``
     - RW
     - 0
     - bit 0 inverts stored data bit 0 and bit 1 inverts stored data bit 1 of every word written while set
   * - 0x04
     - ``CORRECTED``
     - RO
     - 0
     - words read with a corrected error, modulo 256
   * - 0x05
     - ``UNCORRECTABLE``
     - RO
     - 0
     - words read with an uncorrectable error, modulo 256
   * - 0x06
     - ``FREE_SMALL_LOW``
     - RO
     - 0
     - bits ``[7:0]`` of the free small cells in the bank's bitmap
   * - 0x07
     - ``FREE_SMALL_HIGH``
     - RO
     - 0
     - bit 8 of the same count in bit 0
   * - 0x08
     - ``FREE_LARGE``
     - RO
     - 0
     - free large cells in the bank's bitmap
   * - 0x09
     - ``POOL_SMALL``
     - RO
     - 0
     - frames now in the small pool

Register bits that the tables do not name read 0, and writes to them are
ignored. The clamps apply at every write and take the whole data byte (a write
of 200 to ``SMALL_FRAMES`` sets 56). A write of ``SMALL_FRAMES`` also lowers
``SMALL_BORROW`` and ``LARGE_BORROW`` to their new bounds. With these bounds
the small pool of a bank holds between 1 and 56 frames, so every bank keeps at
least eight large frames and the longest packet (64 large cells) fits into an
empty buffer. The counters ``CORRECTED`` and ``UNCORRECTABLE`` are cleared by
the ring reset and kept by a core reset. They are reset at every rising edge of
``clk`` from the first after ``cfg_rst_n`` falls to the second after it rises,
so words read in that time are not counted, and a word read from the SRAMs
before a core reset can be counted although it never reaches ``rd_*``. A status register reads 0 until its
first copy after a ring reset arrives, and a core reset alone leaves the last
copy in place until the next one.

Top node registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - ``FREE_SMALL_LOW``
     - RO
     - bits ``[7:0]`` of the allocator's free small cells over all banks
   * - 0x01
     - ``FREE_SMALL_HIGH``
     - RO
     - bits ``[11:8]`` of the same count
   * - 0x02
     - ``FREE_LARGE_LOW``
     - RO
     - bits ``[7:0]`` of the allocator's free large cells over all banks
   * - 0x03
     - ``FREE_LARGE_HIGH``
     - RO
     - bits ``[9:8]`` of the same count
   * - 0x04
     - ``CORRECTED``
     - RO
     - words read with a corrected error in all banks, modulo 256
   * - 0x05
     - ``UNCORRECTABLE``
     - RO
     - words read with an uncorrectable error in all banks, modulo 256

After a core reset with no traffic, ``FREE_SMALL`` reads 1,024 and
``FREE_LARGE`` reads 256 for eight banks, before any frame moves.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable, also the test enable of every clock gate
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs

Slice chain ``i`` enters chain ``i % 8`` of the four banks of column ``i / 8``
at ``scan_in[i]``, and then runs through a segment of top registers whose last
lock-up latch drives ``scan_out[i]``. The RTL joins the banks' chains from
``scan_in`` to ``scan_out``, and the layout flow stitches the top segment
behind them. Inside the bank the chains are stitched by the layout flow, so in
the bank's RTL ``scan_out`` is driven low.

Cells, pools and ownership
--------------------------

A bank holds 256 words of 512 data bits in 64 frames of four words. Packets of
1 to 128 bytes take small cells of one word, one cell for up to 64 bytes and
two for 65 to 128. Longer packets take large cells of one frame each, and the
last large cell can be partly filled. Every frame belongs to the small or the
large pool. A frame changes pool only when all its cells are free and none of
them is offered to the allocator.

The bank owns the free bitmaps. It offers free cells of each pool to the top,
at most four of each pool at a time, and the allocator queues them. The
allocator keeps an exact free count of each pool of each bank: it falls when
the allocator takes a cell, rises when the read sequencer frees one, and moves
when a bank reports a frame move. A cell that is offered counts as free.

For the first word of each cell the allocator picks, among the banks that have
an offered cell of the needed pool and whose SRAMs would not be read in any
cycle in which one of the cell's words is written, the bank with the most free
cells of that pool; the lower bank number wins a tie. It takes the oldest
offered cell of the picked bank's queue. The ingress holds the
words of a large cell until it has all four or the packet's last word, so a
cell's words are written in consecutive cycles and a write never waits inside
a cell. A scheduled read never moves.

Pools and frame moves
~~~~~~~~~~~~~~~~~~~~~

Both the banks and the allocator start from 32 small and 32 large frames in
every bank at a core reset, so the two sides never disagree on the split. A
bank then reaches its configured split only through frame moves that it
reports to the allocator. With ``S = SMALL_FRAMES``, ``SB = SMALL_BORROW`` and
``LB = LARGE_BORROW``, the small pool may hold from ``S - LB`` to ``S + SB``
frames, so the large pool from ``64 - S - SB`` to ``64 - S + LB``. At a core
reset frames 0 to 31 are small and frames 32 to 63 are large.

In each of its offer slots a bank sends at most one message. It takes the
first of these that applies:

1. A move towards ``S``, while the bank is settling or its small pool lies
   outside its bounds. The bank is settling from a core reset, and from each
   write that changes ``S``, until its small pool holds ``S`` frames.
2. A move into a pool that has fewer than four offers out and no free cell
   left that is not offered, when the bank is neither settling nor outside
   its bounds and the other pool may lend a frame within its bound. A frame
   that this rule has moved cannot be moved by it again until one of its
   cells has been offered, because two pools that both run dry would
   otherwise pass one frame to and fro for good.
3. A lend update for a pool whose lend flag differs from the one last sent
   for it, because an offer, which also carries the flag, may not come soon.
4. An offer of a free cell that is not yet offered, of a pool that has
   fewer than four offers out, taking the pools in turn. The cell is the
   lowest one in a frame that rule 2 has moved and that has had no cell
   offered since, and otherwise the lowest one. Lower cells could otherwise
   hold the offer limit and keep the moved frame out of rule 2 for good. The
   cells of a frame that sets the pool's lend flag are skipped. If they were
   offered again as they come back, the frame could keep one cell offered in
   every slot and never become movable.

A rule applies only if it has a frame or cell to send, so a bank that is
settling but has no movable frame still sends offers. The frame moved is the
lowest one that qualifies. The bank takes the conditions of rules 1 and 2 and
the lend flag from its bitmaps as they stood in the cycle before its offer
slot. Each offer and lend update carries the lend flag
of its pool. The flag is set while the pool holds a frame whose cells are all
free and at least one of them offered, such that rule 1 or rule 2 would move
the frame out of the pool if none of its cells were offered. It is set even
while another frame of the pool with no offered cell could serve the move.

While the latest lend flag of a pool of a bank is set, the allocator hands the
oldest offered cell of that queue back to the bank, with a link command that
reads nothing. It hands back no cell of a queue in a cycle in which it takes a
cell from that queue, and only in a cycle in which the read sequencer leaves
the link command field of that column free. The bank then treats the cell as
free and not offered, which makes its frame movable once all its offered cells
are back. Because rule 4 does not offer such a frame's cells again, that
takes at most four hand-backs from the queue. Without hand-backs, offers that
are never taken would keep their frames out of a move for good, and a pool
could stay outside its bounds.

Bank partition
--------------

The bank ``pb_bank`` is placed eight times. Its bus ports are on the south and
north edges at equal x positions, so the south ports of one bank line up with
the north ports of the bank below. Every bus port is in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - description
   * - ``clk``, ``cfg_clk``
     - south
     - clocks
   * - ``rst_n``
     - south
     - core reset, synchronous to ``clk``, active low
   * - ``cfg_rst_n``
     - south
     - ring reset, synchronous to ``cfg_clk``, active low
   * - ``cfg_core_rst_n``
     - south
     - ring reset synchronized to ``clk``, for the core-side copies of the settings
   * - ``bank_row[1:0]``
     - south
     - strap, the row of this instance
   * - ``scan_en``, ``scan_in[7:0]``
     - south
     - scan
   * - ``scan_out[7:0]``
     - north
     - scan
   * - ``cfg_in_valid``, ``cfg_in_data[7:0]``
     - south
     - ring in
   * - ``cfg_out_valid``, ``cfg_out_data[7:0]``
     - north
     - ring out
   * - ``up_in_*``
     - south
     - up bus from the top or the bank below
   * - ``up_out_*``
     - north
     - the same up bus, passed on unregistered
   * - ``dn_in_*``
     - north
     - down bus from the bank above, tied low above row 3
   * - ``dn_out_*``
     - south
     - down bus after this bank's station register

Up bus fields (571 bits). Each group is for one row, named in its row field.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - description
   * - ``wr_valid``, ``wr_row[1:0]``
     - 3
     - data write to the bank in that row
   * - ``wr_first``
     - 1
     - first word of a cell: the bank marks the cell allocated and no longer offered
   * - ``wr_addr[7:0]``
     - 8
     - word address
   * - ``wr_data[511:0]``
     - 512
     - data; the bank adds the check bits
   * - ``lw_valid``, ``lw_row[1:0]``
     - 3
     - link write
   * - ``lw_addr[7:0]``
     - 8
     - link slot, one for each word address
   * - ``lw_ptr[10:0]``
     - 11
     - cell pointer stored in the slot
   * - ``rd_valid``, ``rd_row[1:0]``
     - 3
     - data read
   * - ``rd_addr[7:0]``
     - 8
     - word address
   * - ``rd_free``
     - 1
     - free the cell that holds the word, at the read
   * - ``lc_valid``, ``lc_row[1:0]``
     - 3
     - link command
   * - ``lc_op[1:0]``
     - 2
     - 0 link read, 1 free, 2 hand-back
   * - ``lc_addr[7:0]``
     - 8
     - for a link read the even slot of a pair, otherwise the cell

Down bus fields (553 bits).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - description
   * - ``rd_valid``
     - 1
     - read data
   * - ``rd_data[511:0]``
     - 512
     - corrected data
   * - ``rd_corr``, ``rd_uncorr``
     - 2
     - a single error was corrected; an uncorrectable error was found
   * - ``lr_valid``
     - 1
     - link return
   * - ``lr_ptr0[10:0]``, ``lr_ptr1[10:0]``
     - 22
     - the pointers in the even and the odd slot of the pair
   * - ``of_valid``, ``of_row[1:0]``
     - 3
     - offer or frame move from the bank in that row
   * - ``of_kind[1:0]``
     - 2
     - 0 offer, 1 frame move, 2 lend update
   * - ``of_pool``
     - 1
     - offer and lend update: its pool; move: the pool that receives the frame (0 small, 1 large)
   * - ``of_lend``
     - 1
     - offer and lend update: the lend flag of the pool; zero in a move
   * - ``of_addr[7:0]``
     - 8
     - offer: the cell; move: the frame's first word; lend update: zero

Bank timing
~~~~~~~~~~~

A command with a valid bit and a matching row is taken into the bank's command
register at the edge after it leaves the top's launch register (edge L + 1).

- A data write goes to the SRAMs at edge L + 2, after ECC encoding, with no
  row delay.
- A data read, a link write and a link command wait ``3 - r`` cycles. The
  SRAMs or the link memory take them at edge L + 5 - r.
- Read data, after ECC correction, and link return data are loaded into the
  bank's station register at edge L + 6 - r, and reach the top's egress or
  link-return register at edge L + 7 for every row.
- A free, with a read or as a link command, and a hand-back update the bitmap
  at edge L + 5 - r. The freed cell can be offered in a later offer slot.

All banks count the same two-bit phase from the core reset, and every bank
puts its offer or move into its own station register when the phase is 0. A
message from row ``r`` therefore reaches the top in phase ``r + 1``, and
messages of different rows never meet.

Because a read waits ``3 - r`` cycles and a write does not, a write launched at
edge L meets, in the bank of row ``r``, the read launched at edge
``L - 3 + r``. The allocator compares each word of a cell against those reads, which are
in the read schedule or among the launched reads that can still reach the
bank's SRAMs while the cell is written. A read and a write
never reach one SRAM in the same cycle. Should they, the write is done and the
read data is undefined; a testbench assertion checks that this never happens.

Link slots
~~~~~~~~~~

The link memory holds one 32-bit slot for each word address, two slots to a
memory word (slot ``a`` in half ``a % 2`` of word ``a / 2``). A slot holds a cell
pointer in bits ``[10:0]``. The four slots of a large cell with index ``4k`` in
its packet hold the pointers of cells ``4k + 1`` to ``4k + 4``, so the chain
builder writes the pointer of cell ``n`` (``n >= 1``) into slot ``(n - 1) % 4``
of cell ``4 * floor((n - 1) / 4)``, one masked link write for each cell. Two
link reads of one large cell therefore give the next four cells of its packet.
A packet of one or two cells needs no link read, since its descriptor names
both cells. A link write and a link read of one slot take effect in the order
in which they left the top; in the same cycle, the read returns the old slot.

ECC
~~~

Each word is stored as eight (72,64) SEC-DED codewords. Code ``i`` protects
data bits ``[64i+63:64i]`` with check bits ``[8i+7:8i]``. The four 256x128
SRAMs hold data bits ``[127:0]`` to ``[511:384]`` and the 256x64 SRAM holds the
64 check bits. A read with one error in a code returns corrected data and
sets ``rd_corr``. A read with two errors in one code sets ``rd_uncorr``, which
drives ``rd_err`` for that word. Both flags can be set for one word (a single
error in one code and a double error in another), and the word then counts in
both counters. Three or more errors in one code are not always detected.
