Spare cells, bank budgets in the slice's flow and the row 0 clock edge
=======================================================================

These runs took the first steps toward release 1.2: spare cell clusters in
both levels (*Kelantan-PB design plan*, section Spare cells), the bank's
minimum input budgets held by the slice's flow, and a buffer of its own for
each row 0 bank clock pin. They are working runs on the commits named, in
build folders of their own. No clean ``make signoff`` was run, so none of the
figures below is a release figure, and release 1.1 (5201fe4) stands.

The section Spare cells was reviewed after these runs had started, not before
them. Its findings changed the section's text and figures and none of the
flow's settings (*Kelantan-PB design review*, section Spare cells review).

Commands
--------

.. code-block:: sh

   make pb_bank_final BANK_BUILD=build/devN/pb_bank
   make slice-route BANK_BUILD=build/devN/pb_bank SLICE_BUILD=build/devN/pb_slice
   signoff run DEV/pb_bank.toml -j 4 --out build/devN/so_bank
   signoff run DEV/pb_slice.toml -j 4 --only slack,electrical,power --out build/dev1/so_slice
   python3 scripts/spare_cells.py --level LEVEL --def FINAL.def --lef ... --spares RESULTS/spares.tsv

``DEV/*.toml`` are the level's configuration with the layout paths (and for
the slice the bank's views, GDS and report) pointed at the build folder. Three
states of the spare cell script were run, each on a bank and a slice of its
own:

.. list-table::
   :header-rows: 1

   * - build
     - spare cell script
     - bank clusters
     - strip clusters
   * - ``build/dev1``
     - 2ddd58f, with orientations in the list in the database's names
     - 27
     - 39
   * - ``build/dev2``
     - 3b03564, cells over the memories left out of the cover
     - 23
     - not built
   * - ``build/dev3``
     - c695130, cells off the rows served at the nearest row, 20 um in the
       bank and 21 um in the strip
     - 24
     - 33

The slice figures named as the stage report's are the router's own
extraction (``flow/pb_slice/report_stage.tcl``), not sign-off's.

Spare cells
-----------

Both banks that sign-off ran passed it in full with nothing added to the
bank's configuration: the structure, equivalence, RTL, crossing, constrained,
clock and electrical checks took the tied spares as they are. From the run of
``build/dev2``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed, 656 s
   PASS  constrained  19 of 19 items passed
   figures: ... power_mw=56.304 ... setup_slack_ns=0.015519 hold_slack_ns=0.005045 ...
   SIGNOFF PASS pb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - bank of ``build/dev1``
     - bank of ``build/dev2``
   * - bank setup slack at sign-off
     - +14.0 ps
     - +7.2 ps
     - +15.5 ps
   * - bank hold slack at sign-off
     - +7.5 ps
     - +4.3 ps
     - +5.0 ps
   * - bank power at sign-off
     - 56.421 mW
     - 56.327 mW
     - 56.304 mW
   * - bank hold buffers
     - 1,138
     - 766
     - not counted

The bank of ``build/dev3`` passed its full sign-off too (setup +9.7 ps, hold
+4.2 ps, 56.307 mW).

The spare cell check (``scripts/spare_cells.py``, as ``make targets`` runs it)
on the flow's final layouts:

.. code-block:: text

   spare cells: pb_bank PASS kinds: 312 spare cells in 24 clusters, every one complete (13 cells each)
   spare cells: pb_bank PASS coverage: 15,337 cells checked, worst _15101_ at 21.09 um from the farthest cell of cluster 2 (at most 25 um)
   spare cells: pb_bank PASS ties: 624 inputs on their clusters' tie nets, 288 outputs unloaded
   spare cells: pb_bank PASS unmoved: 312 listed cells FIXED in place with their masters, and no other spare cells
   spare cells: pb_slice PASS kinds: 429 spare cells in 33 clusters, every one complete (13 cells each)
   spare cells: pb_slice FAIL coverage: 2 cells beyond 25 um of every complete cluster; 33,728 cells checked, worst _43308_ at 137.27 um from the farthest cell of cluster 28 (at most 25 um)
   spare cells: pb_slice PASS ties: 858 inputs on their clusters' tie nets, 396 outputs unloaded
   spare cells: pb_slice PASS unmoved: 429 listed cells FIXED in place with their masters, and no other spare cells

(``build/dev3``.) Earlier states failed the coverage too: the bank of
``build/dev2`` by one cell at 25.25 um, and the slice of ``build/dev1`` by nine
allocator registers that the first global placement left over the top banks
and legalization took to the north margin, 531 um from the nearest cluster.
The cover now serves such cells at the nearest row and the bank's at 20 um.
The two cells that the slice of ``build/dev3`` still leaves out are open, and
why they lie 137 um from every cluster was not yet traced.

The local run of ``bash .ci/run`` on c695130 failed at the slice's placement,
which CI builds on the placed bank's views: eleven registers that the first
global placement left over the top banks came to the north margin's row,
which no cluster can take (2.7 um against the 3 um edge and bank clearances),
and the cover stopped the flow. The cover now leaves such cells out and names
them in the flow's log, and the spare cell check reports them on the final
layout. The slice's coverage of these registers stays open.

Row 0 clock edge
----------------

In the release slice the row 0 trunk buffer's net, which runs 70 to 80 um to
the clock pins of ``u_bank_0`` and ``u_bank_4`` along the strip's top, was
routed 18 um down into the strip and back (about 206 um of wire against
155 um at row 1), where the strip's buses turn up into the bank pins. Its two
pins saw 98.8 and 103.1 ps edges at the slow corner (target check, release
1.1), against 51.8 to 56.9 ps at the other rows. A buffer of twelve drives now
stands under each row 0 pin and takes the long wire at its input.

.. list-table::
   :header-rows: 1

   * - ``clk`` at the bank pins, slow corner
     - release 1.1 (target check)
     - ``build/dev1`` (stage report)
   * - edge, row 0
     - 98.8, 103.1 ps
     - 16.0, 16.3 ps
   * - edge, rows 1 to 3
     - 51.8 to 56.9 ps
     - 50.0 to 58.1 ps
   * - arrival, row 0
     - 248.6, 249.8 ps (stage report)
     - 263.4, 266.7 ps
   * - arrival, rows 1 to 3
     - 226.0 to 237.0 ps (stage report)
     - 222.5 to 235.4 ps

Every pin is under the 60 ps target in this reading. The extra stage left row
0 about 30 ps later than the other rows once routed, where the clock tree
stage's estimate had it level within 8 ps, so the trunk's levelling still has
to take the routed wire into account.

Bank budgets in the slice's flow
--------------------------------

The first build of the constraint set a plain data check of the budget plus
the fast view's insertion. The timer held it against the data of the next
cycle (the check read 932.6 ps of slack where the arrival lay 6 ps under the
budget), so it constrained nothing. On that layout, built in effect without the
constraint, the corrected check read:

.. code-block:: text

   1056.00 1236.64   data check hold time
          -1225.48   data arrival time
            -11.17   slack (VIOLATED)      u_bank_4/up_in_rd_addr[2], fast corner

that is, the bit reached the pin 3.1 ps before the fast view's mean insertion,
6.1 ps short of the 3 ps budget, before uncertainty. The second build counted
the hold uncertainty, which the bank's own checks already take, a second time
and added 4,450 cells to the top. The committed constraint takes it off.

.. list-table::
   :header-rows: 1

   * - figure (stage report, ``build/dev1``)
     - without the constraint
     - with it
   * - the top's cells
     - 43,997
     - 46,791
   * - the top's hold buffers
     - not counted
     - 4,331 (2,177 in release 1.1)
   * - worst hold at ``up_in_*``, fast
     - -11.2 ps by the corrected check
     - +17.9 ps
   * - worst hold at ``dn_in_*``, fast
     - not read
     - +26.9 ps
   * - worst hold at ``up_in_*`` and ``dn_in_*``, slow
     - not read
     - +114.3 and +112.1 ps
   * - setup WNS, slow; hold WNS, fast
     - +44.2, +6.4 ps
     - +51.2, +11.5 ps

The hold figures at the pins include the 8 ps hold margin of the flow's
repair. Sign-off's slack, electrical and power checks passed on the slice of
``build/dev1`` (with the bank of ``build/dev1``'s full sign-off):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 346 s
   PASS  slack        42 of 42 items passed, 347 s
   PASS  power        4 of 4 items passed, 390 s
   figures: power_mw=468.92 period_ns=0.943 setup_slack_ns=0.059388 hold_slack_ns=0.010951

The slice's 468.92 mW is 18.30 mW in the top (clock network 4.84, registers
8.93, logic 4.53 mW, leakage 0.07 mW in these) and 8 x 56.327 mW in the banks,
under release 1.0's 469.34 mW, but on a working layout whose banks fell by
flow variation, not by a leakage recovery. The top rose from 18.11 to 18.30 mW
with its doubled hold buffers.

The slice of ``build/dev3`` (committed flow, bank of ``build/dev3``) read, in
the stage report: setup WNS +17.8 ps (slow), hold WNS +12.6 ps (fast), worst
hold +24.9 ps at ``up_in_*`` and +28.5 ps at ``dn_in_*`` (fast), 5,029 hold
buffers in the top and 870 in each bank (11,989 for the slice with its banks),
and the top's port registers at a mean of 422.8 ps against 403.4 ps in the
slice of ``build/dev1``. Its lower setup margin and later port registers were
not traced. With the bank of ``build/dev1`` (766 hold buffers each) the slice
would hold 4,331 + 8 x 766 = 10,459 hold buffers, under the 13,000 of release
1.1, but the top's doubled hold buffers cost power that has not been measured.
``make budgets`` was not run on these layouts, so its guards, and the fault
cases that a slice without the constraint or with a raised budget must fail,
are still to be run.

Cells above the strip
---------------------

A later working slice (the bank of a clean run of 3083caf, the strip of the
read command order fix) failed the coverage on eleven cells, worst
``u_allocator.large_column[0][9]`` at 529.69 um. Eight are allocator
registers whose data input is tied low and whose output loads nothing but the
scan chain, so only their clock pulls them, and the first global placement
left them in the north margin at x = 0.1 um. Their scan lock-up latch
followed them, and the inverter that drives ``u_bank_3``'s ``cfg_core_rst_n``
was moved by the router's timing repair after global routing from the strip
(106.4, 48.9 um) to the bank's pin in the channel below row 3 (77.8,
431.2 um).

A step ahead of the scan stitch moved every placed cell above the strip into
its top rows (553 cells at that point). Coverage then failed on the inverter
alone (399.49 um), but the top's clk port registers came 10.7 ps later:

.. list-table::
   :header-rows: 1

   * - stage report
     - without the step
     - with it
   * - setup WNS slow, hold WNS fast
     - +40.3, +8.1 ps
     - +39.7, +11.3 ps
   * - clk port registers, mean and spread
     - 411.8, 28.1 ps
     - 422.5, 16.0 ps
   * - cells beyond 25 um of a complete cluster
     - 11
     - 1

The step was taken out again, since it left the check failing and cost clock
arrival against the top's 400 ps target. The slice's coverage stays open in
``signoff/pending`` (``spares-pb-slice-coverage``), which the spare cell check
now reads: a row keyed ``spares-LEVEL-CHECK`` leaves that failing check open,
and a row whose check passes fails, which the fault case ``stale_pending``
shows.

Not run
-------

The slice's sign-off, flat timing, ``make budgets``, ``make targets`` with the
spare cell check, the netlist simulations, ``make handoff`` and the power
split were not run on these layouts. The metal-only ECO stage and its
rehearsal, the spare cell list among the hand-off views and the integration
guide's section on it, and the fourth leakage attempt were not started.
