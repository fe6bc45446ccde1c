Bank clock tree trials
======================

These runs took the stitched bank from placement through the clock tree stage
and its repair. The figures are the flow's own, over the slow and fast corners
together, with estimated wires and clock wires priced on M5.

Memories on a leaf
------------------

The memory clock pins were taken off the clock net before the tree and hung on
the nearest leaf of the register tree after it. The pins sit at the north end
of each memory, so the nearest leaves were 22 to 72 um away, and two leaves took
all seven pins.

.. code-block:: text

   426.05 source latency u_data_3.u_macro/clk ^
  -227.49 target latency u_station.dn_out_rd_data[385]$_DFF_P_/CLK ^

The memories were clocked 200 ps after the registers, which made every memory
input miss hold. Hold repair stopped at its buffer limit.

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 3942 buffers, because its limit is 3945.
   worst hold slack -128.8 ps, u_data_3.u_macro/wd_in[123]

The worst setup path ran from ``up_in_wr_row[0]`` to the enable of the write
clock gate, at -6.8 ps after repair. The gate sees the clock 170 ps before the
registers, and its setup time is 64.5 ps at the slow corner.

Fixes
-----

Three changes went into the flow.

- Each memory clock pin gets a buffer of its own beside the pin. In the later
  routed runs these buffers hang on one trunk buffer for each clock, fed from
  two levels above the nearest leaf (see *Bank first route*).
- The platform's bar on ``*xp*`` cells is written out without the ``HB`` delay
  cells, so hold repair on the scan shift paths uses them.
- The two clock gates are swapped for their SLVT twins before the tree, whose
  enable setup time is about 25 ps shorter.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
     - hold buffers
   * - memories on a leaf
     - -6.8 ps
     - -128.8 ps
     - 3,942, at the limit
   * - memory buffers
     - -14.4 ps
     - +11.4 ps
     - 3,946, at the limit
   * - and ``HB`` cells
     - -12.9 ps
     - +20.0 ps
     - 2,567
   * - and SLVT clock gates
     - +10.6 ps
     - +20.0 ps
     - 2,431
