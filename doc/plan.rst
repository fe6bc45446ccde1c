Kelantan-PB design plan
=======================

Kelantan-PB is one slice of the shared packet buffer of a data-center switch.
It stores the packets of one 400G port group in 128 KB of SRAM and returns them
in the order that the scheduler asks for. One 512-bit word goes in and one
comes out in every cycle of the 1.06 GHz core clock, which is 543 Gb/s each
way. The switch carries sixteen slices. The slice is built in ASAP7 as a top
level with eight instances of one hardened bank, placed in two columns of four
above a strip of top logic on the south edge.

Every port, bus field, timing edge and register that you can observe is
specified in *Kelantan-PB interfaces*. This plan explains how the design meets
that specification and derives its main sizes and margins. Every figure marked
as an estimate rests on cell counts that synthesis has not yet measured or on
the SRAM timing views, which exist for the typical corner only.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - top level
     - ``pb_slice``
     - one instance in each slice position of the chip
   * - bank partition
     - ``pb_bank``
     - hardened once, instances ``u_bank_0`` to ``u_bank_7``
   * - core clock
     - ``clk``
     - 0.943 ns in mode ``func``
   * - ring clock
     - ``cfg_clk``
     - 8.0 ns in mode ``func``, asynchronous to ``clk``
   * - shift clock
     - both clock ports
     - 10.0 ns in mode ``shift``
   * - core reset
     - ``rst_n``
     - active low, asynchronous at the pin
   * - ring reset
     - ``cfg_rst_n``
     - active low, asynchronous at the pin
   * - modes
     - ``func``, ``shift``
     - full scan and clock gating

Bank ``n`` sits in column ``n / 4`` (0 is west) and row ``n % 4`` (0 is
south). The bank count is the parameter ``BANKS`` of ``pb_slice``. It is 8, the
value that comes nearest to 200,000 placed cells. The placed bank holds
17,079 cells and the placed top 43,435, so eight banks give about 180,000
placed cells and six about 146,000 (see *Kelantan-PB runs*).

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - ingress
     - write input register, classifier, cell split, and a buffer that holds a
       large cell until its fourth word or the packet's last word has arrived
   * - top
     - allocator
     - queues of offered cells and exact free counts for both pools of every
       bank, the bank pick, hand-back of unused offers
   * - top
     - chain builder
     - link writes, four-entry descriptor queue to the queue manager
   * - top
     - read sequencer
     - request register, 16 chain contexts, link walk, five-stage read
       schedule, frees
   * - top
     - column bus
     - launch registers of the up bus of each column
   * - top
     - egress
     - column merge and the output register of the read interface
   * - top
     - top node
     - ring node with the allocator's free counts and the slice's ECC counts
   * - top
     - reset synchronizers
     - core reset on ``clk``, ring reset on ``cfg_clk``, and the ring reset on
       ``clk`` for the core-side copies of the settings
   * - bank
     - command
     - up-bus capture for its own row, and the row delay of reads, link writes
       and link commands
   * - bank
     - ECC
     - encode on write, correct and flag on read
   * - bank
     - free list
     - bitmaps in flops, pool state, frame moves, offers
   * - bank
     - link
     - link memory access and return
   * - bank
     - down station
     - one register that merges the bank's read data, link return and offer
       into the down bus
   * - bank
     - bank node
     - ring node with the pool settings, ECC injection and status registers

SRAMs, clock gates and synchronizers are used only through wrappers. The SRAMs
are the platform's ``fakeram_256x128``, ``fakeram_256x64`` and
``fakeregfile_128x64``. Their simulation models do not behave as the macros
should, so the project keeps its own behavioural models with the macros' pin
lists.

Data organization
-----------------

A bank holds 256 words. Each word is 512 data bits and 64 check bits, stored
as eight (72,64) SEC-DED codes across four 256x128 SRAMs and one 256x64 SRAM
that are always accessed together. Four words with the same upper six address
bits form a frame, so a bank has 64 frames.

Packets of up to 128 bytes take one or two small cells of one word each.
Longer packets take large cells, each one frame of four words in one bank,
and the last large cell can be partly filled. Every frame belongs to the small
pool or the large pool, and a frame changes pool only when it is wholly free.
A cell pointer is 11 bits, the bank number and the word address, and a large
cell is named by its first word.

The 128x64 1R1W memory of each bank holds a 32-bit link slot for each word
address, two slots to a memory word. The four slots of a large cell hold the
pointers of the next four cells of its packet. A packet of one or two cells
needs no link, because its descriptor carries both cells. The slot layout is
given in *Kelantan-PB interfaces*, section Link slots.

The free bitmaps live in the banks. Each bank offers up to four free cells of
each pool to the allocator over the down bus, and the allocator keeps an exact
free count of each pool of each bank. Frame moves between the pools, the lend
flag and the hand-back of unused offers are specified in
*Kelantan-PB interfaces*, section Pools and frame moves. Their message
exchange is model-checked in Murphi.

Buses between top and banks
---------------------------

Each column has one up bus of 571 bits and one down bus of 552 bits. A bank
takes the up bus at its south edge and passes it on, unregistered, at its
north edge. It takes the down bus at its north edge and drives it on at its
south edge after its own station register. The pins of both buses stand at
the same x positions on both edges, so one bank master serves every row.

The up bus has four independent fields, a data write, a link write, a data
read and a link command (link read, free or hand-back), each with its own
valid bit and row. Link reads, frees of walked cells and hand-backs therefore
never compete with scheduled reads, and a scheduled read never moves. The
down bus carries read data, a link return, and an offer or frame move. Offers
travel in fixed slots, as every bank loads its offer into its station when the
common two-bit phase is 0, so messages of different rows never meet.

Write path
----------

The ingress registers ``wr_*`` at the port and takes the cell kind from
``wr_len`` at the first word. A small cell goes on at once. A large cell waits
in the ingress buffer until its fourth word or the packet's last word has
arrived, so that its words are then written in consecutive cycles and a write
never waits inside a cell.

The allocator picks a bank for the first word of each cell in a single-cycle
loop. Among the banks that have an offered cell of the needed pool and whose
SRAMs are not read in any cycle in which one of the cell's words is written, it
picks the bank with the most free cells of that pool. The pick is registered,
and the cell's words leave the launch register in the following cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - L - 1
     - bank pick registered
   * - L to L + 3
     - the cell's words in the launch register of the bank's column, one a
       cycle (only L for a small cell)
   * - L + 1
     - first word in the command register of the bank in row ``r``
   * - L + 2
     - first word ECC encoded and written into the SRAMs

While the words of a cell are written, the chain builder writes the cell's
pointer into a link slot of an earlier cell of the packet, one masked link
write for each cell. A link write waits ``3 - r`` cycles in the bank like a
read. The descriptor leaves the four-entry descriptor queue only after the
packet's last data and link writes have left the top, so the scheduler can
return it in the next cycle.

Read path
---------

The read sequencer takes a dequeue request into one of 16 chain contexts and
fixes each read in the read schedule, five cycles before the read leaves the
top. The first two cells come from the request. The later cells come from the
link walk, which reads the link slots of each large cell with two link
commands. Each cell is freed with its last read. A discard frees the cells of
a packet with link commands, after the links stored in them have been read.

Row ``r`` holds a read command for ``3 - r`` cycles before the SRAMs take it,
and its data then passes the stations of the ``r`` rows below. Every row
therefore delivers in the same cycle, and two reads of different rows never
meet on the down bus.

.. list-table::
   :header-rows: 1

   * - stage
     - edges
     - cycles
   * - request accepted into the request register
     - E0
     - 0
   * - read schedule, stages 1 to 5
     - E1 to E5
     - 5
   * - up-bus launch register
     - E6
     - 1
   * - bank command register
     - E7
     - 1
   * - row delay
     - E8 to E10 - r
     - 3 - r
   * - SRAM takes the address
     - E11 - r
     - 1
   * - SRAM read and ECC correction into the bank's station
     - E12 - r
     - 1
   * - stations of the rows below
     - E12
     - r
   * - egress output register
     - E13
     - 1
   * - the egress takes the word
     - E14
     - 1
   * - total
     -
     - 14

The register list and its edges are specified in *Kelantan-PB interfaces*,
section Read latency.

Read latency
~~~~~~~~~~~~

For row ``r`` the count is seven cycles up to the bank's command register,
``3 - r`` cycles of row delay, one cycle for the SRAM to take the address, one
for the read and ECC correction, ``r`` stations below and two cycles through
the egress. This is 14 cycles for every row and so for every bank, and the
requirement allows 15. The spare cycle is kept for the SRAM read and ECC
correction, which share one cycle and form the bank's longest path. That path
is estimated at 880 ps with fast XOR trees and about 980 ps with the smallest
cells, against 915 ps after the 28 ps setup uncertainty, so the XOR trees
must be built from fast cells. Both figures are estimates, since the SRAM
timing view exists for the typical corner only. If the path cannot close, the
stage is split into two registers and the latency becomes 15 cycles for every
bank.

Read-schedule lead
~~~~~~~~~~~~~~~~~~

A write launched at edge L meets, in the bank of row ``r``, the read launched
at edge ``L - 3 + r``, because the read waits ``3 - r`` cycles and the write
does not. The last word of a large cell is launched at L + 3 and can meet, in
row 3, the read launched at L + 3. The pick that chooses the bank for that cell
is registered at L - 1, so it is computed from registers loaded at L - 2. A read
launched at L + 3 must already be fixed at L - 2, which is five cycles before
its launch. The read schedule therefore has five stages. The earliest read that
can meet the cell, in row 0 with the first word, was launched at L - 3 and has
already left the schedule, so the allocator also compares against the last
launched reads.

Link walk rate
~~~~~~~~~~~~~~

A link read leaves the launch register at L, reaches the link memory at
L + 5 - r and returns to the sequencer's link-return register at L + 7. The
sequencer then sends the next link read of the chain, and a round trip takes
about eight cycles (estimate). Two link reads of one large cell give the next
four cells, which are 16 words when they are large cells. The walk of one
chain therefore runs at about two words per cycle, twice the read rate.

Each column sends one link command per cycle. The commands of reads go ahead
of those of discards, and within each kind the context whose request came
first goes first, with its link read ahead of its free. The walk of a read
therefore never waits behind a later read or a discard, neither for its link
reads nor for the anchor frees that let it move on to the next anchor. A read
walk needs three commands for every 16 words that leave, so the discards keep
most of the slots and always end. Under sustained load the words
of a packet follow each other without gaps. After an idle period the third and
later cells of a packet can follow the first two after a few idle cycles, while
their links are still being read.

Offer bandwidth
~~~~~~~~~~~~~~~

Every bank sends one offer or frame move every four cycles. Eight banks give
two messages per cycle, while the write stream takes at most one cell per
cycle. A queue of four offers per pool lets the allocator pick the same bank
for four cells in a row before its next offer arrives.

Floorplan
---------

The eight banks are placed in two columns of four above the top strip on the
south edge, all in the same orientation, with channels of at most 10 um
between them. The channel width is set by the slice pitch, so the buses to the
upper rows cross the banks below.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - bank outline
     - 143.8 x 121.1 um in this plan; 144.382 x 121.601 um as frozen
   * - slice outline
     - 293 x 557 um in this plan; 294.624 x 561.060 um as frozen
   * - top strip
     - 293 x 54 um in this plan
   * - channels between banks
     - 5.4 um, at most 10 um
   * - routing layers, bank
     - M1 to M6, signals on M2 to M6
   * - routing layers, top
     - signals up to M7, power on M8 and M9

Slice pins
~~~~~~~~~~

Every slice port is on the south edge, in the pin order of the ingress and
egress block. The data lanes come first from the west corner, 64 bits each,
with the write and read lanes interleaved.

.. list-table::
   :header-rows: 1

   * - position from the west corner
     - pins
   * - 1
     - ``wr_data[63:0]``
   * - 2
     - ``rd_data[63:0]``
   * - 3
     - ``wr_data[127:64]``
   * - 4
     - ``rd_data[127:64]``
   * - 5 to 16
     - the same pattern up to ``rd_data[511:448]``
   * - then, to the east
     - write control, read control, queue manager, scheduler, ring, scan,
       clocks and resets

The south edge holds 1,197 pins on 293 um, one pin for every five M5 track
pitches on average.

Bank floorplan
~~~~~~~~~~~~~~

The SRAMs stand along the north edge of the bank in three pairs. The west
SRAM of each pair is mirrored so that the pin edges of both face a shared
channel, which holds the ECC slice and registers of that pair. The remaining
logic lies along the south edge. The SRAMs block M1 to M4 only, so the bus
feedthrough runs on M5 over them. Bus pins are on M5 at equal x on the south
and north edges, and supply pins are on M6.

Each bus port's input buffer or output driver sits beside its pin, so that the
pin's load and the feedthrough delay do not depend on placement. Along the
south edge the buffers lie in the rows next to their pins. Most north pins
stand over an SRAM, so their buffers are packed into the nearest rows of the
pair channels. The floorplan check bounds each buffer's distance from its pin
to 20 um beyond the nearest point of the core that no SRAM covers.

.. list-table::
   :header-rows: 1

   * - pair
     - west SRAM (mirrored)
     - east SRAM
   * - 1
     - ``fakeram_256x128``, 16.72 x 84 um
     - ``fakeram_256x128``, 16.72 x 84 um
   * - 2
     - ``fakeram_256x128``, 16.72 x 84 um
     - ``fakeram_256x128``, 16.72 x 84 um
   * - 3
     - ``fakeram_256x64``, 16.72 x 42 um
     - ``fakeregfile_128x64``, 8.36 x 33.6 um

Bank outline
~~~~~~~~~~~~

The six SRAMs cover 6,601 um2. The bank logic was first estimated at 23,000
cells, but it synthesizes to 14,329 cells (2,150 of them flops) in 1,714 um2
and places as 17,079 cells with taps, buffers and scan flops. The bank
therefore holds about 8,800 um2, and at the starting utilization of 50% the
flow sizes the outline to 143.8 x 121.1 um with an aspect ratio of 0.84 (the
layout that the RTL freeze fixed is 144.382 x 121.601 um). The
SRAM row is 91.96 um wide, which leaves three pin channels of about 17 um
beside the memories. The 84 um SRAMs leave about 37 um along the south edge
for the logic, where the command, ECC and station registers meet the buses.

Slice outline
~~~~~~~~~~~~~

Two bank columns and one channel of 5.4 um are 2 x 143.8 + 5.4 = 293 um
wide. Four rows and three channels of 5.4 um are 4 x 121.1 + 3 x 5.4 = 500.6 um
high, and the top strip of 54 um and a north margin of 2.7 um make the slice
557 um high (294.624 x 561.060 um as frozen with the RTL). Both channels stay
well inside the 10 um limit. The top logic
was first estimated at 16,000 cells, but it places as 43,435 cells, of which
10,627 are flops, mostly the ingress, launch and egress registers of the
512-bit buses and the allocator's offer queues. It fills about 41% of the
strip. The strip height is set mainly by the buses that cross between the
columns. Each column's launch register needs all eight write lanes, and each
read lane takes data from both columns. Half of the write and half of the read
lanes lie under the other column, so about 1,024 bits cross the middle of the
strip on M4 and M6. A 54 um strip has about 1,960 tracks on those two
layers, of which the crossing uses about 52% (estimate).

The strip holds the ingress registers beside their lanes, the launch
registers at the foot of each column and the egress registers beside their
lanes. The ring and scan returns from the top of each column run on M7 over
the banks.

Strip placement
~~~~~~~~~~~~~~~

The crossing buses and the buses up to the banks leave the strip's horizontal
layers crowded in its middle, along its top edge. The global
placement therefore makes room for routes: it swells cells where its global
routes would fill more than 85% of the tracks, which leaves room for what is
added after it (the clock trees, about 1,400 repeaters and 2,000 to 3,000 hold
buffers), and packs the other cells to a density of 70%, so that the
registers and the strip's clock tree stay close where there is no crowding
(the strip's cells fill about 42% of it). How many rounds of swelling a placement takes before it ends
changes from draw to draw of its random choices, and a placement that ends
early keeps the strip crowded: the global routes detour around the crowded
places, the repairs buffer the longer wires, and the top's power rises.
The flow therefore places three draws, reads each one's demand for tracks by
one global routing pass without detours, and keeps the draw with the fewest
tracks past 115% of what detailed routing fills.

Feedthrough tracks
~~~~~~~~~~~~~~~~~~

A bank passes its column's up bus (571 bits) and down bus (552 bits) from its
south to its north edge on M5. The bank is 143.8 um wide, which gives 2,995 M5
tracks at the 48 nm pitch, so the buses use 1,123 tracks, about 37% before the
bank's own power straps.

Up-bus reach
~~~~~~~~~~~~

The up bus is not registered in the banks. It leaves the launch register in
the strip and must reach the command register of row 3 in one cycle, about
0.47 mm away, through one repeater stage in each bank that it crosses. This
path is estimated at about 580 ps of the 943 ps cycle.

Bank pick loop
~~~~~~~~~~~~~~

The bank pick compares the free counts of all eight banks, qualified by their
offers and the read schedule, and updates the counts for the next pick in the
same cycle. It is estimated at about 540 ps.

Clocking
--------

Both clocks enter the slice between its fourth and fifth data lanes, near the
middle of the south edge and below the channel between the two bank columns.
Each clock has two parts in the top: a compact tree for the strip's own
registers, and a trunk that carries the clock up that channel to the eight bank
pins. Each bank has its own tree behind its pins. The strip and the banks are
balanced at one point, the root of the strip's tree, and not along every path.
The two clocks are asynchronous. A ring setting that the core uses crosses to
``clk`` through a request and acknowledge handshake with two-stage
synchronizers, and every crossing is bounded to one ``clk`` period in the
constraints.

Every port budget of both levels counts from the mean clock arrival at that
level's registers, as the constraints set them. The insertion of the slice, at
both corners, is therefore part of its interface: the chip's clock must reach
the slice's clock ports that much ahead of the registers that drive and take
the slice's ports. The integration notes give it for each corner.

Each picosecond of clock path below the point where two registers' paths part
is derated by 5% both ways, so a hold check between them loses a tenth of that
depth. The structure therefore keeps the trees shallow.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - layers
     - placed
   * - slice port buffer
     - ``BUFx16f``, SLVT
     - signal layers
     - beside each clock pin
   * - trunk source and spine
     - ``BUFx24``, SLVT
     - M6 and M7, which the router keeps for nets that reach no register
     - top of the strip, and the channel below row 2, at the column channel
   * - row buffers and their delay buffers
     - ``BUFx24`` and ``BUFx4f``, SLVT
     - signal layers to the bank pins
     - the strip's top and the channels between bank rows
   * - strip trees and their delay buffers
     - ``BUFx12f``, ``BUFx16f``, ``BUFx24`` and ``BUFx4f``, SLVT
     - signal layers
     - the strip
   * - bank tree
     - ``BUFx12f``, ``BUFx16f`` and ``BUFx24``, SLVT; clock gates ``ICGx1``,
       SLVT
     - M2 to M6
     - the bank
   * - bank memory branches
     - ``BUFx24`` beside the root, ``BUFx6f`` beside each memory pin, SLVT
     - M2 to M6
     - the bank

The channels between bank rows hold rows with taps and rails across the full
width of the slice, which the global placer leaves to the trunks, the delay
buffers and repairs.

Bank tree
~~~~~~~~~

The bank's pins stand in the middle of its south edge. The tree builder makes
the register tree from the SLVT buffers in the table, with its root beside the
pin. Registers are clustered 40 at most within 60 um, and the skew between
them is bounded at 30 ps, which the builder takes in six levels. The two
clock gates are SLVT cells of the size that synthesis gave them. A gate of
eight drives took about 17 ps off its registers' clock at the slow corner but
cost the bank about 570 more hold buffers, so the gates keep their size.

The memory clock pins are at the north ends of the memories, about 115 um
from the clock pin, and their wires alone take about 60 ps at the slow corner.
They hang on branches of their own beside the root, on the pin's net: a pin
buffer beside each memory pin, and a branch buffer for up to four pin buffers.
The pin buffers are of six drives, since a buffer of twelve drives beside the
north end of a memory raised the bank's IR drop to 1.12%, over its 1% share.
The memories are then two cells from the pin where the registers are six or
seven.

Slice trunks
~~~~~~~~~~~~

A buffer beside each clock pin takes the clock from the port's weak driver
and drives both the trunk and the strip's tree. The column channel has no
rows, so the trunk's buffers stand in the strip and in the channels between
bank rows. The trunk's source at the top of the strip
drives the row buffers of rows 0 and 1 and a spine buffer in the channel below
row 2, which drives the row buffers of rows 2 and 3. On M6 and M7 a wire of
250 um is about as fast as two of 125 um with a buffer between them, so the
trunk stops only where it splits. Each row buffer drives the clock pins of the
two banks of its row, 70 to 80 um to either side. Delay buffers in front of the
lower rows' buffers bring their pins level with row 3 at the clock tree stage,
within 8 ps of the estimate. What routing leaves between rows is measured on
the flat slice.

``cfg_clk`` has a trunk of the same shape beside that of ``clk``. The bank's
shift constraints let its ``cfg_clk`` pin arrive from 60 ps before to 120 ps
after its ``clk`` pin (*Bank port budgets*), so delay buffers in front of the
``cfg_clk`` trunk's source bring its pins 30 ps after those of ``clk`` at the
slow corner, the middle of that window. With the derates of both trunks every
pin must stay at least 20 ps inside each end at both corners. In mode shift
both slice clock ports must carry the one shift clock from one point.

Strip trees and balance
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder makes the strip's ``clk`` tree from the SLVT buffers in the
table, with clusters of 40 within 60 um and skew bounded at 40 ps. The strip's
port registers must see the clock when the banks' port registers do, which is
the bank pins' mean arrival plus the insertion that the bank's view gives. The
strip's own tree is much shorter, so a chain of delay buffers in front of its
root makes up the difference. Every strip register lies behind that chain, so
the chain adds no skew between them. The ``cfg_clk`` strip tree, 80
registers, is balanced against its banks the same way. Hung on the trunk after
row 0's delay buffers instead of at the port's buffer, the strip's port
registers saw the clock about 38 ps later, since the strip's own tree is about
190 ps deep.

The budgets below are the release's targets. The figures of the release
layouts are in *Clock trees of release 1.1*.

.. list-table::
   :header-rows: 1

   * - part
     - slow corner
     - fast corner
   * - port to the bank pins
     - 240 ps
     - 150 ps
   * - bank pin to the bank's port registers, view
     - 160 ps
     - 110 ps
   * - port to the strip's port registers
     - 400 ps
     - 260 ps

Memory clock skew
~~~~~~~~~~~~~~~~~

Inside the bank the SRAM clock pins are clocked 15 to 80 ps ahead of the mean
clock arrival at the bank's registers, measured at the slow corner. The
window comes from the three kinds of path at the SRAMs:

- Read: the SRAM's clock to output is 218 ps in its only (typical) view, 240 ps
  with the 10% derate, and the ECC check and correction follow before the
  station's read registers. An early SRAM clock gives this path time.
- Write: the registers that drive the SRAM inputs launch with the register
  clock, and the longest logic ahead of an SRAM input is the check-bit encoder.
  An early SRAM clock takes time from this path, which had over 250 ps to
  spare once the delay cells of hold repair are left out (slow corner).
- Hold at the SRAM inputs: the SRAM needs 50 ps of hold, and the sign-off adds
  8 ps of uncertainty, against a register's fast clock to output of about
  40 ps. Each picosecond that the SRAM clock comes after the registers costs
  delay cells on every write data pin, 576 pins a bank.

Clocked after the registers, as the first closure left them (62 to 67 ps at
the slow corner, 50 to 55 ps at the fast one), the SRAMs took 1,981 of the
bank's 4,404 hold buffers on their write data and were the latest sink of the
bank's timing view, which the slice's tree then balanced against. At least
15 ps ahead, write data needs almost no delay cells; at most 80 ps ahead, the
write path keeps well over 100 ps of setup slack. The branches of *Bank tree*
put the SRAM clock pins in the window, and the layout flow stops if a pin
falls outside it.

In mode ``shift`` both clock ports carry the 10 ns shift clock. Clock gates use
the platform's ICG cell through a wrapper, with its test enable on
``scan_en``, so every register shifts.

Resets
------

Both resets are synchronized once in the top and reach every bank as
synchronous resets in the same cycle. The ring reset is also synchronized into
``clk`` and resets the core-side copies of the ring settings, so a core reset
alone keeps the configuration. What each reset alone does, and the first
transfer after it, are specified in *Kelantan-PB interfaces*, section Clocks and
resets.

Power
-----

M8 and M9 carry the top's power mesh, fed from bumps on M9. Each rail has a
1.5 um strap every 5 um on both layers and a bump every 40 um in both
directions, whose 16 um pad lands on the three straps of its rail under it. The top delivers
the supply to the M6 supply pins of each bank, and the bank delivers it to its
cells and macros. The static IR drop limit of 3% is shared between the two
levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - at the 0.7 V typical supply
   * - top, bumps to the bank's M6 pins
     - 2%
     - 14 mV
   * - bank, M6 pins to cells and macros
     - 1%
     - 7 mV

The top gets the larger share because its mesh carries the current of the
whole slice from the bumps, while each bank spreads only its own current over
its outline. For the analysis every SRAM counts as active.

.. list-table::
   :header-rows: 1

   * - macro
     - power
     - per bank
   * - ``fakeram_256x128``
     - 6 mW
     - 24 mW
   * - ``fakeram_256x64``
     - 4 mW
     - 4 mW
   * - ``fakeregfile_128x64``
     - 3 mW
     - 3 mW
   * - total
     -
     - 31 mW, 248 mW for eight banks

Scan
----

The slice has 16 scan chains. Each bank has eight chains, in at its south edge
and out at its north edge. Slice chain ``i`` runs from ``scan_in[i]`` through
chain ``i % 8`` of the four banks of column ``i / 8``, returns from the top of
the column to a segment of top registers in the strip, and leaves at
``scan_out[i]``. The banks' inputs thus stay as the RTL joins them.

The two clock ports can arrive with skew in shift mode, since each has its own
tree. Within every level the chains are therefore grouped by clock, and a
lock-up latch is placed at each change of clock domain along a chain,
including the changes at bank boundaries. The chains inside each level are
stitched by the layout flow. In the slice, once the strip's trees stand, each
segment between lock-up latches takes its flops again leaf by leaf of the
tree, so that neighbouring flops share their clock path and their shift links
need no hold buffers.

In the bank, the flow stitches the chains after the first global placement.
The ``clk`` registers and the ``cfg_clk`` registers are each cut into eight
strips from west to east, and chain ``i`` takes the ``i``-th strip of each,
ordered from south to north. A ``DLLx1`` lock-up latch follows each strip,
clocked by the clock of the register before it and transparent while that
clock is low. Every chain therefore ends on a ``cfg_clk`` latch, which
tolerates skew against the ``clk`` registers at the head of the next bank's
chain. A synchronizer's first stage is never the last register of a strip.
The scan flops have an inverting output only, so the data inverts at every
register of a chain. The eight chains differ in length by two registers at
most, and the flow prints their lengths as it stitches them.

Spare cells
-----------

Spare cells are the plan of release 1.2, which is not made. Neither level
places them: the placing script and the spare cell check implement the plan
below and stay in the tree, outside the build and the test command. With the
plan, both levels carry clusters of spare cells, so that a logic fix found
after the base layers are made needs new metal masks only. A metal-only fix
can use only cells that are already placed, so each register and logic cell
must have a complete cluster close by, and the clusters must cost little
leakage and no dynamic power while they wait.

One cluster holds the twelve cells below and one tie cell. They cover the
usual fixes of a block like this one: an inverted or swapped term (the
inverters, NAND, NOR), a gated term or a changed condition (AOI, OAI), a
parity or compare bit (XOR, with an inverter for XNOR), a select (the AND-OR
with one inverter on its select makes a 2:1 mux, since the kit has no mux
cell), a repeater or a delay (the buffer, or an inverter pair), and up to two
added pipeline or state bits (the registers).

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - leakage, typical corner
   * - 2 inverters
     - ``INVx2_ASAP7_75t_L``
     - 503 pW each
   * - 1 inverter
     - ``INVx4_ASAP7_75t_L``
     - 1,006 pW
   * - 1 buffer
     - ``BUFx4_ASAP7_75t_L``
     - 1,174 pW
   * - 1 NAND and 1 NOR
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 426 and 403 pW
   * - 1 AOI and 1 OAI
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 830 and 822 pW
   * - 1 XOR
     - ``XOR2x1_ASAP7_75t_L``
     - 1,134 pW
   * - 1 AND-OR, the mux
     - ``AO22x1_ASAP7_75t_L``
     - 527 pW
   * - 2 registers
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1,111 pW each
   * - 1 tie cell
     - ``TIELOx1_ASAP7_75t_L``
     - 1 pW

The cells are LVT. A spare that a fix takes usually sits on a path of the
logic around it, which runs at the clock's full rate, where the slower RVT
gates would leave less of the fix's slack. SLVT is not used, because an idle spare
costs only leakage, and LVT keeps a cluster at about 9.6 nW (typical corner),
about 2.4 uW for the slice with its eight banks, under 0.001% of its power.

Every input of a cluster, the registers' data and clock pins included, is
tied low by the cluster's own tie cell, and every output is left open. No
input floats, so no cell draws crowbar current, and no spare switches. A fix
cuts the pins that it needs from the tie net and wires them on the metal
layers.

The spare registers' clock pins are tied low too. Clocked, each spare
register would take about 1.3 uW at the typical corner (about 1 fJ of
internal energy and 0.5 fF of pin in every cycle), and the slice with its
eight banks, with some 250 clusters, would take about 0.7 mW for their 500 or so registers, more than the margin that the
release 1.1 power target leaves. A fix that
takes a spare register connects its clock pin to the output net of the
nearest leaf buffer of its clock in the same cluster area. One register pin
and a few microns of wire add about 1 fF to a leaf net of about 40 loads,
which delays that leaf by about 1 ps at the slow corner, well inside the
trees' skew bounds of 30 and 40 ps, and the fix's sign-off times it.

Spare registers stay out of the scan chains. In a chain a register needs a
scan flop with its scan input and enable wired and its output driving the
next link, so it would no longer be idle and its output would be loaded, and
a fix that took it would have to cut and restitch the chain in metal, with
new shift timing. A tied register holds no fault that a scan test could find.
A fix that uses a spare register makes it a non-scan register, which the
fix's record lists against the test coverage.

The clusters are placed where the logic is. After the first global placement
and the scan stitching, the placing script picks cluster places by a greedy cover: each
new cluster goes where it serves the most register and logic cells that have
no cluster within 20 um in the bank and 21 um in the strip (Manhattan
distance), until every such cell has one.
The cells served are the registers and the logic as the target check counts
them. Clock tree buffers, repeaters and hold buffers are not served, because
a logic fix rewires logic, and the channels between bank rows, which are too
narrow for a cluster with its clearances, hold only such buffers. A cell
that the first global placement leaves over a macro or a channel without rows
is served at the nearest point of a row, where legalization will take it. A
cell that no cluster place can reach, such as a register taken to the slice's
north margin, which is too low for a cluster, is left out of the cover and
named in the script's log, and the spare cell check reports it.
The cover follows the density of the logic, so the bank's clusters gather
around the ECC, the error counters, the free bitmaps and the ring node, and
the strip's around the allocator, the chain builder and the read sequencer.
The target is 25 um between the centre of every register or logic cell and
every cell of its nearest complete cluster. The 4 to 5 um between the
cover's radius and the target take the cluster's own size (four rows, about 2.5 um
wide) and the moves of legalization. A cluster keeps 3 um from the core's
edges, where the port buffers and pins stand, 1 um from the bank's memories
and 3 um from the slice's banks, 1.5 um from the bank's bus stations
(``u_station.dn_out_*``), off the strip's (``u_column_bus.*`` and
``u_allocator.message_*``), which stand too densely along the strip's top for
a clearance, and 2 um from the column channel, which holds the clock trunks'
buffers.

The placing script places every cluster fixed, before timing repair and
detailed placement, so that legalization places the other cells around them. Each
spare is marked so that no repair removes or resizes it, and its tie net so
that no repair buffers it. The script writes the list of spares as it placed
them, and the spare cell check compares the final layout with that list.

The limit of 215,000 placed cells on the slice with its eight banks, a target
of release 1.1, applies to the cells without spares, and the spares and
their tie cells are counted beside it. One tie cell drives the 26 inputs of its
cluster, which its Liberty limits allow, so its net needs no buffer.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - basis
   * - read latency, every bank
     - 14 of 15 cycles
     - register list
   * - SRAM read and ECC correction
     - 880 ps, about 980 ps with the smallest cells
     - estimate, typical-only SRAM model
   * - up bus to row 3
     - about 580 ps
     - estimate
   * - bank pick loop
     - about 540 ps
     - estimate
   * - bank utilization at start
     - 50%
     - estimate of the logic area
   * - M5 use of the feedthrough
     - about 37%
     - bus widths and track pitch at the frozen outline
   * - crossing tracks in the top strip
     - about 52%
     - estimate
   * - ``clk`` insertion at the top's port registers
     - at most 400 ps, slow corner
     - *Clocking*
   * - ``clk`` insertion at the bank's port registers, from its pin
     - at most 160 ps in the slow view
     - *Clocking*
   * - memory clock pins ahead of the bank's registers
     - 15 to 80 ps, slow corner
     - *Memory clock skew*
   * - offers against demand
     - two messages per cycle for one cell per cycle
     - offer slots
   * - link walk against reads
     - 16 words per round trip of about eight cycles
     - estimate of the round trip
