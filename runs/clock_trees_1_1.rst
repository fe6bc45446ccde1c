Clock trees of release 1.1
==========================

This record covers the decisions that took the clock structure of release 1.0
(*Clock trees of release 1.0*) to that of release 1.1 (*Kelantan-PB design
plan*, section Clocking). Each section gives what failed or cost too much, the
fix and the figures before and after. Unless a table says otherwise, the
figures are late arrivals of the rising edge at the slow corner, with the 5%
late derate, read by the flow's own reports: the clock tree stage's estimate,
or the router's extraction of the final layout (``make bank-route``,
``make slice-route`` and its ``6_final`` report). All runs were made on this
machine on 2026-12-24 in working trees on top of d022510; the release's own
figures are in *Release 1.1*.

Bank tree
---------

Release 1.0 built the bank's ``clk`` tree with the tree builder's default
buffers. It took six levels of RVT buffers of about 40 ps each, 236.7 to
244.0 ps, and the bank's slow view gave its port registers 234.0 ps.

**A scripted tree of four stages.** A builder of our own split the registers
by recursive bisection into leaves of 24, two levels of fanout four to six and
a root beside the pin, all SLVT. The free registers came to 126 to 170 ps, but
each clock gate, which drives about 500 registers spread over the bank's
width from near its south edge, clocked its registers 40 to 60 ps after the
free ones: with the gate driving its own leaves directly, through one strong
buffer, or moved to the middle of its registers, the gated registers stayed at
180 to 215 ps. The skew of 70 ps cost 1,167 to 2,814 hold buffers at the clock
tree stage alone, against 378 in release 1.0. The builder was dropped.

**The tree builder with SLVT cells.** With SLVT buffers of 12, 16 and 24
drives, the root beside the pin, clusters of 40 within 60 um and skew bounded
at 30 ps, the builder took six levels again, at 171.1 to 179.3 ps with 8.1 ps
of skew. The bank's slow view gives its port registers 164.8 ps (164.4 ps with
the memory pin buffers that the bank keeps, below). Clusters of
30 within 30 um gave 174.0 to 181.6 ps, clusters of 64 within 80 um
170.6 to 178.5 ps, a slew aim of 60 ps 173.0 to 183.1 ps, and buffers of 16
and 24 drives alone with skew bounded at 50 ps 176.1 to 189.9 ps.

**Clock gate size.** The two gates drive about 500 registers each.

.. list-table::
   :header-rows: 1

   * - gates
     - tree at the clock tree stage
     - bank hold buffers, final
   * - ``ICGx1``, SLVT
     - 171.1 to 179.3 ps
     - 960
   * - ``ICGx4``, SLVT
     - 168.0 to 176.3 ps
     - 1,402
   * - ``ICGx8DC``, SLVT
     - 154.3 to 160.9 ps
     - 1,534

The strongest gate would bring the view under 160 ps, but 574 more hold
buffers in each bank, 4,592 in the chip, would break the chip's hold buffer
target. The gates keep the size that synthesis gave them, and the bank's view
stays at 164.4 ps, over the target of 160 ps. That target stays open.

Memory clock pins
-----------------

The memory clock pins stand at the north ends of the memories, about 115 um
from the clock pin, and their wires alone take about 60 ps. Release 1.0 hung
each on a tap of the register tree. With the six-level SLVT tree, taps on the
tree reached the memories 10 to 30 ps after the registers' mean, outside the
window of 15 to 80 ps ahead, and a branch behind the tree's root loaded the
root with 160 um of wire, which moved the registers to 164 ps and the memories
to 10 to 19 ps after them.

The memories now hang on two branch buffers beside the root, on the pin's own
net, each feeding the pin buffers of up to four memories: two cells from the
pin where the registers are six or seven. The pin buffer's size was set by the
bank's IR drop and the window.

.. list-table::
   :header-rows: 1

   * - pin buffers
     - memory pins ahead of the registers' mean
     - IR drop, VSS
     - bank hold buffers
   * - ``BUFx12f``, SLVT, one micron below the memory pin
     - 48.6 to 65.4 ps
     - 1.12%, failed, at the pin buffer of ``u_data_0``
     - 960
   * - ``BUFx12f``, SLVT, four microns below
     - 48.6 to 65.4 ps
     - 1.02%, failed, at the same buffer
     - 972
   * - ``BUFx6f``, RVT
     - 14.1 to 30.7 ps, outside the window
     - not run
     - not run
   * - ``BUFx6f``, SLVT
     - 50.2 to 63.6 ps
     - 0.95%
     - 1,138

The bank takes the last. The IR drop is the sign-off's own check (``signoff
run signoff/pb_bank.toml --only power,ir``), the window the clock tree
stage's estimate.

Bank minimum budgets
--------------------

Of release 1.0's 1,883 bank hold buffers, 916 served the ``dn_out_*`` outputs
under their minimum output budget of -40 ps, and 576 the ``up_in_*`` inputs,
which the bank's flow timed at a minimum input delay of 0, as mode shift gave
it (*Clock trees of release 1.0*). Between banks the slice needs far less than
-40 ps: the smallest output budget that the flat slice of release 1.0 measured
between banks was 37.5 ps. Only the bottom row's outputs, which the top's read
sequencer captures, needed more, and the slice can repair that hold on its own
side of the pin, in two banks rather than in all eight. The ``dn_out_*``
budget is now 0. Mode shift drives the buses through the same launch
registers and wires as mode func, so it now gives ``up_in_*`` and ``dn_in_*``
the functional budgets of 3 and 8 ps, and the bank's flow no longer times them
at 0. *Bank port budgets* checks both modes against the flat slice.

With the SLVT tree and these budgets the bank took 349 hold buffers at the
clock tree stage and 611 at global route, 960 in all.

Slice trunks
------------

Release 1.0's slice tree reached the strip's registers through a path that
climbed to the middle of the die and came back, four stages that served no
strip register, and its bank pins were reached at 443 to 462 ps behind delay
buffers. The strip's port registers saw the clock at 683.5 ps.

The banks' clock pins now leave the tree builder's reach: the builder makes
compact trees of the strip's registers alone, and the hooks build the trunks
and balance the strip against the banks at the strip tree's root.

.. list-table::
   :header-rows: 1

   * - trunk
     - bank pins, routed
     - top's port registers, routed
   * - source beside the port, a buffer in the strip and in every channel
       between rows, clock pins at the east end of the edge, hold margin 15 ps
     - not read
     - 452.4 ps
   * - source at the strip's top, one spine buffer below row 2, clock pins in
       the middle of the edge inside lane 4, hold margin 8 ps
     - 216.1 to 245.7 ps
     - 394.4 ps
   * - the same, clock pins between lanes 3 and 4
     - 232.5 to 257.9 ps
     - 411.1 ps
   * - the same, strip tree hung on the trunk after row 0's delay buffers
     - 248.3 to 295.0 ps
     - 449.2 ps
   * - the same as the third, rows levelled to whichever row the estimate put
       latest
     - 254.2 to 279.6 ps
     - 441.8 ps
   * - the third with a buffer beside each clock port
     - 201.1 to 233.0 ps
     - 374.7 ps
   * - the same on the bank with ``BUFx6f`` memory pin buffers, scan segments
       in clock tree order
     - 189.2 to 234.5 ps
     - 374.1 ps

A wire of 250 um on M7 takes about as long as two of 125 um with a buffer
between, so the trunk stops only where it splits. The clock pins first stood
in the exact middle of the south edge, inside the lane ``rd_data[319:256]``;
between the fourth and fifth lanes they stand 21 um from the column channel,
which cost 17 ps. The port's own driver is a 2-drive buffer, and the 70 um to
the trunk's source took 45 to 54 ps: a ``BUFx16f`` beside each clock pin took
36 ps off the strip's port registers. The router's extraction of the trunk's
nets tapered a rule of double width and spacing to the default width, while
the placement estimate read the rule. With it the rows were levelled against
too fast a spine: on the layouts of the record runs the routed pins of rows 2
and 3 came 40 ps after those of rows 0 and 1, the strip was balanced against
the estimate, and in the flat slice the registers of ``u_bank_7`` saw the
clock 54.7 ps after the top's mean at the slow corner and 60.3 ps at the fast,
against the 47.2 ps of the target (``make targets``). Without the rule the
estimate reads the spine as it is routed, and the routed pins lie within
24 ps.

.. list-table::
   :header-rows: 1

   * - trunk rule
     - bank pins, routed
     - top's port registers, routed, late
     - top's port registers, sign-off mean
   * - double width and spacing
     - 189.2 to 234.5 ps
     - 374.1 ps
     - 343.7 ps
   * - default
     - 226.0 to 249.8 ps
     - 402.5 ps
     - 370.8 ps (*Release 1.1*)

The sign-off mean is midway between early and late, as sign-off reads its
clock latency and as release 1.0's 626.3 ps was read; ``make targets`` judges
that figure against the 400 ps target.

Hold margin of the slice
------------------------

The slice's flow repaired hold to 15 ps at the clock tree stage and global
route, and the repair on the routed slice to 8 ps. At 15 ps the early stages
buffered most scan shift links whose slack lay between 8 and 15 ps: 3,434 of
the 4,375 hold buffers of the first trunk layout's clock tree stage ended on a
scan input. At 8 ps the clock tree stage inserted 1,704 hold buffers in the
same slice, and the routed slice held 4,522 in all, against 11,140 in
release 1.0.

Scan order in the strip
-----------------------

The chains are stitched by place after the first global placement, before the
trees stand, so neighbouring flops of a chain often hang on different leaves
of the strip's tree. Of the 4,882 hold buffers of the slice with the port
buffers, 3,096 ended on a scan input behind another scan flop. After the tree
is built, each of the 32 segments between lock-up latches now keeps its flops
and its ends and takes them again leaf by leaf (``flow/pb_slice/scan_order.tcl``):
10,248 flops moved, and 199 buffers that repairs had put on the links were
taken out. The lock-up latch behind a segment takes the clock net of its new
last flop. The slice then held 2,068 hold buffers, 202 of them on scan
inputs. ``make netlist-sim`` shifted all 16 chains of the slice and its banks
at 0 and +-300 ps of ``cfg_clk`` against ``clk``, and the reset and flat
latency simulations passed on the same netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 layouts
   * - hold buffers, bank
     - 1,883
     - 1,138
   * - hold buffers, slice top
     - 11,140
     - 2,068
   * - hold buffers, chip
     - 26,204
     - 11,172
   * - placed cells, chip, without taps, tie cells, fill, decap and macros
     - 227,261
     - 213,792

The last two rows are ``scripts/cells_by_role.py`` on the flow's final layouts
of both levels (``6_final.def``) with the trunks' double-width rule. Without
it the release's slice holds 2,177 hold buffers, and the chip 11,281 and
213,965 cells (*Release 1.1*).

Skew estimate of the target check
---------------------------------

The target check estimates the skew between the top's and each bank's
``clk`` registers from the slice's arrival at the bank's clock pin and the
bank's own insertion behind it, beside the flat slice's measurement of the
same skew. In the release run of 13097f4 the estimate read +50.5 ps at
``u_bank_4`` at the slow corner, over the 47.2 ps limit, while the flat slice
read +32.9 ps. The bank's insertion was timed with the bank's own constraints,
whose 2-drive driving cell on ``clk`` adds its delay and a slow edge to the
pin's net (the root buffer and the two memory branch buffers), where in the
slice a row buffer drives the pin and the slice's arrival at the pin already
holds its delay. The slice gives the pins of the bottom row a slower edge than
the others (about 100 ps against 52 to 57 ps at the slow corner).

.. list-table::
   :header-rows: 1

   * - bank insertion behind the pin, slow corner, layouts of 13097f4
     - mean over the bank's ``clk`` registers
   * - bank's own constraints (2-drive driving cell)
     - 187.3 ps
   * - no driving cell, an ideal edge at the pin
     - 152.6 ps
   * - the edge that the slice gives each pin
     - 163.4 to 169.7 ps
   * - the flat slice (registers less pin), ``u_bank_0`` to ``u_bank_7``
     - 163.0 to 169.3 ps

The check now times the bank without its driving cells, as its timing views
are written, and once for each bank pin with the slice's edge at that pin
(both edges, early and late), which the slice's report now gives
(``tools/targets_clock.tcl``). On the layouts of 13097f4 the estimate then
read +32.9 ps at ``u_bank_4`` (slow) and +32.1 ps at ``u_bank_7`` (fast),
equal to the flat slice's +32.9 and +32.1 ps within 0.1 ps, and the row left
``signoff/pending``. Two fault cases of the check (one bank's insertion made
late by twice the 30 ps skew floor, and the insertions left out) fail as they
should.

Leakage of the bank
-------------------

In the release run of 13097f4 the slice's power at sign-off was 469.47 mW,
0.13 mW over release 1.0's 469.34 mW, which the targets asked not to rise: the
top fell by 0.50 mW, chiefly in hold buffers, and each bank rose by 0.08 mW.
Of a bank's 1.77 mW of logic, 0.050 mW was leakage, and 0.052 mW of the
bank's cell leakage came from its 3,995 SLVT cells (8,200 SLVT instances with
fill and decaps, out of 61,046), against 0.005 mW from its LVT cells. Many of
those SLVT cells sat on paths with slack to spare: 3,612 of them off the
clock nets kept more than 25 ps of setup slack on the routed bank, where the
worst path keeps +11.6 ps on the stage's own extraction (+14.0 ps at
sign-off).

After the timing repair on the routed bank, an SLVT cell now takes its LVT
twin, which has the same outline and pins, so that no wire changes, where its
paths keep 20 ps of setup slack after the swap (``flow/pb_bank/vt_recover.tcl``,
called from the routed bank's repair step). The cells are tried one at a time
from the most slack down, each only with 5 ps more than the margin, and a swap
is taken back where later swaps left its paths under the margin. Cells on the
clock nets are left out, so that the bank's insertion stays as built, and a
slower data cell only adds to hold slack.

The first form of the step (3340e45) also swapped cells on the paths from the
bank's data inputs and to its outputs. In its clean ``make signoff`` the bank
swapped 2,522 cells and its power at sign-off fell from 56.42 to 56.37 mW with
setup and hold unchanged (+14.0 and +7.5 ps), but its timing views then gave
the slice's paths into the bank up to the slack that the swaps had taken. The
slice's worst setup slack after its clock tree fell from -20.3 to -51.6 ps
before repair, its clock tree stage inserted 1,968 hold buffers instead of
1,348, and the top's power at sign-off rose from 18.11 to 19.27 mW, far more
than the eight banks saved. The run was stopped during the slice's sign-off.

The step now leaves out every cell on a path from a data input or to an
output (the timing cones of the ports), so that the paths that the views give
the slice keep their delays. On the routed bank of 13097f4 that leaves 2,745
SLVT cells on port paths and 1,150 others with over 25 ps of slack, of which
1,041 swap. A build of both levels on cf37a31 in a work tree, with sign-off's
power and slack checks alone on its layouts, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - 13097f4 (release run)
     - cf37a31 (power and slack checks)
   * - bank power (memories at their stated power)
     - 56.42 mW
     - 56.40 mW
   * - the top's power
     - 18.11 mW
     - 17.81 mW
   * - slice power, the top and eight banks
     - 469.47 mW
     - 469.05 mW
   * - slice setup, hold
     - +52.0 ps, +12.4 ps
     - +29.3 ps, +11.7 ps

The bank saves 0.02 mW, 0.14 mW over eight. The top's fall of 0.30 mW, most
of it in its clock network, is not the step's doing: the views' port arcs
changed by about 0.01 ps, since a swapped cell loads its driver differently,
and the slice's own flow then built a different tree and repair on them. The
slice's setup margin moved with it, from +52.0 to +29.3 ps, still above
release 1.0's +16.4 ps.

The rest of the release steps on that build (flat timing, budgets, the
netlist simulations and the target check, on the layouts of sign-off's
parasitics step) passed but one: the bank budget check found the top's
``rebuffer3218`` delivering ``up_in_wr_data[171]`` to ``u_bank_4`` 1.38 ps
after the bank's clock, against the bank's minimum budget of 3 ps (guard
-1.62 ps), where the release layouts keep 6.22 ps. Flat hold stayed met at
the fast corner (+7.5 ps inside the banks, +11.7 ps inside the top, +26.2 ps
top to bank, worst of both modes), but the bank was built on that budget. The clean run of the same layouts (36a3f82)
also failed the slice's sign-off on one slew: the scan-enable trunk buffer
``scan_en_trunk_10`` sees a 339.6 ps edge at its input at the slow corner,
against 320 ps. The slice's flow has no constraint that holds
the bank's minimum budgets at its pins, only the hold checks of the bank's
views, so the slice that a different tree and repair build can fall under
them. The recovery was taken out again (dd9fac9, b10104a).

A third form (74cc0c2 and 82508e7, taken out in 8c7076e and 56a6c9e) also
left out every cell that loads a net of the port paths, 8,274 cells, so that
the port paths keep their loads. On the routed bank 659 cells then swap, the
bank's views change by about 0.01 ps on some arcs and in their minimum
period (906.9 to 922.9 ps at the slow corner), and the slice built on them in
a work tree is byte for byte the release's layout (``6_final.def``), so that
the top stays at 18.11 mW. Each bank's power at sign-off (power check alone)
fell from 56.421 to 56.412 mW, which puts the slice at about 469.40 mW
(arithmetic), 0.06 mW over release 1.0's. The recovery that keeps the
slice as it is saves too little; the one that saves enough moves the slice.
The slice's power at sign-off stays at 469.47 mW, 0.13 mW over release 1.0's,
open in ``signoff/pending``. What the next attempt needs: the bank's minimum budgets
held by the slice's own flow at the bank pins, so that a bank change can
land without the slice falling under them, and the slice then rebuilt on the
recovered banks.
