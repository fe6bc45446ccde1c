Runs
====

Each row is one run of the flow on the commit named. Placement rows give slack
at the slow corner with ideal clocks and the SRAMs' typical-only timing view,
so their figures are estimates. Clock tree rows give the flow's own figures
over both corners. Routed rows give the sign-off figures where sign-off ran,
and the flow's where it stopped short. The slice's routed runs read the bank
through the timing views of a routed bank database. Overflow is the global
router's count of tracks over its derated capacity. Each run has a record of
its own, named in the last column.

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
   * - slice, first tree
     - working tree after 465a5a0
     - clock trees
     - -63.8
     - -1,011.6
     - -52.6 (8,721 hold buffers, the limit)
     - not run
     - not run
     - bank views from the placed bank
     - ``pb_slice_layout.rst``
   * - slice, crosstalk cures
     - working tree after 465a5a0
     - global route, stopped (GRT-0232)
     - -3.6
     - -4.1
     - met
     - 24,534 after 14,411 cure buffers
     - not run
     - bank views from the routed bank, as in every later run
     - ``pb_slice_layout.rst``
   * - slice, first route
     - working tree after 465a5a0
     - GDS
     - +0.3, shift -510
     - 0
     - +0.2, shift -171
     - 120 in the run before, with the same constraints
     - 0
     - 57,929 top cells, IR drop 2.0% (78% in the south row before its rows went)
     - ``pb_slice_layout.rst``
   * - slice, hold margin 20 ps
     - working tree after 465a5a0
     - GDS, sign-off not run
     - -89.6 (the flow's own return bound)
     - -851.2
     - met
     - 1,547
     - 0
     - 7,769 hold buffers at global route, against 5,395 with 15 ps
     - ``pb_slice_layout.rst``
   * - slice, scan ports timed
     - working tree after 465a5a0
     - GDS
     - +2.9
     - 0
     - +6.9, shift -86
     - 929
     - 0
     - hold margin 15 ps, return bound 800 ps
     - ``pb_slice_layout.rst``
   * - slice, crossings timed
     - working tree after 465a5a0
     - GDS
     - +19.2
     - 0
     - +7.8, shift -13
     - 1,074
     - 0
     - 57,184 top cells
     - ``pb_slice_layout.rst``
   * - slice, scan inputs held 30 ps
     - working tree after 465a5a0
     - GDS
     - +20.5
     - 0
     - +11.5
     - 796
     - 0
     - passed only with a shift-mode exception on the resets, since withdrawn
     - ``pb_slice_layout.rst``
   * - slice, resets timed
     - working tree after 465a5a0
     - GDS
     - +10.7
     - 0
     - shift removal -27
     - not kept
     - 0
     - removal at the ``rst_n`` synchronizer
     - ``pb_slice_layout.rst``
   * - slice, resets held 30 ps
     - working tree after 465a5a0
     - GDS
     - -0.6
     - -0.6
     - +13.1
     - not kept
     - 0
     - one input path, ``sch_req[29]``
     - ``pb_slice_layout.rst``
   * - slice, setup margin 20 ps
     - working tree after 465a5a0
     - GDS
     - +17.4
     - 0
     - shift -0.3
     - not kept
     - 0
     - one scan input
     - ``pb_slice_layout.rst``
   * - slice, scan inputs and resets held 50 ps
     - working tree after 465a5a0
     - GDS
     - +31.5
     - 0
     - +8.4
     - 386
     - 0
     - 58,108 top cells, strip 42.0% at placement, IR drop 2.2% (flow estimate)
     - ``pb_slice_layout.rst``
   * - slice, new bank database
     - working tree after 465a5a0
     - GDS
     - -71.3 (recovery of ``cfg_rst_n``)
     - -244.4
     - +4.4
     - 182
     - 0
     - 55,296 top cells, bank insertion 325 ps
     - ``pb_slice_layout.rst``
   * - slice, reset delays replaced
     - working tree after 465a5a0
     - GDS
     - -19.9
     - -34.5
     - +12.0
     - not kept
     - 0
     - 55,021 top cells, ``qm_ready`` paths
     - ``pb_slice_layout.rst``
   * - slice, setup margin 30 ps
     - working tree after 465a5a0
     - GDS
     - -3.4
     - -3.4
     - -1.7 (SS), +0.1 (FF)
     - 63
     - 0
     - 55,075 top cells, strip 41.9% at placement, IR drop 1.8% (flow estimate)
     - ``pb_slice_layout.rst``
   * - slice on the signed-off bank, bumps as sources
     - 6e86f9d
     - GDS and sign-off, stopped
     - met
     - 0
     - met, 543 nets without parasitics
     - not counted
     - not run
     - 58,173 top cells with taps
     - ``pb_slice_signoff.rst``
   * - slice, scan nets renamed
     - b67d758
     - GDS and sign-off, stopped before DRC
     - met
     - 0
     - met
     - not counted
     - not run
     - 58,173 top cells with taps, IR drop 3.52% VDD and 4.71% VSS
     - ``pb_slice_signoff.rst``
   * - target check of both levels
     - working tree on 72545d0
     - checks of the final layouts, no new layout
     - not timed, ``clk`` of the banks' registers +64.9 ps from the top's (flat, slow)
     - not timed
     - not timed
     - not run
     - not run
     - 235,899 cells with 8 banks, 11.8% SLVT, slice utilization 50.1%
     - ``targets.rst``
   * - bus plan measurement
     - working tree on 72545d0
     - routed slice and bank measured, no flow run
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - up bus to row 3 up to 874 um of wire and 23 repeaters, strip crossing on 51% of the M4 and M6 tracks
     - ``bus_plan.rst``
   * - flat timing, before the view fix
     - working tree on 72545d0
     - both levels' routed netlists and parasitics, no new layout
     - -8.8 top to bank (SS, func)
     - not counted
     - met
     - not run
     - not run
     - a bank write-data pin read as 0.63 fF in the view, with 10.1 fF of wire behind it
     - ``flat_timing.rst``
   * - slice, dense mesh
     - working tree on 89c4ab8
     - GDS, IR check alone
     - not timed
     - not timed
     - not timed
     - not counted
     - not run
     - IR drop 1.83% VDD and 1.85% VSS
     - ``pb_slice_closure.rst``
   * - slice, views with wires, bank pins balanced
     - 9d156af
     - GDS, sign-off not run
     - -27.8 (flow's report, ingress clock gates)
     - -193.7
     - met
     - not counted
     - 0
     - top tree 655 ps, 26 delay buffers on the bank clock pins
     - ``pb_slice_closure.rst``
   * - slice, ingress gates split
     - 9e69a8f
     - GDS and full sign-off
     - -24.2 (sign-off, SS, ``sch_valid``)
     - -116.8
     - +3.2
     - not counted
     - pass (72 minutes)
     - 52,831 top cells, IR drop 1.83% and 1.85%, equiv, rtl and electrical pass
     - ``pb_slice_closure.rst``
   * - slice, routed repair and cfg_clk balance
     - 4b59dd9
     - GDS and full sign-off
     - +12.1 (sign-off)
     - 0
     - +4.3 (sign-off)
     - not counted
     - pass (52 minutes for the whole sign-off)
     - 53,094 top cells, 35 delay buffers on the bank clock pins
     - ``pb_slice_closure.rst``
   * - flat timing and target check, final
     - 4b59dd9
     - final layouts of both levels, no new layout
     - +16.4 top to bank (SS, func)
     - 0
     - +9.6 inside the banks (FF, shift)
     - not run
     - not run
     - 25 of 25 target rows pass, ``clk`` of the banks -2.8 to +25.5 ps from the top's (flat, slow)
     - ``flat_timing.rst``, ``targets.rst``
   * - timer agreement
     - ec42c97
     - final layouts of both levels, no new layout
     - bank +18.5 with tied inputs apart, +14.7 together (SS, func); flat +16.0 top to bank together
     - not counted
     - +8.1 inside the banks together (FF, shift), +9.6 apart
     - not run
     - not run
     - 7,194 top and 2,796 bank cells with two or more inputs on one net
     - ``timer_agreement.rst``
   * - cells by role
     - 42b07a5
     - final layouts of both levels, no new layout
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - chip 231,310 cells without taps, tie cells, fill, decap and macros (155,713 synthesized), 44,752 hold buffers
     - ``targets.rst``
   * - bank, memories ahead, buffers at pins, derived budgets (release run)
     - de1e421
     - GDS and full sign-off at the release bars
     - +16.2
     - 0
     - +5.4 (FF, shift)
     - 0
     - pass
     - 20,915 cells, 2,493.3 um2 of cells, 1,261 hold buffers
     - ``closure_budgets.rst``, ``release_1_0.rst``
   * - slice on the rebuilt banks, grid trimmed to the die (release run)
     - de1e421
     - GDS and full sign-off at the release bars, failed
     - +21.2
     - 0
     - -24.9 (removal of ``cfg_rst_n``, FF, shift); +5.2 under 11c55e0's constraints (``--only slack``)
     - 0
     - pass, 342 of 1,710 windows
     - 52,442 cells, 7,734.9 um2 of cells
     - ``closure_budgets.rst``, ``release_1_0.rst``
   * - flat timing, rebuilt levels (release run)
     - de1e421
     - layouts above, no new layout
     - +43.3 top to bank (SS, func)
     - 0
     - +9.8 inside the banks (FF), +14.0 inside the top
     - not run
     - not run
     - see ``release_1_0.rst``
     - ``closure_budgets.rst``
   * - slice with cfg_clk pins aimed, resets alike in both modes (clean run)
     - 651748e
     - GDS and full sign-off of both levels at the release bars; slice ``record`` failed
     - slice +23.7, bank +16.2
     - 0
     - slice +7.6, bank +5.4 (FF, shift)
     - 0
     - pass, 342 of 1,710 windows
     - top 51,121 cells, 10,434 hold buffers; bank unchanged
     - ``closure_budgets.rst``, ``release_1_0.rst``
   * - bank with a dn_out minimum budget of -40 ps (clean run, stopped)
     - 928c546
     - GDS and full sign-off of the bank, failed
     - -9.2 (``scan_out[6]``, SS, func)
     - -13.6 on three endpoints
     - +9.5
     - 0
     - pass
     - 2,566.8 um2 of cells
     - ``closure_budgets.rst``
   * - bank with a dn_out minimum budget of -25 ps
     - working tree on f1bb458
     - GDS, ``signoff run --only`` slack and other timing checks
     - met
     - 0
     - -2.7 (``up_in_wr_data[123]``, SS, shift)
     - 0
     - not run
     - not counted
     - ``closure_budgets.rst``
   * - both levels at the release bars (clean run)
     - dc8657d
     - the layouts of 651748e, GDS and full sign-off of both levels
     - slice +23.7, bank +16.2
     - 0
     - slice +7.6, bank +5.4 (FF, shift)
     - 0
     - pass, 342 of 1,710 windows
     - chip 218,105 cells, 20,522 hold buffers
     - ``release_1_0.rst``
   * - bank, flow hold as in mode shift, dn_out at -40 ps
     - 0d822ae
     - GDS and full sign-off (``--record``)
     - +17.4 (up-bus feedthrough, SS)
     - 0
     - +4.1 (TT, shift)
     - 0
     - pass
     - 22,009 cells without taps and tie cells, 1,883 hold buffers, 2,567.3 um2 of cells
     - ``closure_budgets.rst``
   * - bank, the same at -30 ps
     - working tree on 07daec8
     - GDS, ``signoff run --only slack``
     - +12.7
     - 0
     - +4.6
     - 0
     - not run
     - 1,543 hold buffers
     - ``closure_budgets.rst``
   * - bank, -40 ps with the clock change alone
     - working tree on 07daec8
     - GDS, ``signoff run --only slack``
     - +11.5
     - 0
     - +1.5
     - 0
     - not run
     - 1,896 hold buffers
     - ``closure_budgets.rst``
   * - slice on that bank
     - working tree on 0d822ae
     - GDS and full sign-off (``--record``), failed
     - +26.3
     - 0
     - +14.7
     - 0
     - pass
     - electrical failed on ``wr_valid``; power, IR and levels ran before the bank's report existed
     - ``closure_budgets.rst``
   * - slice, wr_valid buffered again
     - 93ef31e
     - route, stopped
     - -12.2 (router's reading, ingress clock gate)
     - -39.7
     - +10.3
     - 0
     - not run
     - not counted
     - ``closure_budgets.rst``
   * - slice, clock gates SLVT
     - 0712ee7
     - GDS and full sign-off (``--record``)
     - +16.4
     - 0
     - +13.5 (FF, shift)
     - 0
     - pass, 342 of 1,710 windows
     - 51,189 top cells without taps and tie cells, 11,140 hold buffers
     - ``closure_budgets.rst``
   * - release 1.0 (clean run)
     - 6b92e9d
     - GDS and full sign-off of both levels at the release bars, every project step
     - slice +16.4, bank +17.4
     - 0
     - slice +13.5 (FF, shift), bank +4.1 (TT, shift)
     - 0
     - pass, 342 of 1,710 windows
     - chip 227,261 cells, 26,204 hold buffers
     - ``release_1_0.rst``
   * - bank, scripted tree of four stages
     - working tree on d022510
     - clock tree, stopped
     - not read
     - not read
     - 1,167 to 2,814 hold buffers at the clock tree stage
     - not run
     - not run
     - registers 126 to 215 ps (slow), gated ones 40 to 60 ps late
     - ``clock_trees_1_1.rst``
   * - bank, SLVT tree, gates of one, four and eight drives
     - working trees on d022510
     - GDS
     - not read
     - not read
     - 960, 1,402 and 1,534 hold buffers
     - not read
     - not read
     - tree 171.1 to 179.3, 168.0 to 176.3 and 154.3 to 160.9 ps (slow)
     - ``clock_trees_1_1.rst``
   * - bank, memory pin buffers of twelve and six drives
     - working trees on d022510
     - GDS, ``signoff run --only power,ir``
     - not read
     - not read
     - 972 and 1,138 hold buffers
     - not read
     - not read
     - IR drop 1.02% (failed) and 0.95%
     - ``clock_trees_1_1.rst``
   * - slice trunks, seven variants
     - working trees on d022510 to 7df6ec1
     - GDS
     - router's reading, +4.6 to +56.1
     - 0
     - router's reading, +7.9 to +14.6 (fast)
     - not read
     - not run
     - top's port registers 452.4 to 374.1 ps; top 43,481 to 48,496 cells
     - ``clock_trees_1_1.rst``
   * - bank, release 1.1 layouts
     - 7df6ec1
     - GDS and full sign-off (``--record``)
     - +14.0
     - 0
     - +7.5 (FF)
     - 0
     - pass
     - 21,431 cells without taps and tie cells, 1,138 hold buffers, 2,548.0 um2 of cells
     - ``clock_trees_1_1.rst``
   * - slice, release 1.1 layouts
     - 7df6ec1
     - GDS and full sign-off (``--record``)
     - +61.4
     - 0
     - +11.7 (FF)
     - 0
     - pass
     - 42,344 top cells without taps and tie cells, 2,068 hold buffers
     - ``clock_trees_1_1.rst``
   * - release 1.1 candidate (clean run)
     - 13097f4
     - GDS and full sign-off of both levels at the release bars, every project step
     - slice +52.0, bank +14.0
     - 0
     - slice +12.4 (FF), bank +7.5 (FF)
     - 0
     - pass, 342 of 1,710 windows
     - chip 213,965 cells, 11,281 hold buffers; target check failed one row
     - ``release_1_1.rst``
   * - release 1.1 (clean run)
     - 5201fe4
     - GDS and full sign-off of both levels at the release bars, every project step, all passed
     - slice +52.0, bank +14.0
     - 0
     - slice +12.4 (FF), bank +7.5 (FF)
     - 0
     - pass, 342 of 1,710 windows
     - the layouts of 13097f4 byte for byte; target check 26 passed, 1 open
     - ``release_1_1.rst``
   * - bank leakage recovery with port paths (clean run, stopped)
     - 3340e45
     - bank GDS and full sign-off; slice sign-off stopped
     - bank +14.0
     - 0
     - bank +7.5 (FF)
     - 0
     - bank pass
     - 2,522 bank cells to LVT; bank 56.37 mW, the top 19.27 mW (was 18.11)
     - ``clock_trees_1_1.rst``
   * - bank leakage recovery without port paths (work tree)
     - cf37a31
     - GDS of both levels; sign-off's power and slack checks; flat timing, budgets, netlist simulations and target check on sign-off's parasitics
     - slice +29.3, bank +14.0
     - 0
     - slice +11.7 (FF)
     - 0
     - not run
     - 1,041 bank cells to LVT; slice 469.05 mW; bank budget check missed ``up_in`` by 1.62 ps
     - ``clock_trees_1_1.rst``
   * - the same (clean runs)
     - cf37a31, 36a3f82
     - cf37a31 stopped in the slice's sign-off (record not renewed); 36a3f82 stopped at the hand-off step, after the slice's sign-off failed
     - slice +29.3, bank +14.0
     - 0
     - slice +11.7 (FF), bank +7.5 (FF)
     - 0
     - bank pass; slice sign-off failed ``electrical`` (one slew, 339.6 ps against 320 ps)
     - layouts those of the work tree byte for byte; recovery taken out in dd9fac9 and b10104a
     - ``release_1_1.rst``
   * - bank leakage recovery without the port paths' nets (work tree)
     - 74cc0c2, 82508e7
     - bank GDS and sign-off's power check; slice GDS
     - bank +11.6 (stage's own extraction)
     - 0
     - not run
     - 0
     - not run
     - 659 bank cells to LVT; bank 56.412 mW; slice layout that of the release byte for byte
     - ``clock_trees_1_1.rst``
   * - bank with spare cells (work tree, earlier spare script)
     - 2ddd58f, build/dev1
     - bank GDS and full sign-off
     - +7.2
     - 0
     - +4.3 (FF)
     - 0
     - pass
     - 27 clusters, 351 cells; 766 hold buffers; 56.327 mW
     - ``spares_and_budgets.rst``
   * - bank with spare cells (committed spare script)
     - 3b03564, build/dev2
     - bank GDS and full sign-off
     - +15.5
     - 0
     - +5.0 (FF)
     - 0
     - pass
     - 23 clusters, 299 cells; 56.304 mW
     - ``spares_and_budgets.rst``
   * - slice with spare cells, row 0 pin buffers and the bank budgets held
     - 1db49e0, build/dev1
     - GDS; the flow's stage report; sign-off's slack, electrical and power checks
     - +59.4
     - 0
     - +11.0
     - 0
     - not run
     - 46,791 cells, 4,331 hold buffers, 39 clusters, 507 cells; slice 468.92 mW
     - ``spares_and_budgets.rst``
   * - bank and slice on the committed spare cell script
     - c695130, build/dev3
     - GDS of both levels; bank full sign-off; the spare cell check
     - slice +17.8 (router's)
     - 0
     - slice +12.6 (FF, router's)
     - 0
     - bank pass
     - 24 and 33 clusters; bank sign-off +9.7 setup, +4.2 hold, 56.307 mW; 5,029 hold buffers in the top, 870 in each bank; slice coverage fails on 2 cells
     - ``spares_and_budgets.rst``
   * - clean run of main before the read command order (stopped)
     - 3083caf
     - bank GDS and full sign-off at the release bars; slice GDS; stopped in the slice's sign-off
     - bank +9.7; slice +17.8 (router's)
     - 0
     - bank +4.2 (FF); slice +12.6 (FF, router's)
     - 0
     - bank pass
     - bank 56.307 mW; its bank served the working slices below
     - ``read_command_order.rst``
   * - slice of the first command order (work tree)
     - 36012c3, on the bank of 3083caf
     - GDS; the flow's stage report; the spare cell and cell role checks
     - +40.3 (router's)
     - 0
     - +8.1 (FF, router's)
     - 0
     - not run
     - top 3,333 hold buffers; chip 10,293 hold buffers, 214,306 cells; 11 cells beyond every spare cluster
     - ``spares_and_budgets.rst``
   * - the same with the cells above the strip moved into it (work tree)
     - 36012c3 and a hook not kept
     - GDS; the flow's stage report; the spare cell check
     - +39.7 (router's)
     - 0
     - +11.3 (FF, router's)
     - 0
     - not run
     - 1 cell beyond every spare cluster; the top's clk port registers 10.7 ps later
     - ``spares_and_budgets.rst``
   * - slice of the second command order (work tree)
     - 110cb01 before a50a3bb, on the bank of 3083caf
     - GDS; the flow's stage report; the cell role check
     - +17.8 (router's)
     - 0
     - +12.9 (FF, router's)
     - 0
     - not run
     - row 0 clk 28 ps late; top 6,875 hold buffers; chip 13,835 hold buffers and 217,729 cells, both over their limits
     - ``read_command_order.rst``
   * - the same with row 0 levelled under the top row (work tree)
     - 110cb01 and a50a3bb, on the bank of 3083caf
     - GDS from the clock tree stage; sign-off's figure checks with ``--record``
     - +30.4
     - 0
     - +13.0 (FF)
     - 0
     - not run
     - top 4,164 hold buffers; chip 11,124 hold buffers and 214,951 cells; 468.69 mW
     - ``read_command_order.rst``
   * - clean run of the second command order (failed)
     - 7187125
     - GDS and full sign-off of both levels at the release bars; the later steps ran on after the slice's sign-off failed
     - slice +30.4, bank +9.7
     - 0
     - slice +13.0 (FF), bank +4.2 (FF)
     - 0
     - bank pass; slice failed ``electrical`` (two clock gates' scan enables at 360.4 ps against 320 ps); its DRC was stopped by hand
     - the slice layout of the work tree above byte for byte
     - ``read_command_order.rst``
   * - clean run of the read command order
     - d16ef7a
     - GDS and full sign-off of both levels at the release bars, every project step, all passed
     - slice +25.5, bank +9.7
     - 0
     - slice +13.0 (FF), bank +4.2 (FF)
     - 0
     - pass, 342 of 1,710 windows
     - chip 214,906 cells, 11,130 hold buffers; target check 26 passed, 1 open; slice 468.71 mW
     - ``read_command_order.rst``
   * - bank without spare clusters (work tree)
     - 7f6d104 before it was committed
     - GDS; its slow view; sign-off's slack and power checks
     - +14.0
     - 0
     - +7.5
     - 0
     - not run
     - port registers 164.4 ps behind the pin; 56.422 mW
     - ``port_register_insertion.rst``
   * - slices on that bank: strip clusters kept, none, setup margins of 20 and 15 ps, hold margin of 5 ps (work trees)
     - 7f6d104 and the settings named
     - GDS; sign-off's slack and power checks
     - +42.7, +49.9, +33.8, +43.7, +31.9
     - 0
     - +11.4, +2.5, +9.8, +4.1, +7.7 (FF)
     - 0
     - not run
     - top 18.780, 18.686, 18.452, 18.578, 18.398 mW; the second is the committed flow
     - ``port_register_insertion.rst``
   * - the committed slice with 15 ps more hold asked of its inputs (work tree)
     - 4d1ba3e and a constraint not kept
     - GDS
     - +23.5 (router's)
     - 0
     - +10.1 (FF, router's)
     - 0
     - not run
     - 3,208 hold buffers in the top; 678 more cells, about 215,382 in the chip
     - ``port_register_insertion.rst``
   * - clean run without spare clusters
     - 4d1ba3e
     - GDS and full sign-off of both levels at the release bars, every project step, all passed
     - slice +49.9, bank +14.0
     - 0
     - slice +2.5 (FF), bank +7.5 (FF)
     - 0
     - pass, 342 of 1,710 windows
     - bank port registers 164.4 ps; chip 214,704 cells, 11,683 hold buffers; target check 26 passed, 1 open; slice 470.06 mW
     - ``port_register_insertion.rst``
   * - release 1.1's slice rebuilt on the bank of 4d1ba3e (work tree)
     - 5201fe4
     - GDS; sign-off's power check
     - +43.4 (router's)
     - 0
     - +12.7 (FF, router's)
     - 83,347 at the first global routes
     - not run
     - routed wire 604,669 um; top 18.105 mW, as in release 1.1
     - ``slice_power_placement.rst``
   * - slices of 4d1ba3e with one change since release 1.1 taken out, and eight other seeds (work trees)
     - 4d1ba3e and the change named there
     - GDS; sign-off's power check on two
     - not read
     - not read
     - not read
     - 97,708 to 100,357 at the first global routes
     - not run
     - every placement stopped after five rounds; routed wire 626,624 to 637,503 um; top 18.429 and 18.569 mW
     - ``slice_power_placement.rst``
   * - placement settings over three seeds each (work trees)
     - 1f49d0c and the settings named there
     - global placement, most to GDS
     - not read
     - not read
     - not read
     - last estimates 0.964 to 1.401 of capacity
     - not run
     - an aim at 85% of the tracks went on swelling in two draws of three
     - ``slice_power_placement.rst``
   * - the mended placement at densities of 65, 70 and 75% (work trees)
     - 1f49d0c with the flow of fc13df1 and the density named
     - GDS; sign-off's power check
     - +36.7, +48.9, +38.0 (router's)
     - 0
     - +11.4, +8.4, +14.6 (FF, router's)
     - 40,397, 43,566, 42,442 at the first global routes
     - not run
     - routed wire 602,146, 604,522, 598,662 um; top 18.336, 18.117, 18.175 mW; the second is fc13df1's layout byte for byte
     - ``slice_power_placement.rst``
   * - attempts on the power target: margins, clock clusters, skew bound, power recovery (work trees)
     - 1f49d0c and the settings named there
     - GDS; sign-off's power check
     - not read
     - not read
     - not read
     - not read
     - not run
     - top 18.239 to 18.697 mW
     - ``slice_power_placement.rst``
   * - clean run of the mended placement
     - 094df1b
     - GDS and full sign-off of both levels at the release bars, every project step; the target check failed
     - slice +45.6, bank +14.0
     - 0
     - slice +8.2 (FF), bank +7.5 (FF)
     - 0
     - pass, 342 of 1,710 windows
     - chip 213,506 cells, 11,156 hold buffers; target check 26 passed, 1 open, 2 failed (slice 469.49 mW against 469.34, and its pending row's best 469.47)
     - ``slice_power_placement.rst``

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

Slice layout
------------

The runs of the slice from placement to GDS are described in *Slice clock
trees and routing*, and the scan-enable fault of the trial placement in
*Slice scan enables*.

Bus plan
--------

The measurement of the long buses in the routed slice and bank, from which the
bus plan is generated, is described in *Bus plan measurement*.

Slice closure
-------------

The runs that closed the slice's IR drop, scan inputs, scan-enable slew, clock
balance and timing are described in *Slice closure*.

Closure of clocks, budgets and port buffers
-------------------------------------------

The runs that moved the bank's memory clocks ahead of its registers, gave the
slice the bank's port-register insertion, put the bank's port buffers beside
their pins and derived its minimum budgets and hold margin from flat timing
are described in *Closure of clocks, budgets and port buffers*.

Release 1.0
-----------

The clean runs of ``make signoff`` meant to make release 1.0, on de1e421,
651748e, 928c546 and dc8657d, and the run of 6b92e9d that made it, are
described in *Release 1.0*, and the fixes
between them in *Closure of clocks, budgets and port buffers*, section Release
corrections.

Read command order
------------------

The runs of the two changes to the read sequencer's command order, the
levelling of row 0's clock pins and the clean run on them are described in
*Read command order*.

Spare cells and bank budgets
----------------------------

The working runs with spare cells at both levels, the bank's minimum budgets
held by the slice's flow and a buffer under each row 0 bank clock pin are
described in *Spare cells, bank budgets in the slice's flow and the row 0
clock edge*. No clean ``make signoff`` was run on them.

Slice power and the strip's placement
-------------------------------------

The runs that traced the top's rise in power to the global placement of the
strip, mended its routes and tried the power target, and the clean run of the
mended flow, are described in *Slice power and the strip's placement*.
