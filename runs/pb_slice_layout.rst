Slice clock trees and routing
=============================

These runs took the slice from placement through the clock trees, global and
detailed routing to a GDS with the bank's GDS merged in. Every run read the
bank through the abstract and timing views of a routed bank database, made by
the bank's flow on the same commit (views written from its final database with
the router's parasitics). The first database gives a clock insertion of
290 ps on ``clk`` and 75 ps on ``cfg_clk`` at the slow corner, and the later
one, which the last three runs read, 325 ps and 85 ps. The bank's own
sign-off has not been run, so the slice figures below are estimates in that
respect too.

Bank views
----------

The first clock trees were built against views of the placed bank. Those give
no insertion delay and put the whole bank's clock load on its pin, so the tree
hung 505 fF on one buffer at ``u_bank_3/clk`` (419 ps of slew) and clocked the
banks 400 ps before the strip's registers::

    1  504.87  418.98  189.83 1570.59 ^ clkbuf_leaf_6_clk/Y (BUFx24_ASAP7_75t_R)
               426.23   29.17 1599.76 ^ u_bank_3/clk (pb_bank)
                               -63.79   slack (VIOLATED)

Hold repair then ran out of buffers (8,721, the limit). With views of the
routed bank, the tree builder reads the bank's insertion from the
``max_clock_tree_path`` and ``min_clock_tree_path`` groups of the clock pins
in the timing view and ends each bank's pin that much earlier than the
registers. It ignores them only under ``-no_insertion_delay``, which the flow
does not give. The tree uses BUFx12f, BUFx16f and BUFx24 cells and a skew
bound of 60 ps. The stock choice of cells gave 784 ps of insertion and these
673 ps.

Routing congestion
------------------

The first global route after the trees failed (``GRT-0232``) once the
router's repair had added 14,411 buffers to nets into and over the banks, a
crosstalk cure that no limit asks for. With the cure turned off before global
routing the repair added 463.

The remaining overflow lay in the channel above row 0, where global placement
had left 2,966 cells, 313 of them column-bus launch registers, whose few
horizontal tracks overflowed by 454. Soft blockages over the channels between
rows and above the top banks keep the global placer out, and leave the rows to
the trees and repairs. The channel then held no registers after global
placement, and the overflow moved into the strip.

Power grid
----------

The first GDS showed 78% of drop at the south row of cells in the flow's own
analysis, since its VDD rail runs under the M5 pins, where the grid puts no
vias, and was fed only from its ends. The two rows along each of the south and
north die edges are now removed, and the drop fell to 2.0% on VDD and 1.6% on
VSS (2.2% and 1.6% in the final run). This analysis uses the flow's
vectorless power without the banks' power and its own sources, so it does not
replace sign-off's ``ir`` check with the bumps as sources, which has not been
run. The top's share of the drop is 2%.

Scan paths and crossings
------------------------

``signoff run --only slack,electrical`` on the first GDS passed mode ``func``
with 0.3 ps of setup and 0.2 ps of hold to spare, and failed mode ``shift``
and the port buffers::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[11], ...
    fail output_setup/shift/SS: -0.51026 ns (at least 0), u_bank_3/scan_out[7] to scan_out[7]
    fail removal/shift/SS: -0.17118 ns (at least 0), cfg_rst_n to u_ring_core_reset.stage_1$_DFF_PN0_/RESETN
    fail hold/shift/SS: -0.10369 ns (at least 0), scan_in[15] to u_read_sequencer.u_schedule.stage[3][15]$_DFF_P_/SI

The flow reads mode ``func`` only, where the scan ports, the release of the
resets and the hold between the two clocks are exceptions. It had repaired
the returns from the top banks with chains of small delay cells (1.5 ns from
the bank pin to the port) and left the rest without hold repair. The flow's
own constraints now take those exceptions back, bound the returns to 800 ps,
and time the release of ``cfg_rst_n`` against ``clk`` too, as mode ``shift``
does with one clock on both ports. Each scan input gets a buffer of its own
that repairs keep.

Sign-off takes the mean clock arrival from the routed layout, and the ports
whose first register stands beside them kept missing hold in mode ``shift``
by a few picoseconds, one path at a time. The flow asks more hold of the scan
inputs and the resets than their budget.

.. list-table::
   :header-rows: 1

   * - extra hold asked
     - setup margin
     - sign-off slack, worst
   * - none
     - 10 ps
     - removal -27 ps at ``u_core_reset.stage_1`` (shift)
   * - 30 ps
     - 10 ps
     - setup -0.6 ps from ``sch_req[29]`` (func)
   * - 30 ps
     - 20 ps
     - hold -0.3 ps from ``scan_in[3]`` (shift)
   * - 50 ps
     - 20 ps
     - passes, setup +31.5 ps, hold +8.4 ps

One run passed with 30 ps and an exception that dropped the removal check of
the resets in mode ``shift``. The early sign-off then failed that mode
(``port_hold``: hold cut on ``rst_n`` and ``cfg_rst_n`` with no bound), and
the exception was withdrawn in favour of repairing the removal in the flow.

With routed bank views, ``scan_out`` is driven through the banks' arcs, and
the early sign-off asked for its output delay in mode ``func``. It has the
same half-cycle budget as ``scan_in`` (471 ps), beside the false path.

A hold margin of 20 ps took 7,769 hold buffers at global route against 5,395
with 15 ps on the same constraints, so the margin stays at 15 ps.

New bank database
-----------------

The first run on the later bank database missed recovery by 71 ps from
``cfg_rst_n`` into ``u_ring_core_reset.stage_2``, through 40 hold buffers
(about 900 ps). The flow's constraints had added the extra hold of
``cfg_rst_n`` beside the delay of their first reading, which knew no tree
and so counted the release from the clock's root. That asked the reset for
450 ps of hold at the fast corner, and the repair broke the reset's own bound.
The delays now replace the first ones. The run after that missed setup by
19.9 ps from ``qm_ready``, whose budget counts from a register 100 ps later
than the one that captures it once the 5% derates are in, and a setup margin of
30 ps in place of 20 ps brought that to the figures below.

Final run
---------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS, slow
     - hold WNS, fast
     - other figures
     - time, peak memory
   * - placement
     - 41,988 and 1,962 taps, strip 41.9%
     - -125.3 (ideal clocks)
     - met
     - 16 chains stitched, 32 lock-up latches
     - 84 s, 1.3 GB
   * - clock trees
     - 51,193
     - flow's own
     - +0.8
     - 8,753 hold buffers
     - 31 s, 1.8 GB
   * - global route
     - 55,075
     - flow's own
     - +2.9
     - overflow 124 tracks, 63 after repair, all with free tracks
     - 20 s, 2.0 GB
   * - detailed route
     - 55,075
     -
     -
     - 0 violations
     - 12 s, 2.0 GB
   * - final, sign-off extraction
     - 55,075 and 77,466 tap and fill cells
     - -3.4 (func), +372.5 (shift)
     - +0.1 (func), +0.1 (shift); -1.7 at the slow corner
     - electrical passes, IR 1.8% on VDD (flow estimate)
     - 19 s, 1.6 GB

Sign-off's slack check fails on two endpoints::

    fail setup/func/SS: -0.003397 ns (at least 0), u_ring_core_reset.stage_2$_DFF_PN0_/QN to u_bank_7/cfg_core_rst_n
    fail hold/func/SS: -0.001746 ns (at least 0), qm_ready to u_chain_builder.entry_done[0]$_DFF_P_/D

Setup and hold before the final row are the flow's own, on its stricter
constraints, whose worst setup is on the return bound and the extra hold. At
placement the bank views count the bank's insertion against ideal clocks, so
``rst_n`` and ``cfg_core_rst_n`` into the row 3 banks miss there until the
trees stand.

At the slow corner of the final run the clock reaches the strip's registers
at 639 to 675 ps (the port registers at a mean of 653 ps, within 22 ps of
it), and the bank pins at 333 to 357 ps, which the bank's 325 ps of insertion
brings to its own registers at 658 to 682 ps. ``cfg_clk`` reaches the strip's
registers at 445 to 452 ps and the bank pins at 353 to 365 ps, before the
bank's 85 ps. The run on the first bank database passed the slack and
electrical checks (setup +31.5 ps, hold +8.4 ps).

Not checked
-----------

The slice's full sign-off, and with it drc, lvs, ir, antenna, crossings,
clocks and flat timing across both levels, has not been run. The M9 straps of
the grid stand 9 nm beyond the die at its south and north edges. The figures
rest on one routed bank database, and a new bank database calls for new views
and another run. The flow's repair leaves the port paths a few picoseconds
from sign-off's mean-arrival reference, and a routed-timing repair after
detailed routing, which the flow lacks, is the next step.
