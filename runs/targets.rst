Target check
============

The targets that sign-off does not measure were checked with ``make targets``
on the final layouts, netlists and parasitics that the latest full sign-off of
each level wrote (the bank's complete, the slice's stopped before DRC), with
the bank views that the slice was built with, and with the work tree on
72545d0. The read latency came from ``make latency-flat`` on the same two
final netlists. The check took about 30 s. Of its 25 rows 23 passed, and the two
that failed give the skew between the top's and the banks' ``clk`` registers
at the slow corner.

.. code-block:: sh

   make latency-flat BANK_NETLIST=BANK_OUT/layout/final.v SLICE_NETLIST=SLICE_OUT/layout/final.v
   make targets TARGETS_BANK_OUT=BANK_OUT TARGETS_SLICE_OUT=SLICE_OUT TARGETS_BANK_VIEWS=VIEWS

How the figures are taken
-------------------------

You get one table of target, limit, measured figure and result, and the
target fails if any row fails or could not be measured.

.. list-table::
   :header-rows: 1

   * - row
     - measured as
   * - SLVT share
     - SLVT cells among all cells but fill, decap and taps, for the bank, for
       the top of the slice and for the chip with every bank counted by its
       own cells
   * - utilization
     - area of the cells (taps included, fill and decap left out) and of the
       SRAMs over the core. At the slice each bank counts by its contents and
       not by its outline. The bounds of 45 and 60% are those of the
       floorplan check around the starting 50%.
   * - channels, south-edge pins
     - the floorplan check's rows ``bank channels``, ``port edges`` and
       ``port order``, on the final slice layout
   * - port registers
     - the clock arrival at every register, midway between its early and late
       arrival as the port budgets take it, and the register on a port path
       farthest from the mean of all registers of its clock. The limit is the
       specification's skew at port registers, 5% of the period and at least
       30 ps (47.2 ps for ``clk`` and 400 ps for ``cfg_clk``).
   * - top to bank registers, pin and insertion
     - the slice's arrival at each bank's clock pin, plus the bank's mean
       insertion from its own final layout, against the mean of the top's
       registers, under the same limit
   * - top to bank registers, flat
     - the mean arrival at each bank's registers in the flat slice, where each
       bank's netlist and parasitics are read under its instance, against the
       mean of the top's registers
   * - read latency
     - the latency check of the flat netlist simulation's log, which must be
       newer than the slice layout

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - result
   * - SLVT share, bank, top and chip
     - at most 35% of cells
     - 14.7% (3,312 of 22,461), 2.2% (1,240 of 56,211), 11.8% (27,736 of
       235,899)
     - pass
   * - utilization, bank
     - 45 to 60%
     - 54.8% (2,716 um2 of cells and 6,601 um2 of SRAMs in 16,987 um2)
     - pass
   * - utilization, slice
     - 45 to 60%
     - 50.1% (82,705 um2 in 164,984 um2)
     - pass
   * - channels between banks
     - at most 10 um
     - 5.522 to 5.839 um over 10 channels
     - pass
   * - pins on the south edge, and their order
     - every port, in the interface order
     - 1,197 of 1,197, none out of place
     - pass
   * - ``clk`` port registers, bank, slow and fast
     - 47.2 ps from the mean
     - 5.1 and 4.6 ps, mean insertion 212.6 and 116.5 ps
     - pass
   * - ``clk`` port registers, slice, slow and fast
     - 47.2 ps from the mean
     - 14.8 and 11.7 ps, mean insertion 511.8 and 300.5 ps
     - pass
   * - ``cfg_clk`` port registers, both levels and corners
     - 400 ps from the mean
     - at most 3.2 ps
     - pass
   * - ``clk`` top to bank registers, slow, pin and insertion
     - 47.2 ps
     - +79.9 ps at ``u_bank_4`` (pins at 348.8 to 379.1 ps, bank insertion
       212.6 ps, top mean 511.8 ps)
     - **fail**
   * - ``clk`` top to bank registers, slow, flat
     - 47.2 ps
     - +64.9 ps at ``u_bank_4``, the eight banks from +35.6 to +64.9 ps
     - **fail**
   * - ``clk`` top to bank registers, fast
     - 47.2 ps
     - +43.0 ps (pin and insertion), +36.5 ps (flat)
     - pass
   * - ``cfg_clk`` top to bank registers, both corners
     - 400 ps
     - -19.5 to +13.8 ps
     - pass
   * - read latency, flat netlist
     - at most 15 cycles, equal for every bank
     - 14 cycles for all eight banks
     - pass

The bank's figures agree with its own sign-off, which gives a mean
``clk`` latency of 212.6 ps and a port skew of 5.1 ps at the slow corner.

Bank registers late against the top
-----------------------------------

Every bank's ``clk`` registers see the clock 35.6 to 64.9 ps after the top's
registers at the slow corner, so the paths from the banks into the top lose
that much setup margin, and the paths into the banks that much hold margin.
Neither level's sign-off sees it, because the slice is timed with the bank's
timing views.

The cause is in the views. The view step extracts the bank's wires, but the
router then times the bank without them (its logs warn that the placed design
has no parasitics), so the views carry no wire delay. The slow view puts the
``clk`` insertion at 112.2 to 137.8 ps at the 10 ps slew that the slice
delivers to the bank pins, against 198 ps in the flat slice. The slice's tree
was balanced against the view, so the bank pins are reached about 70 ps too
late. A trial view from the same bank database, written with the wires handed
to the timer, gave 182.6 to 266.9 ps, and moved the view's worst slack from
+60.4 to +28.8 ps for setup and from -17.0 to +12.4 ps for hold.

The fix is to write the views with the extraction in the timer and to build
the slice's trees again. It has not been made, and the miss stands in the
pending list.

The two ways of taking the skew differ by 15 ps. The bank's own constraints
drive its clock port with ``BUFx2_ASAP7_75t_R``, which makes its insertion
212.6 ps, while in the slice a ``BUFx12f_ASAP7_75t_R`` of the tree drives the
pin and the bank's registers see the clock 198 ps after it. The flat figure is
the one to hold against the limit.

Final layouts
-------------

On the final sign-off results of both levels, with the bank views written
with their wires and the banks' clock pins balanced (*Slice closure*), all 25
rows pass:

.. list-table::
   :header-rows: 1

   * - row
     - measured
   * - SLVT share
     - bank 14.7%, slice top 3.5%, chip 12.2% (28,367 of 232,782 cells)
   * - utilization
     - bank 54.8%, slice 49.9%
   * - channels, south-edge pins and order
     - 5.522 to 5.839 um, 1,197 of 1,197 ports in order
   * - ``clk`` port registers
     - bank 5.1 ps, top 20.6 ps off the mean at the slow corner
   * - ``clk`` top to bank registers, flat
     - -2.8 to +25.5 ps at the slow corner, -7.2 to +8.7 ps at the fast
   * - ``cfg_clk`` top to bank registers, flat
     - +48.2 to +78.9 ps at the slow corner, within 400 ps
   * - read latency, flat netlist
     - 14 cycles for all 8 banks

The check refuses a latency log older than the slice layout, and the uneven
log of the fault case is kept in ``tests/cases/``, so a fresh checkout gave it
an older date than the layout and the case failed for that reason rather than
for its uneven latencies. The case now reads a fresh copy.

Fault cases
-----------

Each fault case changes one input of the check and expects one row to fail
with a given message, where the good run passes it.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - result
   * - ``latency_uneven``
     - a log in which bank 6 reads in 15 cycles and the others in 14
     - fails: latencies differ (14 to 15 cycles)
   * - ``latency_missing``
     - no simulation log
     - fails: not measured
   * - ``bank_clock_net``
     - the bank's slow parasitics with the wires of one leaf clock net
       (26 registers) made a hundred times more resistive
     - fails: 92.4 ps off the mean
   * - ``bank_slvt``
     - the bank layout with every cell swapped for its SLVT twin
     - fails: 100.0%

What was not checked
--------------------

The check reads the latest sign-off outputs. The slice's sign-off did not
finish, but its layout and parasitics were written before it stopped. The
flat rows time clock arrivals only, not the paths across the bank boundary.
