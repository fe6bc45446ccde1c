Runs
====

Each row is one run of the flow on the commit named. Placement rows give slack
at the slow corner with ideal clocks and the SRAMs' typical-only timing view,
so their figures are estimates. Clock tree rows give the flow's own figures
over both corners. Routed rows give the sign-off figures where sign-off ran,
and the flow's where it stopped short. Each run has a record of its own, named
in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells and area
     - record
   * - bank trial placement
     - working tree before a0a6fba
     - detailed placement
     - -16.3
     - -195.9
     - not run
     - not run
     - not run
     - 16,044 cells, 2,098.5 um2 of cells, 53% utilization
     - below
   * - bank placement
     - 465a5a0
     - detailed placement
     - +2.5
     - 0
     - not run
     - not run
     - not run
     - 17,079 cells, 2,226.0 um2 of cells, 53% utilization
     - below
   * - slice trial placement
     - working tree before 04020ff
     - detailed placement
     - +20.7
     - 0
     - not run
     - not run
     - not run
     - 43,435 top cells, strip 41.1% utilization
     - below
   * - bank clock tree, memories on a leaf
     - working tree on 465a5a0
     - clock tree
     - -6.8
     - -6.8
     - -128.8 ps, hold repair stopped at 3,942 buffers
     - not run
     - not run
     - not counted
     - ``bank_clock_tree.rst``
   * - bank clock tree, memory buffers, SLVT clock gates
     - working tree on 465a5a0
     - clock tree
     - +10.6
     - 0
     - +20.0 ps, 2,431 hold buffers
     - not run
     - not run
     - not counted
     - ``bank_clock_tree.rst``
   * - bank first route
     - working tree on 465a5a0
     - GDS and sign-off
     - setup met
     - 0
     - -49.3 ps in mode ``shift``
     - none, 1 edge over its adjusted capacity with free tracks
     - 0
     - 23,240 cells with taps, 54.4% utilization
     - ``bank_first_route.rst``
   * - bank second route
     - working tree on 465a5a0
     - GDS and sign-off
     - setup met
     - 0
     - met
     - none, 2 edges over their adjusted capacity with free tracks
     - 0
     - 23,592 cells with taps, 54.7% utilization
     - ``bank_first_route.rst``
   * - bank route
     - working tree on 465a5a0
     - GDS and sign-off
     - +25.1
     - 0
     - +8.4 ps, fast corner
     - none, 2 edges over their adjusted capacity with free tracks
     - 0
     - 21,058 cells, 2,534.6 um2, 54.7% utilization
     - ``bank_route.rst``
   * - bank route, free-list fix
     - 2a7488f
     - detailed route, stopped
     - not reached
     - not reached
     - not reached
     - 2 edges over their adjusted capacity with free tracks
     - 214
     - 15,225 synthesized cells
     - ``bank_pin_access.rst``
   * - bank route, memories on track
     - 0f2d7ac
     - GDS and sign-off
     - +18.4
     - 0
     - +12.9 ps, fast corner
     - 3 edges over their adjusted capacity with free tracks
     - 0
     - 22,461 cells with taps, 2,641.7 um2, 54.4% utilization
     - ``bank_pin_access.rst``

Bank trial placement
--------------------

Synthesis first missed the clock by 53 ps in the check-bit encoder, where the
full adder cell built slow chains. With that cell barred in synthesis the bank
placed with every register-to-register path met. The 32 failing endpoints are
all on the 150 ps bound of the up-bus feedthrough (``up_out_wr_data[146]`` at
166 ps), which the placement estimate prices at average wire resistance
rather than M5's. The bank synthesized to 13,376 cells against the plan's
23,000, and no logic was added to close the gap.

Bank placement on the committed RTL
-----------------------------------

The bank was placed again on the RTL with the free-list and allocator fixes.
It synthesized to 14,329 cells (2,150 flops), 953 more than the trial, and
placed as 17,079 cells with 9.6% of them SLVT. Every endpoint is met at the
slow corner with ideal clocks. The worst endpoint is still on the up-bus
feedthrough, which failed the trial and now meets its 150 ps bound
(``up_out_wr_data[195]`` at 147.5 ps, +2.5 ps). The worst register path runs
from the command's read stage to the free bitmap (+5.7 ps in synthesis).

Slice trial placement
---------------------

Before a setup repair step after detailed placement the slice missed by
363.9 ps (13.3 ns total on 158 endpoints), worst on the write data crossing
to the west column and on the egress column select. After repair the worst
path is the allocator's rank update (+20.7 ps). With 8 banks of 16,044 placed
cells and a top of 43,435 the slice holds about 172,000 placed cells, against
140,000 with 6 banks, so ``BANKS`` stays 8, the value nearest to 200,000.
Both trial runs predate the protocol fixes in the free list and allocator and
must be repeated on the committed RTL.
