Kelantan-PB design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirement and the plan. They worked concrete cases
through it step by step, recomputed its budgets and reported only the faults
that they could show with a failing case. Every later change of the
architecture gets the same review.

Each fault is listed below with the fix that went into the plan and the test
or run that covers it. A run named ``+test=NAME`` is a run of the slice
testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - test or run
   * - The link walk advanced one cell per round trip of 8 to 13 cycles,
       while a large cell is read in four. A sustained mix of fifteen 64-byte
       packets and one 9,216-byte packet was read at about 57% of the word
       rate.
     - serious
     - The four link slots of a large cell hold the pointers of the next four
       cells, and a packet of one or two cells needs no link read.
     - ``+test=workload``
   * - The latency table left out the down-bus return register in the top, so
       a read took 15 cycles instead of 14 and no cycle was left in reserve.
     - moderate
     - The return register is removed, and the station of row 0 feeds the
       column merge directly.
     - ``+test=latency``, and a flat netlist simulation of each bank's latency
       (``make netlist-sim``)
   * - Only the word that resumed a paused large cell was checked against the
       read schedule. A later word of the same cell could then meet a read on a
       single-port SRAM.
     - moderate
     - Superseded by the fix of the third case of the second review. The
       ingress collects the words of a large cell and writes them back to
       back, so no cell pauses.
     - ``+test=pauses``, with the RTL assertion that no SRAM sees a read and
       a write in one cycle
   * - An offered address could never be taken back, so its frame never
       changed pool. With only 64-byte traffic, 4 to 8 KB that the borrow
       limits allow stayed unusable.
     - moderate
     - The allocator hands an unused offer back to its bank when the bank's
       other pool is empty and the lend flag of its latest offer is set.
     - Murphi model of cell ownership, ``+test=pools``
   * - A core reset alone cleared the core's copy of the ring settings, so the
       configured pool split was lost while a ring read still returned it.
     - serious
     - The core-side copies are reset only by the ring reset, synchronized
       into ``clk``.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - Pool settings that left fewer large frames than the longest packet
       needs stopped the write port for good, because the open packet could be
       neither read nor discarded.
     - moderate
     - The ring node clamps the settings so that every bank keeps at least
       eight large frames and one small frame.
     - ``+test=pools``
   * - The platform's SRAM simulation models OR new data into a word, and the
       1R1W model has the wrong ports and no write mask, so no packet written
       into a netlist read back correctly.
     - minor
     - The wrappers come with the project's own behavioural models, which
       have the macros' pin lists.
     - The testbench on RTL, and gate-level simulation by the sign-off
       command (not yet run on a netlist)
   * - The top logic estimate of 2,000 um2 left about 0.044 um2 for each of
       the 12,000 cells that are not scan flops, the area of the smallest
       inverter.
     - minor
     - 2,900 um2 is planned for the top logic.
     - Cell area of the top at first synthesis, recorded in runs/

Second review
-------------

The second review examined the plan as fixed after the first. Each of its four
cases held against the plan, and each led to a fix.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - test or run
   * - Link reads and scheduled data reads shared the single read command of
       the up bus. With every long packet in one column, 18 commands were
       needed in 16 cycles, and moving a scheduled read to make room could
       put a read and a write on one SRAM.
     - moderate
     - Link reads, frees of walked cells and hand-backs have their own link
       command field of 13 bits on each up bus, and a scheduled read never
       moves.
     - ``+test=workload``, and the east-column case of ``+test=banks``, which
       writes and reads every long packet in one column without an idle cycle
   * - After a core reset with a configured split, the allocator's free
       counts and the banks' pools could start from different splits. The
       allocator then never saw a pool go empty, and a large cell could wait
       forever.
     - serious
     - Both sides start from the fixed split of 32 small and 32 large frames
       at a core reset. A bank reaches its configured split only through frame
       moves that it reports.
     - Murphi model of cell ownership, ``+test=core_reset``
   * - A large cell paused after its first word in a bank that was then read
       144 times in a row. The cell held ``wr_ready`` low for over a hundred
       cycles.
     - moderate
     - The ingress collects each large cell until its fourth word or the
       packet's last word, and then writes it back to back.
     - ``+test=pauses``, and the east-column case of ``+test=banks``, which
       writes long packets at full rate into the column being read
   * - A scan chain that changes between ``clk`` and ``cfg_clk`` flops loses a
       bit when the two clock ports arrive with skew in shift mode. Neither
       hold sign-off nor a shift simulation with aligned clocks shows it.
     - moderate
     - Chains are grouped by clock within every level, with a lock-up latch
       at each change of clock, bank boundaries included.
     - The netlist simulations shift every chain of both levels with
       ``cfg_clk`` 300 ps early and late against ``clk``, and fail when a
       lock-up latch is bypassed

Clocking review
---------------

The clock structure of release 1.1 (*Kelantan-PB design plan*, section
Clocking) was reviewed by a reviewer who was given only the requirement and
the plan, before the layouts that the release is built from. The reviewer
estimated the delays that the plan did not state. Of the twelve findings, the
table gives each with what was done and the run that covers it. Figures are
from the routed layouts named in *Clock trees of release 1.1*.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - finding
     - severity
     - fix
     - test or run
   * - Both clocks were placed in the middle of the south edge, which falls
       inside the data lane ``rd_data[319:256]`` and splits the lane order of
       the interface.
     - must fix
     - Both clocks stand between the fourth and fifth data lanes, 21 um west
       of the column channel. The interface's *Slice pins* and the floorplan
       check give that order.
     - ``make slice-route``, floorplan check *port order*
   * - With about 400 ps of insertion on the strip's I/O registers, port
       budgets counted from the port would leave no time on the queue-manager
       and scheduler links.
     - must fix
     - No change of design. Every port budget counts from the mean clock
       arrival at the slice's registers, as the constraints state. The plan
       now says so, and the integration guide gives the insertion at both
       corners, which the chip's clock must deliver ahead of the slice's
       ports.
     - slice sign-off, timing check of the port budgets
   * - The insertion table did not add up (15 + 250 + 160 is not 400), and it
       gave the bank's view as 160 ps in one place and 165 in another.
     - must fix
     - The table gives the measured figure of each part, and the strip's
       delay chain is set from the routed bank's own view in every run.
     - ``make targets``, rows of the top's and the bank's port registers
   * - The budgets were given at the slow corner only, and a strip made of
       delay cells and banks reached through long wires would part at the
       fast corner.
     - must fix
     - The plan gives every part at both corners. The balance is checked at
       both corners on the flat slice.
     - ``make targets``, *top to bank registers* at both corners, and ``make
       flat-timing``
   * - The strip and the trunks part at the port, so hold checks between the
       strip and the banks carry the derates of about 400 ps of clock path on
       each side. The reviewer proposed hanging the strip on the trunk after
       row 0's delay buffers.
     - must fix
     - Tried: the strip's port registers then saw the clock at 449 ps
       instead of 411 ps, routed, because the strip's own tree is about
       190 ps deep. The strip parts at the port, and the layout flow repairs
       the hold that the derates cost, on both sides of the bank pins.
     - ``make flat-timing``, hold at the fast corner in both modes
   * - The memory clock window was stated at the slow corner only, against
       the registers' mean, while the hold it protects is checked at the fast
       corner.
     - must fix
     - The memory clock check measures the window at both corners, and the
       plan gives both.
     - ``make memory-clock``
   * - Skew between bank rows was not budgeted, and rows 1 and 2 part at the
       trunk's source.
     - should fix
     - The lower rows are brought level with row 3 by delay buffers at the
       clock tree stage. The skew left between rows after routing is
       measured on the flat slice at both corners and covered by flat timing
       of the down bus.
     - ``make flat-timing``, ``make targets``
   * - The ``cfg_clk`` window at the bank pins had no stated basis and left no
       room for skew between the slice's two clock ports.
     - should fix
     - The window is that of the bank's shift constraints (*Bank port
       budgets*). The integration guide states that in mode shift both slice
       clock ports carry one clock from one point.
     - ``make budgets``, window with 20 ps inside each end
   * - The driver and slew at the bank's clock pin in its view differ from
       the row buffer that drives it in the slice.
     - should fix
     - No change. The view is written without a driving cell, and the slice's
       own timing of the bank pins uses the row buffers as built.
     - flat timing across the bank pins
   * - Cells, thresholds and layers of each part of the trees were missing.
     - should fix
     - The plan gives a table of the parts with their cells and layers.
     - plan
   * - The channel buffers had no placement or power plan.
     - should fix
     - The rows of the channels between bank rows, with their taps and rails,
       are kept for the trunks' buffers, delay buffers and repairs.
     - slice sign-off, placement and power grid checks
   * - Clock power, the SLVT share and the clock figures were missing from the
       main figures, and three figures there disagreed with the body.
     - note
     - The main figures give the clock figures, and the three figures now
       match the body.
     - ``make targets``, SLVT share; slice sign-off, power

Spare cells review
------------------

The section Spare cells was reviewed by a reviewer who had only the
requirement and the plan, as the earlier sections were.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - test or run
   * - The buffers in the 5.4 um channels between bank rows (the trunks' row
       and spine buffers and the repair's buffers) can have no cluster within
       25 um, since a cluster with its 3 um clearances from the banks needs
       7.1 um of height, so a target over every cell would fail.
     - moderate
     - The section states that the cover and the target serve the registers
       and logic as the target check counts them, which leaves out clock tree
       buffers, repeaters and hold buffers. Cells that the first global
       placement leaves off the rows are served at the nearest point of a row,
       since the check found registers that legalization took from over the
       top banks to the north margin with no cluster within 500 um.
     - the spare cell check, run on working layouts and on those of d16ef7a
       (runs/spares_and_budgets.rst, runs/read_command_order.rst); neither
       level places clusters now, and the check stays outside the build
   * - The leakage, register and spare counts were called the chip's, while
       the switch carries many slices, so the figures read 16 times too small.
     - moderate
     - The section speaks of the slice with its eight banks.
     - none needed
   * - The limit of 215,000 placed cells had no source.
     - minor
     - The section names it as a target of release 1.1.
     - none needed
   * - One tie cell drives 26 inputs, and its net is kept from repair, so a
       fanout limit under 26 would fail sign-off.
     - minor
     - The section states that the tie cell's Liberty limits allow its 26
       inputs. The limits set no fanout bound of their own.
     - bank sign-off on a layout with spares, electrical check passed
       (runs/spares_and_budgets.rst)

Figures found sound
-------------------

The reviewers recomputed these figures and found no fault in them:

- the bank outline and SRAM row fit, 9,601 um2 in 18,900 um2 (the measured
  bank is smaller, see *Kelantan-PB design plan*, section Bank outline)
- the M5 track use of the bus feedthrough, about 39% (37% at the measured
  outline)
- the pin count of the slice's south edge
- the one-cycle reach of the up bus to row 3, about 580 ps (estimate)
- the bank pick loop, about 540 ps (estimate)
- the port budgets
- the split of the IR-drop limit, 2% in the top and 1% in the bank
- the SRAM read with ECC correction, estimated at 880 ps with fast XOR trees
  and about 980 ps with the smallest cells, which is why the read latency
  keeps a cycle in reserve

The SRAM figures are estimates, because the SRAM timing view exists for the
typical corner only.
