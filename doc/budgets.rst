Bank port budgets
=================

The bank is hardened once and placed in every row, so its port delays must
hold for the row where each bus is hardest to meet. This page derives them
from the bus timing of the slice. All figures are for the slow corner in ps,
and each delay counts from the mean clock arrival at the registers. The clock
period is 943 ps and the setup uncertainty 28 ps, which leaves 915 ps for each
register-to-register transfer.

Up bus
------

The up bus leaves a launch register at the foot of its column and must reach
the command register of row 3 in the same cycle. On the way it crosses the top
strip and the unregistered feedthroughs of rows 0 to 2. Row 3 therefore sees
the latest arrival, and the bank's input delay is taken from it.

.. list-table::
   :header-rows: 1

   * - part of the path
     - ps
   * - clock to output of the launch register
     - 70
   * - wiring in the top strip up to the south edge of row 0
     - 40
   * - three feedthroughs of 150 each, rows 0 to 2
     - 450
   * - input delay of ``up_in_*``
     - 560
   * - left for the path from ``up_in_*`` to the command register
     - 355

The feedthrough from ``up_in_*`` to ``up_out_*`` is bounded by
``set_max_delay 150`` from pin to pin. The bound is timed on ``up_bus``, a
virtual copy of ``clk`` that has no latency and reaches no register, because a
bound from the clocked input delay would take in the latency of the reference
register once the clock tree stands. The ``up_out_*`` ports have no output delay
of their own.

The clock gate of the command register sits near the root of the tree and sees
the clock about 150 ps before the registers do, so its enable from ``up_in_*``
has that much less than the 355 ps in the table.

Down bus
--------

The station register of each bank drives ``dn_out_*`` at its south edge, and
the bank below takes the word at ``dn_in_*`` on its north edge into its own
station register. The two banks share one cycle and the channel between them.
The down bus comes in at the north edge and must cross the memories to reach
the station, so it gets the larger share.

.. list-table::
   :header-rows: 1

   * - part of the path
     - ps
   * - station register to the ``dn_out_*`` pin, in the bank above
     - 300
   * - channel between the two banks
     - 15
   * - ``dn_in_*`` pin to the station register, in the bank below
     - 600
   * - total, within 915
     - 915

From these shares you get the two port delays.

.. list-table::
   :header-rows: 1

   * - port
     - delay
     - derived as
   * - ``dn_in_*``, input
     - 315
     - 300 + 15
   * - ``dn_out_*``, output
     - 615
     - 15 + 600

Other ports
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay
     - reason
   * - ``rst_n``, ``cfg_core_rst_n``
     - ``clk``
     - 350 in
     - the synchronizers in the top and their spread over four rows
   * - ``bank_row[1:0]``
     - ``clk``
     - 100 in
     - a strap, tied in the top
   * - ``cfg_rst_n``, ``cfg_in_*``
     - ``cfg_clk``
     - 3200 in
     - the ring node before this one, as the slice's ring ports
   * - ``cfg_out_*``
     - ``cfg_clk``
     - 3200 out
     - the ring node after this one
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 471 in and out
     - half a cycle each way between the chain segments of two banks
   * - every port in shift mode
     - both
     - 4000 in and out
     - as the slice's shift budget

Every hold budget is 0, the earliest that a neighbour can deliver. Crossings
between ``clk`` and ``cfg_clk`` are bounded by one core period, and their hold
checks are dropped.

At placement
------------

These figures come from the first placement of the bank at the slow corner,
with ideal clocks, scan flops and 5% derates.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - reached
   * - ``up_in_*`` to ``up_out_*``
     - 150
     - 166
   * - ``up_in_*`` to the command register
     - 355
     - 164
   * - ``dn_in_*`` to the station register
     - 600
     - 286
   * - station register to ``dn_out_*``
     - 300
     - 214

The feedthrough misses its bound by 16 ps at placement, where the estimate
prices the wire over the memories at the resistance of an average layer rather
than that of M5. The repair after the clock tree closed it in a trial run.

After routing
-------------

These figures come from the sign-off of the routed bank at the slow corner,
with extracted wires and the clock trees as built. The registers see ``clk``
246 ps after the port on average.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - reached
   * - ``up_in_*`` to ``up_out_*``
     - 150
     - 124.9 (``up_in_rd_addr[3]``)
   * - ``up_in_wr_row[0]`` to the enable of the write clock gate
     - setup of the gate
     - met by 36.9

The write clock gate sees the clock 162 ps before the registers. Its enable
meets setup because the flow swaps both clock gates for their SLVT twins,
whose setup time is about 25 ps shorter.
