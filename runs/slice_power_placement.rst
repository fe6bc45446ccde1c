Slice power and the strip's placement
=====================================

The clean run of 4d1ba3e gave the slice 470.06 mW at sign-off (top 18.69 mW,
each bank 56.42 mW), where release 1.1 gave 469.47 mW (top 18.11 mW) on a bank
that is byte for byte the same. This record covers the cause, the mend in the
slice's flow, the attempts on the power target and the clean run of the mended
flow.

Every work-tree run below builds the slice on the bank of 4d1ba3e (``6_final.def``
MD5 9e3c2b30) and on the slice netlist of 4d1ba3e's clean run, unless its row
says otherwise, and its top power comes from sign-off's power check alone
(``--only power``; the top without its banks, since such a run hands the slice
no bank power). Classes of power are those of ``scripts/power_split.py``.

Cause
-----

Release 1.1's slice, rebuilt from 5201fe4 on the same bank, gives 18.105 mW for
the top again, so the bank and the tools are not the cause. Its stage logs and
those of 4d1ba3e differ from the global placement on:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (5201fe4, rebuilt)
     - 4d1ba3e
   * - rounds in which the global placement swelled crowded cells
     - 7
     - 5
   * - its last estimate of the top 5% of horizontal routes against capacity
     - 1.129
     - 1.276
   * - overflow of the first global routes
     - 83,347 tracks
     - 100,089 tracks
   * - global route wire, before its repair
     - 712,714 um
     - 755,597 um
   * - buffers and hold buffers of the repair on global routes
     - 865 and 665
     - 1,046 and 1,206
   * - routed wire
     - 604,669 um
     - 637,911 um
   * - top power: clock network, registers, hold buffers, logic
     - 4.582, 8.887, 0.392, 4.244 mW
     - 4.640, 8.887, 0.449, 4.710 mW
   * - top power
     - 18.105 mW
     - 18.686 mW

The global placement swells cells where its global routes crowd, one round
after each reading of its routes, and stops swelling after a number of rounds
that changes with everything that moves the placement. Release 1.1's
placement took seven rounds. The later placements took five, left the strip's
middle crowded along its top edge, and the global routes detoured around it:
43 mm more wire before the repair, 33 mm more after routing, and 0.47 mW more
in the top's logic, most of it in switching.

No single change since release 1.1 explains it. Each taken out alone, the
placement still stopped after five rounds:

.. list-table::
   :header-rows: 1

   * - slice built from 4d1ba3e with
     - global route wire
     - routed wire
     - top power
   * - nothing taken out
     - 755,597 um
     - 637,911 um
     - 18.686 mW
   * - no hold checks at the bank pins (5aebd6d)
     - 745,951 um
     - 630,243 um
     - 18.429 mW
   * - no pin buffers or levelling at row 0 (1db49e0, a50a3bb)
     - 756,542 um
     - 635,427 um
     - not run
   * - no scan enable move (d16ef7a)
     - 755,501 um
     - 637,503 um
     - not run
   * - release 1.1's RTL
     - 749,711 um
     - 632,328 um
     - 18.569 mW
   * - release 1.1's flow files, today's RTL
     - 748,017 um
     - 626,624 um
     - not run

Eight other seeds of the placement (2 to 9) on 4d1ba3e's flow all stopped after
five rounds, with 8,705 to 14,714 tracks past 115% of what detailed routing
fills at a first routing pass without detours, against 1,799 for release 1.1's
placement. Release 1.1's layout came from a draw that happened to swell seven
times.

Mend
----

Settings of the global placement, each over up to three seeds, before the
mend (last estimate of the top 5% of horizontal routes; rounds):

.. list-table::
   :header-rows: 1

   * - setting
     - seed 1
     - seed 2
     - seed 3
   * - aim at 90% of the tracks
     - 1.034; 11
     - 1.188; 5
     - 1.239; 5
   * - aim at 85% of the tracks
     - 0.977; 10
     - 1.180; 5
     - 0.980; 9
   * - cells swell up to five times (three by default)
     - 1.177; 5
     - 1.389; 3
     - 1.211; 5
   * - cells swell more steeply (coefficient 4)
     - 1.282; 5
     - 1.234; 5
     - 1.360; 4
   * - aim at 85%, swelling coefficient 3
     - 0.964; 8
     - 1.162; 5
     - 1.172; 5
   * - routes read from an overflow of 0.25 on
     - 1.271; 4
     - 1.169; 10
     - 1.293; 4
   * - placement ended at an overflow of 0.05
     - 1.276; 5
     - 1.270; 5
     - 1.273; 5
   * - no timing-driven placement
     - 1.395; 4
     - 1.110; 9
     - 1.401; 4
   * - timing weights of nets at most 2
     - 1.285; 5
     - 1.102; 8
     - 1.277; 5

None made every draw go on swelling. An aim at 85% of the tracks did in two
draws of three, and the draw that stopped early still left fewer tracks past
115% than any draw at the old aim. The flow therefore places three draws side
by side and keeps the least crowded by its tracks past 115% at one routing
pass without detours (``tools/slice.mk``, ``tools/slice_draw.tcl``). The draw
of seed 1 and the flow's placement of that seed write the same database.

With the routes at 85%, the placement at the old density of 65% spread the
registers, and the strip's clock tree took 4.70 to 4.77 mW, against 4.52 mW
at 70%. The flow packs the uncrowded cells to 70%.

.. list-table::
   :header-rows: 1

   * - slice, aim at 85%, three draws
     - seed kept
     - global route wire
     - routed wire
     - clock network, hold buffers, logic
     - top power
   * - density 65%
     - 1
     - 708,714 um
     - 602,146 um
     - 4.703, 0.433, 4.326 mW
     - 18.336 mW
   * - density 70%, committed (fc13df1)
     - 3
     - 713,230 um
     - 604,522 um
     - 4.519, 0.425, 4.291 mW
     - 18.117 mW
   * - density 75%
     - 3
     - 704,749 um
     - 598,662 um
     - 4.517, 0.449, 4.294 mW
     - 18.175 mW

Attempts on the power target
----------------------------

With eight banks of 56.422 mW the slice reaches release 1.0's 469.34 mW with
its top at 17.96 mW or less, and release 1.1's 469.47 mW at 18.09 mW or less.
Beside the mend, these attempts were measured (top power, sign-off's power
check alone):

.. list-table::
   :header-rows: 1

   * - attempt
     - top power
     - why it was tried, and what came of it
   * - hold margin of 5 ps for 8, same placement as density 65% above
     - 18.281 mW
     - fewer hold buffers on the write data inputs; 0.055 mW saved, but the
       slice's sign-off hold was +2.5 ps with 8 ps, so not kept
   * - clock clusters up to 80 um across for 60
     - 18.447 mW
     - fewer leaf buffers; the clock network took more (4.742 mW)
   * - skew bound of 25 ps for 40
     - 18.562 mW
     - the ingress registers behind their clock gates see clk up to 40 ps
       after the mean that the input budgets count from, which costs 1,000
       to 1,700 hold buffers on ``wr_data``; hold buffers fell to 0.364 mW,
       but the repair took 0.2 mW more in logic
   * - setup margin 20 ps; and 20 ps with a hold margin of 5 ps
     - 18.260, 18.239 mW
     - less sizing for setup; within the spread of draws
   * - setup margin 15 ps and hold margin 5 ps
     - 18.697 mW
     - its draw built a tree of 561 cells (4.903 mW)
   * - density 70% with a setup margin of 20 ps and a hold margin of 5 ps
     - 18.689 mW
     - the repair swapped cells to SLVT (logic 4.506 mW)
   * - power recovery on the global routes
     - not measured
     - the stock flow's step stops on two corners (it reports power without
       naming one); the repair's own recovery, run in a hook, changed no
       cell with the setup margin and 52 cones of logic without it

The margins did not order the power: the draw and the clock tree it brings
move the top by up to 0.6 mW. The committed flow gives 18.117 mW, about
469.49 mW for the slice, 0.02 mW over release 1.1's figure and 0.15 mW over
release 1.0's.

Record and clean run
--------------------

The sign-off record (``runs/signoff.csv``) was renewed before the clean run by
sign-off's placement, routing, power and slack checks with ``--record`` on a
work-tree build whose slice layout is fc13df1's byte for byte (``6_final.def``
MD5 7e84ce51), with the bank's full sign-off of 4d1ba3e's clean run beside it
(094df1b).

``make signoff`` in a clean clone of 094df1b, with an empty home folder,
started at 12:15:04 UTC on 2026-12-25 and ended at 14:41:53 (146 min 49 s;
the test command ran on another clone during its first 18 minutes). The three
draws read 1,197, 1,179 and 886 tracks past 115%, and seed 3 was placed. The
slice's ``6_final.def`` is that of the work tree (MD5 7e84ce51), and the bank's
that of 4d1ba3e (MD5 9e3c2b30). Every step passed but the target check:

.. code-block:: text

   SIGNOFF PASS pb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff check: 18 passed, 0 failed, in 497 s
   flat timing: pass in both modes at both corners
   bank budgets: PASS, 14 checks
   targets: FAIL power, pb_slice, at sign-off: 469.49 mW at the typical corner on the workload, each bank at 56.42 mW
   targets: FAIL pending row targets-power-pb-slice-at-sign-off: 469.49 mW is worse than the listed best 469.47 mW
   targets: 26 passed, 1 open, 2 failed
   bad inputs: 15 passed, 2 failed
   cells: PASS hold buffers, chip: 11,156 (at most 13,000)
   cells: PASS cells without taps, tie cells, fill, decap, macros and spares, chip: 213,506 (at most 215,000)
   signoff: step targets FAILED

The two failed bad inputs were the power cases that read a missing report and
a report of the top alone: they asked the good run to pass the power target,
which it failed. 1359480 asks only that the good run measured the target, and
``make targets`` run again on the clean run's outputs with it gave bad inputs
17 passed, 0 failed, and the same rows.

.. list-table::
   :header-rows: 1

   * - figure
     - 4d1ba3e
     - 094df1b
   * - slice power at sign-off (top)
     - 470.06 mW (18.69 mW)
     - 469.49 mW (18.12 mW)
   * - slice setup, hold at sign-off
     - +49.9 ps, +2.5 ps
     - +45.6 ps, +8.2 ps
   * - routed wire of the slice
     - 637,912 um
     - 604,522 um
   * - slice ``clk`` insertion at sign-off, slow, typical, fast
     - 371.9, 294.9, 255.2 ps
     - 363.1, 286.6, 246.5 ps
   * - mean ``clk`` at the top's port registers, slow corner
     - 376.5 ps
     - 367.5 ps
   * - chip hold buffers, placed cells
     - 11,683, 214,704
     - 11,156, 213,506
   * - ``cfg_clk`` pin window, slow and fast
     - -16.2 to +73.1, -19.0 to +51.7 ps
     - -13.5 to +79.7, -15.6 to +58.9 ps
   * - flat hold, fast: inside the top, top to bank, bank to top
     - +10.3, +54.3, +21.1 ps
     - +9.9, +45.1, +32.5 ps
   * - bank port registers, slow view, behind the pin
     - 164.4 ps
     - 164.4 ps

The test command (``bash .ci/run``) on a clean clone of 094df1b, with an empty
home folder, passed its 9 steps in 17 min 55 s, beside the clean run. In it
the slice is placed on the bank's placed views, whose draws read 274,531 to
546,100 tracks past 115%; the choice of draw then serves only the placement
checks of that step.
