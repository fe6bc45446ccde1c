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
       registers, under the same limit. In this run the bank was timed under
       its own driving cell; since 5201fe4 each bank is timed without it and
       with the edge that the slice gives its pin (*Clock trees of release
       1.1*, section Skew estimate of the target check).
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

Cells by role
-------------

``make targets`` also sorts the placed cells of each level's final layout by
role and counts the cells of each level's synthesized netlist beside them.
The slice top leaves out its eight banks, and the chip counts the top and
each bank by its cells. The table below is from ``make targets`` on 42b07a5
with the final layouts of both levels' sign-off (the layouts of 4b59dd9) and
the synthesized netlists of ``build/pb_bank`` and ``build/pb_slice``; the
same table goes to ``build/targets/cells.md`` as Markdown, and README shows
it. The breakdown took 3 s of the 47 s of ``make targets``, and all 25
target rows and the bad-input cases of both checks passed in the same run.

.. list-table::
   :header-rows: 1

   * - role
     - bank placed
     - bank synthesized
     - top placed
     - top synthesized
     - chip placed
     - chip synthesized
   * - registers
     - 2,166
     - 2,150
     - 10,628
     - 10,596
     - 27,956
     - 27,796
   * - logic
     - 12,453
     - 13,072
     - 23,143
     - 23,291
     - 122,767
     - 127,867
   * - port buffers
     - 2,143
     - 0
     - 1,139
     - 0
     - 18,283
     - 0
   * - repeaters
     - 1,133
     - 0
     - 6,876
     - 0
     - 15,940
     - 0
   * - clock tree
     - 120
     - 2
     - 652
     - 34
     - 1,612
     - 50
   * - hold buffers
     - 4,404
     - 0
     - 9,520
     - 0
     - 44,752
     - 0
   * - taps and tie cells
     - 2,586
     - 1
     - 3,098
     - 2
     - 23,786
     - 10
   * - fill
     - 10,628
     - 0
     - 27,453
     - 0
     - 112,477
     - 0
   * - decap
     - 26,489
     - 0
     - 50,350
     - 0
     - 262,262
     - 0
   * - macros
     - 6
     - 6
     - 0
     - 0
     - 48
     - 48
   * - cells without taps, tie cells, fill, decap and macros
     - 22,419
     - 15,224
     - 51,958
     - 33,921
     - 231,310
     - 155,713

Each placed cell takes exactly one role, read from the DEF: the class of
its master in the LEF, its master's name, the name that the flow gave the
instance, and whether it drives a net marked ``USE CLOCK``.

.. list-table::
   :header-rows: 1

   * - role
     - how it is recognized
   * - spares
     - every instance named ``spare_cNN_KIND`` with a kind and master of the
       plan's cluster, its tie cell included, taken before every other rule;
       a ``spare_*`` name with another kind takes no role. The chip's limit
       of 215,000 cells applies to the cells without spares, and the total
       with them is given beside it (added after the run above)
   * - registers
     - flip-flops and latches (masters ``DFF*``, ``SDF*``, ``DLL*``,
       ``DHL*``, ``ASYNC_DFF*``); the 16 and 32 scan lockup latches of bank
       and top count here
   * - logic
     - the other combinational cells with synthesized names (``_N_`` and
       ``u_*``) or the names that the repair gives a remapped gate
       (``remap*``: 54 in the bank, 322 in the top); buffers and inverters
       with synthesized names count here too
   * - port buffers
     - buffers named ``input*`` and ``output*``, which the flow puts at
       the ports
   * - repeaters
     - buffers and inverters of the repair on signal nets, named
       ``rebuffer*``, ``load_slew*``, ``max_length*`` and ``wire*`` (the
       flow's ``split*`` and ``repeater*`` names are taken too, but no cell
       has them), and the scan-enable tree ``scan_en_*`` (82 cells in the
       bank, 515 in the top)
   * - clock tree
     - buffers, inverters and clock gates whose output drives a net of
       ``USE CLOCK``: the tree's ``clkbuf_*``, the delay buffers
       ``u_bank_N_clk_delay_N`` and ``u_bank_N_cfg_clk_delay_N`` that bring
       each bank's clock pins to their arrival, and the ``ICG*`` clock
       gates. A ``clkbuf_*`` or ``clkload*`` cell that drives no clock net,
       or a clock-net driver with another role's name, takes no role.
   * - hold buffers
     - buffers and delay cells named ``hold*``, which only the hold repair
       inserts (masters ``HB1`` to ``HB4`` and ``BUF``; ``HB`` cells named
       ``input*``, ``output*`` or ``rebuffer*`` keep those roles)
   * - taps and tie cells
     - masters of class ``CORE WELLTAP`` (``TAP_TAPCELL_ROW_*`` and
       ``PHY_EDGE_ROW_*``) and ``CORE TIEHIGH`` or ``CORE TIELOW``
   * - fill and decap
     - ``FILLER*`` and ``DECAP*`` masters of class ``CORE SPACER``
   * - macros
     - masters of class ``BLOCK``: six SRAMs in the bank, and the eight
       banks in the slice, which the top and chip columns leave out

The synthesized netlists have no port buffers, repeaters or hold buffers;
their buffers and inverters count as logic and their clock gates as clock
tree. Of the bank's 22,419 placed cells other than taps, tie cells, fill,
decap and macros, 4,404 (19.6%) are hold buffers and 2,143 (9.6%) port
buffers; in the top, 9,520 (18.3%) are hold buffers and 6,876 (13.2%)
repeaters. Over the chip, the layout holds 75,597 more such cells than
synthesis wrote (231,310 against 155,713), 44,752 of them for hold. The 232,782 cells
of the SLVT row are the same cells with the tie cells (42 in each bank,
1,136 in the top).

The breakdown fails on a cell that no rule takes, and on a missing or
unreadable layout, netlist or LEF. Its bad-input cases run in ``make
targets`` after the target check's own:

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - result
   * - ``missing_layout``
     - no bank layout
     - fails: cannot read
   * - ``missing_netlist``
     - no synthesized slice netlist
     - fails: cannot read
   * - ``stray_name``
     - the bank layout with one repair inverter renamed ``stray11``
     - fails: 1 placed cell takes no role
   * - ``unknown_master``
     - the bank layout with one inverter given a master that no LEF has
     - fails: a master that no LEF gives
   * - ``no_clock_nets``
     - the bank layout with every ``USE CLOCK`` net marked ``USE SIGNAL``
     - fails: 120 placed cells take no role, the tree's buffers first
   * - ``stray_spare``
     - the bank layout with one inverter named ``spare_c01_foo`` added, a
       kind that the cluster does not have (added after the run above)
     - fails: a placed cell takes no role

What was not checked
--------------------

The check reads the latest sign-off outputs. The slice's sign-off did not
finish, but its layout and parasitics were written before it stopped. The
flat rows time clock arrivals only, not the paths across the bank boundary.
