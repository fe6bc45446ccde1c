Kelantan-PB integration notes
=============================

The slice ``pb_slice`` is a hard block that you place sixteen times, once for
each 400G port group of the switch. Each slice stores 128 KB of packets and
moves one 512-bit word in and one out in every cycle of its 1.06 GHz core
clock. Its outline is about 293 x 557 um, set by the bank's, and every port is on the south
edge. The behaviour at the ports is specified in *Kelantan-PB interfaces*.

Ports and lane order
--------------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
   * - write, from the ingress
     - ``wr_valid``, ``wr_ready``, ``wr_data[511:0]``, ``wr_sop``,
       ``wr_eop``, ``wr_empty[5:0]``, ``wr_len[13:0]``
     - 536
   * - read, to the egress
     - ``rd_valid``, ``rd_data[511:0]``, ``rd_sop``, ``rd_eop``,
       ``rd_empty[5:0]``, ``rd_err``
     - 522
   * - queue manager
     - ``qm_valid``, ``qm_ready``, ``qm_desc[39:0]``
     - 42
   * - scheduler
     - ``sch_valid``, ``sch_ready``, ``sch_req[39:0]``
     - 42
   * - configuration ring
     - ``cfg_in_valid``, ``cfg_in_data[7:0]``, ``cfg_out_valid``,
       ``cfg_out_data[7:0]``
     - 18
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
   * - clocks and resets
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - 4

All 1,197 pins are on the south edge, in the pin order of the ingress and
egress block. The data lanes of 64 bits come first from the west corner, with
the write and read lanes interleaved.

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
     - the other interfaces in the order of the table above

The exact pin positions and layers are in the slice's LEF. The slice routes
signals on M1 to M7 and carries its power mesh on M8 and M9, so no chip signal
can be routed over it.

Clocks and resets
-----------------

``clk`` runs at 0.943 ns and ``cfg_clk`` at 8.0 ns, and the two are
asynchronous. While ``scan_en`` is high, both clock ports carry the 10 ns shift
clock. Both resets are active low and asynchronous at the pins. The slice
synchronizes each of them itself, so you can drive them from any source.
Assert both at power-up.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_n``
     - Every stored packet, open packet and dequeue request in flight is lost,
       and the free lists return to the start state. ``wr_ready``,
       ``sch_ready``, ``qm_valid`` and ``rd_valid`` are low during the reset.
       The configuration is kept, and a ring access completes normally.
   * - ``cfg_rst_n``
     - Every configuration register returns to its default. A ring frame in
       flight is lost and ``cfg_out_valid`` is low. Traffic on the data ports
       goes on, and stored packets are kept.

After ``rst_n`` rises, ``wr_ready`` and ``sch_ready`` can be high from the
third rising edge of ``clk``, so the earliest transfer is taken on the fourth.
After ``cfg_rst_n`` rises, the first ring byte is taken on the third rising
edge of ``cfg_clk``. The full rules are in *Kelantan-PB interfaces*, section
Clocks and resets.

Timing budgets
--------------

The budgets are the delays outside the slice, measured from the clock at the
slice pin, in mode ``func``. Their minimum is 0 for hold. The slice is timed
with a ``BUFx2_ASAP7_75t_R`` driving every input and a load of 4 fF on every
output, so you must keep each port within that drive and load or buffer it
next to the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - write (``wr_*``)
     - 424 ps
     - 377 ps (``wr_ready``)
   * - read (``rd_*``)
     -
     - 377 ps
   * - queue manager (``qm_*``)
     - 519 ps
     - 519 ps
   * - scheduler (``sch_*``)
     - 519 ps
     - 519 ps
   * - configuration ring (``cfg_in_*``, ``cfg_out_*``), on ``cfg_clk``
     - 3.2 ns
     - 3.2 ns
   * - every port in mode ``shift``
     - 4.0 ns
     - 4.0 ns

``wr_ready`` is a register output. The read interface has no back-pressure,
so the egress must take a word at every edge with ``rd_valid`` high.

Configuration ring
------------------

The ring is a chain of nine nodes on ``cfg_clk``. The top node has index 0,
and ``u_bank_0`` to ``u_bank_7`` have indexes 1 to 8. A frame is four bytes
in consecutive cycles with ``cfg_in_valid`` high, followed by at least one
cycle with it low.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - index of the node to address
   * - 1
     - bit 7 set for a write, register address in bits ``[6:0]``
   * - 2
     - write data, or any value on a read
   * - 3
     - status, 0 when sent

Every node decrements byte 0 as it passes, and the node that receives 0 is
addressed. That node sets bit 0 of the status byte and, on a read, puts the
register value into byte 2. The frame leaves ``cfg_out`` nine cycles after it
entered. If you chain the rings of several slices, count the index from where
the frame enters, so that node ``j`` of the ``k``-th slice along the chain
(both counted from 0) has index ``9k + j``. The registers are listed in
*Kelantan-PB interfaces*, section Configuration ring.

Scan
----

The slice has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Shift
them with ``scan_en`` high and the 10 ns shift clock on both ``clk`` and
``cfg_clk``. The chains hold a lock-up latch at every change of clock domain,
so the two clock ports may arrive with skew. Every clock gate is enabled while
``scan_en`` is high. The chains are stitched by the layout flow, which also
gives their lengths.

Power
-----

The slice carries its own power mesh on M8 and M9, fed from bumps on M9. The
bump pitch and positions are to be agreed with the chip team. The slice's
static IR-drop limit of 3% is counted from those bumps. The top takes 2% from
the bumps to the M6 supply pins of each bank, and each bank takes 1% from its
pins to its cells.

For the analysis every SRAM counts as active, which gives 31 mW of macro power
for each bank and 248 mW for the slice. The power of the logic comes from the
workload run on the final netlist, which has not been run yet.

Queue manager and scheduler
---------------------------

The slice relies on the queue manager and the scheduler for the following:

- Each descriptor is returned exactly once, unchanged, either as a read or as
  a discard (bit 36 of ``sch_req``).
- No request names cells of a packet that is not stored, since such a request
  corrupts the free lists.
- After a core reset, every descriptor issued before it is dropped, because
  its packet is lost.

The queue manager can take descriptors at its own pace. When the slice's
descriptor queue of four entries is full and ``qm_ready`` is low, the slice
stops taking words on the write interface. A descriptor is sent only after
its packet is wholly written, so the scheduler can return it in the next
cycle. ``sch_ready`` is low while all 16 chain contexts are in use, and a
request then waits on the port.

Hand-off views
--------------

``make handoff`` builds the views that you need to integrate the slice into
``build/handoff/``, from the final layout databases of both levels, and then
reads them back. The table lists the files, with ``CORNER`` one of ``slow``
(SS), ``typical`` (TT) and ``fast`` (FF).

.. list-table::
   :header-rows: 1

   * - view
     - bank
     - slice
   * - GDS
     - ``pb_bank.gds``
     - ``pb_slice.gds``, with the eight banks merged in
   * - LEF abstract, pins and obstructions
     - ``pb_bank.lef``
     - ``pb_slice.lef``
   * - Liberty, timed on the extracted wires
     - ``pb_bank_CORNER.lib``
     - ``pb_slice_CORNER.lib``, timed with the bank's Liberty of the same corner
   * - clock insertion: mean ``clk`` and ``cfg_clk`` arrival at the port registers
     - ``pb_bank_CORNER.insertion``
     - ``pb_slice_CORNER.insertion``
   * - Verilog netlist with the scan chains
     - ``pb_bank.v``
     - ``pb_slice.v``, with the banks as instances of ``pb_bank``
   * - SPEF
     - ``pb_bank_CORNER.spef``
     - ``pb_slice_CORNER.spef``, and ``pb_slice_flat_CORNER.spef`` with each
       bank's parasitics joined at its pins
   * - SDC of each mode, with the port budgets resolved on the layout
     - ``pb_bank_func.sdc``, ``pb_bank_shift.sdc``
     - ``pb_slice_func.sdc``, ``pb_slice_shift.sdc``

``MANIFEST.tsv`` lists every file with its size, SHA-256, the commit and
whether the work tree differed from it, and the command, start and length of
the step that made it. Each Liberty view is written in a session of its own
corner, from the mode ``func`` constraints without their driving cells. The
kit's extraction rules have one corner, so the three SPEF files of a level
hold the same parasitics. The SDC files name, for each budget, the register
clock pin nearest the mean clock arrival at the three corners.

The databases are ``6_final.odb`` of each level's layout build, and the GDS
files are the ``6_final.gds`` beside them. To take others, give
``HANDOFF_BANK_DB`` and ``HANDOFF_SLICE_DB``.

Read-back
~~~~~~~~~

``make handoff-check`` reads the views back with the open tools, and
``make handoff`` runs it after the build. Each part fails on a missing or
unreadable view.

- The manifest lists every expected view, and each file matches its size and
  SHA-256.
- The router reads each LEF, checks that its signal pins equal the netlist's
  port bits and that it has VDD, VSS and obstructions, places the block on the
  site grid in an empty die 10 um larger on each side, legalises a cell
  dropped on each corner of the block, and checks the placement.
- Each GDS has its level as its only top cell, on the outline of its LEF. The
  slice's holds the bank's layout and places it eight times.
- The timer reads each SDC with its level's netlist and slow-corner SPEF
  without a warning.
- The timer reads the flat SPEF of each corner with both netlists, and every
  loaded driver must be annotated.
- At each corner, the timer times each level's netlist with its SPEF (the
  slice with the bank's Liberty) and a top that holds only the level's
  Liberty view, under the same mode ``func`` constraints without driving
  cells and with every port budget set to 0. For each port it takes the
  setup and hold slack, and for each output the latest and earliest arrival,
  which is the clock-to-output. The report in
  ``build/handoff_scratch/check/LEVEL_CORNER_ports.tsv`` gives the worst
  figure and the range of differences of each port group.

The view may be at most 2 ps optimistic, since its tables are interpolated
and rounded to 0.01 ps, and at most 20 ps pessimistic. An optimistic view
hides a violation at the integrating level, a pessimistic one costs margin.
At a few ports of reset, row strap and configuration inputs, the router's
timer, which writes the views, and the open timer disagree on the same
netlist and SPEF: timed by the router, the bank's netlist reproduces its slow
view within 0.1 ps at those ports. The 20 ps bound was set after the first
read-back, ``make handoff-check`` on the views that ``make handoff-views``
built at f19f6bf from the final layouts in the build folder, which
found at most 17.6 ps at the bank (hold of ``dn_in_of_row[0]``, slow corner)
and 18.2 ps at the slice (hold of ``cfg_in_data[4]``, slow corner), and at
most 0.9 ps optimistic.

Both sides leave out the exceptions between ``clk`` and ``cfg_clk`` and those
that ignore clock latency: a Liberty view holds the latency inside the level
in its arcs and carries no exception.

``make handoff-check-bad`` runs the read-back on copies of the folder with a
bad view and passes only where it fails with the expected line: a bank LEF cut
off inside its pins, a bank Liberty view cut to half its length, a bank
Liberty view with the setup arc of one input 10 ps shorter, and a SPEF file
missing from the folder.
