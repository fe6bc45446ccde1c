Runs
====

Each row is one run of the flow on the commit named. Slack is at the slow
corner with ideal clocks and the SRAMs' typical-only timing view, so every
figure here is an estimate. Nothing has been routed yet, so hold after a
clock tree, overflow and DRC counts are not measured.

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
   * - bank trial placement
     - working tree before a0a6fba
     - detailed placement
     - -16.3
     - -195.9
     - not run
     - not run
     - not run
     - 16,044 cells, 2,098.5 um2 of cells, 53% utilization
   * - bank placement
     - 465a5a0
     - detailed placement
     - +2.5
     - 0
     - not run
     - not run
     - not run
     - 17,079 cells, 2,226.0 um2 of cells, 53% utilization
   * - slice trial placement
     - working tree before 04020ff
     - detailed placement
     - +20.7
     - 0
     - not run
     - not run
     - not run
     - 43,435 top cells, strip 41.1% utilization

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
