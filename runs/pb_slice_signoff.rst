Slice sign-off
==============

The slice was routed on 6e86f9d with the bank of 0f2d7ac, and its full
sign-off was started with the bumps as supply sources and the bank's GDS and
sign-off report. The first attempt failed its parasitics check on 543 nets:
the scan stitch had given each new net the name of its driver, which the
netlist writer renamed, so the extraction did not reach them. With the nets
renamed (b67d758) the slice was routed again and a second run started. It
was stopped after 28 checks had ended, before DRC, mutants and levels, to
leave time to record the results.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 31 s
   FAIL  structure    5 of 7 items passed, 38 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": qm_desc[36], qm_desc[37], qm_desc[38], qm_desc[39]
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": sch_req[37], sch_req[38], sch_req[39], wr_empty[0], wr_empty[1] and 4 more
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 79 s
   FAIL  crossings    1 of 2 items passed, 220 s
           fail unlisted/func: 126 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_ring_core_reset.stage_2 (clk), cfg_rst_n (asynchronous) to u_ring_reset.stage_2 (cfg_clk), rst_n (as
   PASS  lvs          7 of 7 items passed, 473 s
   PASS  parasitics   3 of 3 items passed, 480 s
   FAIL  electrical   7 of 13 items passed, 481 s
           fail slew/func/SS: 12 pins over; worst scan_en_trunk_11/A 2.267 ns (at most 0.32), scan_en_trunk_6/A 2.256 ns (at most 0.32)
           fail slew/func/TT: 11 pins over; worst scan_en_trunk_11/A 2.239 ns (at most 0.32), scan_en_trunk_6/A 2.228 ns (at most 0.32)
           fail slew/func/FF: 11 pins over; worst scan_en_trunk_11/A 2.234 ns (at most 0.32), scan_en_trunk_6/A 2.223 ns (at most 0.32)
           fail slew/shift/SS: 12 pins over; worst scan_en_trunk_11/A 2.267 ns (at most 0.32), scan_en_trunk_6/A 2.256 ns (at most 0.32)
           fail slew/shift/TT: 11 pins over; worst scan_en_trunk_11/A 2.239 ns (at most 0.32), scan_en_trunk_6/A 2.228 ns (at most 0.32)
           fail slew/shift/FF: 11 pins over; worst scan_en_trunk_11/A 2.234 ns (at most 0.32), scan_en_trunk_6/A 2.223 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 483 s
   PASS  corners      11 of 11 items passed, 487 s
   FAIL  rtl          4 of 6 items passed, 517 s
           fail macros: 16 of 9192 macro inputs differ from the RTL: u_bank_4/scan_in[3], u_bank_4/scan_in[0], u_bank_4/scan_in[1], u_bank_4/scan_in[2], u_bank_4/scan_in[4] and 11 more
   FAIL  equiv        5 of 6 items passed, 556 s
           fail macros: 16 of 9192 macro inputs differ from the synthesised netlist: u_bank_4/scan_in[0], u_bank_4/scan_in[1], u_bank_4/scan_in[2], u_bank_4/scan_in[3], u_bank_4/scan_in[4] and 11 more
   PASS  macros       7 of 7 items passed, 702 s
   PASS  power        4 of 4 items passed, 702 s
   PASS  routing      6 of 6 items passed, 772 s
   PASS  coverage     3 of 3 items passed, 781 s
   FAIL  ir           0 of 2 items passed, 824 s
           fail drop/VDD: 3.5223 % (at most 2), 24.7 mV at u_bank_4 (222.102, 113.364)
           fail drop/VSS: 4.7077 % (at most 2), 33 mV at u_bank_2 (72.198, 367.86)
   PASS  bench        16 of 16 items passed, 980 s
   PASS  exceptions   3 of 3 items passed, 1272 s
   PASS  clocks       16 of 16 items passed, 1272 s
   PASS  constrained  19 of 19 items passed, 1272 s
   PASS  sdc          23 of 23 items passed, 1273 s
   PASS  gatesim      24 of 24 items passed, 1293 s

Diagnosis
---------

Every setup and hold item passed in both modes at every corner, with the
banks timed through the routed bank's views.

``structure`` listed the unread inputs ``wr_empty`` and ``sch_req[39:37]``
and the reserved descriptor bits ``qm_desc[39:36]``, which the interface
defines that way. ``crossings`` listed the ring status toggles, both resets
and the scan paths through the lock-up latches. Each now has an entry with its
reason, and a run of the two checks alone then passed (7 of 7 items each).

``electrical`` found a slew of 2.27 ns at the inputs of the scan_en trunk
buffers. Their root drives them across the die on one net, which the flow
keeps from design repair. Freeing that net let repair put inverter pairs on
it, after which the floorplan check could no longer trace eight scan enables
to ``scan_en``, so the change was taken back and the miss stays open.

``ir`` read 3.52% on VDD and 4.71% on VSS, against the top's 2% share, worst
inside ``u_bank_4`` and ``u_bank_2``. The bumps now feed the grid at their own
places rather than along every M9 strap, and the mesh of 1.6 um straps on a
40 um bump grid for each rail does not carry the eight banks' 56 mW each. The
mesh and the bump pitch must be redesigned.

``equiv`` and ``rtl`` compare the inputs of the hardened banks, and the scan
inputs of each column's first bank are fed from the top's scan segment
instead of from the ``scan_in`` ports as in the RTL. The sign-off's list of
inserted scan logic names ports only, so these 16 pins cannot be excused there.
The project's scan shift simulation traces and shifts every chain through the
banks in their place.

Not run
-------

DRC, mutants and levels did not finish in this run. The mutants pass in the
function checks. The flat timing script across both levels crashed in the
timing analyzer when given the 18,304 bank pins as through points. Its
rewritten form, from the 10,628 top registers to the 17,376 bank registers
and back, read both netlists and all parasitics and then crashed in the same
way. The cause and the flat figures are given in *Flat timing across both
levels*.

Checks on the committed configuration
-------------------------------------

The slice was routed once more on 29cecc6, with the entries above, and the
checks that those entries and the layout touch were run alone
(``--only structure,crossings,parasitics,slack,electrical,ir``).

.. code-block:: text

   PASS  structure    7 of 7 items passed, 28 s
   PASS  crossings    7 of 7 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  slack        45 of 45 items passed, 310 s
   OPEN  electrical   slew up to 2.267 ns at scan_en_trunk_11/A (at most 0.32)
   OPEN  ir           drop/VDD 3.5223 %, drop/VSS 4.7077 % (at most 2)

Setup slack is +24.5 ps at the slow corner in mode ``func`` and hold slack
+12.2 ps at the fast corner, with the banks timed through their views.
