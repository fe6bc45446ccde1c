Read command order
==================

The frozen RTL (9e69a8f) left idle cycles inside reads that waited ahead of
the reads, whenever other contexts kept the link command slot of their column
busy. The slice's testbench now has a test for each case, and the read
sequencer's command order was changed twice, in 36012c3 and 110cb01. This
record covers the tests, the two changes and the layout runs that followed.

Reads behind long discards
--------------------------

The test ``discard_ahead`` (efa0a91) writes ten packets, then requests a short
read, five discards of 16,383-byte packets and four reads of about 8,000 bytes
on ten consecutive edges. On the frozen RTL the four reads lost 109, 82 and 114
idle read cycles in its three rounds:

.. code-block:: text

   discard ahead round 1: packet 7, 121 words from E+51 to E+280
   ERROR discard ahead round 1: packet 7 (id 82, 121 words) left with 109 idle read cycles, the first at E+151 before word 100, while reads waited ahead

Each column's link command port took link reads of the oldest context first
and held every free back while any link read was pending. A read's walk moves
on to its next anchor only once the free of its previous anchor is taken.
Each long discard walks and sweeps its 64 cells as fast as its link reads
return, so with five discards older than the reads the column had a
discard's link read pending in nearly every cycle, the reads' anchor frees
waited, and their walks fell behind the schedule.

36012c3 put reads ahead of discards in the context order, and took a read's
link read, a read's anchor free, a discard's link read and a discard's free
in that order. The four reads of round 1 then left from E+51 to E+543 with no
idle cycle. Sign-off's mutant check left two mutants of the new context order;
a fourth round (8ae5bba) places discards beside older reads and discards in
chosen contexts and catches both.

Reads behind later reads
------------------------

Measuring the figures of *Kelantan-PB interfaces* on 36012c3 with a scratch
testbench showed the same cause with reads alone. A 64-cell read followed by
15 later reads of five cells whose heads lay in one column, requested while
the long read walked, left the long read 1 to 17 extra idle cycles at words
36, 52, 68, 84, 100 and 116: the later reads' first link reads went ahead of
the long read's anchor frees. The test ``reads_ahead`` (21b8e3b) fails on
36012c3 for this reason.

110cb01 takes, in each column, the first context in the order that has a
command for that column, and its link read ahead of its free. A read's walk
therefore never waits behind a later read or a discard. In the scratch
testbench the long read then had only the seven idle cycles that follow an
idle period (five before word 8, two before word 20) at every one of 81
request delays, where 36012c3 had 7 to 24.

Layout
------

Both changes are in the strip, so the bank's design and layout are those of
main before them (a clean run of 3083caf, whose bank passed its full
sign-off at the release bars). The slice was laid out again on each. The
working slices were built on that bank with ``make slice-route`` in build
folders of their own; their figures are the router's own stage report unless
a row says sign-off.

.. list-table::
   :header-rows: 1

   * - slice
     - setup WNS, slow
     - hold WNS, fast
     - row 0 / other rows ``clk`` pins
     - top hold buffers
     - chip hold buffers, cells
   * - 36012c3
     - +40.3 ps
     - +8.1 ps
     - 258.1, 261.6 / 227.7 to 238.8 ps
     - 3,333
     - 10,293, 214,306
   * - 110cb01
     - +17.8 ps
     - +12.9 ps
     - 263.9, 267.3 / 226.8 to 237.4 ps
     - 6,875
     - 13,835, 217,729
   * - 110cb01 and a50a3bb
     - +19.0 ps
     - +13.1 ps
     - 232.8, 235.0 / 222.9 to 235.7 ps
     - 4,164
     - 11,124, 214,951
   * - d16ef7a
     - +15.5 ps
     - +13.0 ps
     - 232.2, 234.3 / 222.4 to 235.6 ps
     - 4,170
     - 11,130, 214,906

The slice of 110cb01 put row 0's clock pins about 30 ps after the others, and
the top took twice the hold buffers, 666 nets of them on the down bus into
row 0 (``dn_in_rd_data``), which broke the chip's limits of 13,000 hold
buffers and 215,000 cells. The clock tree stage's placement estimate had the
rows level within 13 ps, but routing added 28.6 ps to row 0 against the top
row on ``clk`` (17.7 ps on ``cfg_clk``), where each pin has a buffer of its
own. a50a3bb levels row 0 that much under the top row.

The sign-off record (``runs/signoff.csv``) was renewed in 7187125 from sign-off
runs with ``--record`` on the bank and on the slice of a50a3bb: the slice's
cell area (7,182 against 6,979 um2) and setup slack (+30.4 against +61.4 ps)
lay beyond its tolerance.

The clean run of 7187125 (started 01:24 UTC) failed the slice's electrical
check:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_ingress.g_word[5].g_part[3].u_gate.u_icg/SE 0.3604 ns (at most 0.32), u_ingress.g_word[2].g_part[3].u_gate.u_icg/SE 0.3603 ns (at most 0.32)

The leaf ``scan_en_leaf_427`` stood at x = 89.9 um among the flops it was
built for, while the tree stage had moved the two clock gates to x = 252.7 um,
and the leaf nets are kept from repair. d16ef7a moves every standard cell more
than 20 um from its leaf to the nearest leaf after the tree is built (34 clock
gates, each now within 10 um). That run's DRC was stopped by hand once its
electrical check had failed; its later steps ran on, and every one of them passed.

A working slice of 36012c3 also failed the electrical check, on ``wr_valid``,
which drove a gate that the router's repair had rebuilt, with no input buffer
between. The slices of 110cb01 and later kept that buffer, and the flow does
not guard against it.

Clean run
---------

``make signoff`` on a clean clone of d16ef7a, with an empty ``HOME`` and a
fresh ``build/`` folder, started at 02:29:36 UTC and ended at 05:00:15 (150 min
39 s); the run of 7187125 shared the machine until 04:10. Every step passed.

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
   * - ``bank-route``
     - 02:29:37
   * - ``bank-signoff``
     - 02:34:36
   * - ``slice-route``
     - 02:57:48
   * - ``slice-signoff``
     - 03:03:03
   * - ``handoff``
     - 04:13:19
   * - ``netlist-sim``
     - 04:26:38
   * - ``flat-timing``
     - 04:29:18
   * - ``budgets``
     - 04:46:43
   * - ``memory-clock``, ``feedthrough``
     - 04:54:30, 04:55:20
   * - ``targets``, ``bus-plan``
     - 04:58:38, 04:59:58

The bank's layout is byte for byte that of the clean run of 3083caf and the
slice's that of the work-tree build of d16ef7a.

.. code-block:: text

   SIGNOFF PASS pb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   bank budgets: PASS, 14 checks
   targets: 26 passed, 1 open, 0 failed
   spare cells: pb_slice pass, with coverage open as the pending list says
   cells: pass, every placed cell has one role and the chip is within its limits

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - d16ef7a
   * - slice setup, hold at sign-off
     - +52.0, +12.4 ps
     - +25.5, +13.0 ps
   * - bank setup, hold at sign-off
     - +14.0, +7.5 ps
     - +9.7, +4.2 ps
   * - slice power at sign-off
     - 469.47 mW
     - 468.71 mW
   * - chip hold buffers, placed cells without spares
     - 11,281, 213,965
     - 11,130, 214,906
   * - ``up_in`` minimum budget guard, func
     - +6.2 ps
     - +34.3 ps
   * - top's ``clk`` port registers, slow mean
     - 373.5 ps
     - 379.9 ps
   * - worst up-bus feedthrough
     - 142.4 ps
     - 149.6 ps (against 150 ps, measured, not judged)

Figures of paths through a memory rest on the memories' typical-only view
with a 10% derate and are estimates. Not run: the four-state simulator on
the new tests, the slice's fault cases of a slice without the budget
constraint and of a raised budget, and the power split by group.

