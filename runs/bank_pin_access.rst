Bank pin access at the link memory
==================================

After the free-list change of rule 4 (commit 2a7488f) the bank synthesized to
15,225 cells, 902 more than before, and its outline grew to 144.4 x 121.6 um.
The flow ran through routing on four threads, but detailed routing stopped
after four rounds with 214 violations, all at the pin edge of the link memory
(``u_link.u_links.u_macro``, x = 84.8 um, y from 86 to 115 um).

.. code-block:: text

   [WARNING DRT-9910] 214 violations are left after 4 rounds; this layout does not close.
   108 Metal Spacing, 62 Short, 39 Lef58EolKeepOut, 3 DeadEnd, 2 Cut Spacing, on M4 and V4
   Short  net:_02151_ net:VSS  (84.8230, 86.7360) - (84.8410, 86.7600) on Layer M4

Cause
-----

Every pin of the three memories is a 24 nm square at the pin edge, in line
with one of the memory's M4 supply rails, which start 48 nm inside the edge.
The router reaches such a pin along M4, or drops onto it from an M5 track. The
link memory had been placed with its pin edge at x = 84.775 um, where the
nearest M5 track lies 5 nm inside the edge. The router used that track, and
the minimum-area patch on M4 reached the rail 48 nm in. In the earlier run the
memory stood 0.36 um further west, with a track 19 nm outside its edge, and
routed clean. The violations therefore came from the position of the edge
against the track grid, not from crowding.

Fix
---

The macro script now moves each memory east by less than one track pitch
until an M5 track lies 20 nm outside its pin edge, and keeps one track pitch
between the pairs and at the core's east edge for that move (commit 0f2d7ac).
The channels narrow from 16.80 to 16.76 um.

.. list-table::
   :header-rows: 1

   * - figure
     - before (2a7488f)
     - after (0f2d7ac)
   * - router violations
     - 214, not closing
     - 0 after six rounds
   * - global route overflow
     - 2 edges, with free tracks
     - 3 edges, with free tracks
   * - setup slack, slow corner (sign-off)
     - not reached
     - +18.4 ps
   * - hold slack, fast corner (sign-off)
     - not reached
     - +12.9 ps
   * - IR drop
     - not reached
     - 0.95% of 1%
   * - placed cells
     - not reached
     - 22,461 with taps, 2,641.7 um2 of cells

The full sign-off of the bank on 0f2d7ac passed every check except the figure
record, which held the figures of the smaller bank before the fix. The record
was renewed with ``make bank-signoff SIGNOFF_RECORD=--record``, whose run
ended as below. The IR drop of 0.95% leaves little margin under the bank's 1%
share.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  lvs          7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  crossings    6 of 6 items passed, 282 s
   PASS  rtl          7 of 7 items passed, 355 s
   PASS  routing      6 of 6 items passed, 366 s
   PASS  power        4 of 4 items passed, 398 s
   PASS  parasitics   3 of 3 items passed, 416 s
   PASS  electrical   13 of 13 items passed, 418 s
   PASS  slack        36 of 36 items passed, 418 s
   PASS  corners      11 of 11 items passed, 418 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  bench        16 of 16 items passed, 517 s
   PASS  coverage     3 of 3 items passed, 562 s
   PASS  macros       15 of 15 items passed, 596 s
   PASS  clocks       16 of 16 items passed, 715 s
   PASS  constrained  19 of 19 items passed, 715 s
   PASS  exceptions   3 of 3 items passed, 715 s
   PASS  sdc          23 of 23 items passed, 716 s
   PASS  gatesim      24 of 24 items passed, 786 s
   PASS  drc          3 of 3 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 922 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
