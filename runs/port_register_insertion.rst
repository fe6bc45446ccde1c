Bank port register insertion
============================

The clean run of d16ef7a gave the bank's slow view 169.7 ps of ``clk`` at its
port registers behind the pin, where release 1.1 had listed 164.4 ps for its
missed target of 160 ps. This record covers the cause, the work-tree runs that
judged the mend, and the clean run of the mended flow.

Cause
-----

Between release 1.1 and d16ef7a the bank's design, constraints and clock tree
settings did not change. Its flow gained spare cell clusters, placed fixed
after the first global placement (2ddd58f, 0d998f8, 2ed775f). The global
placement is the same with and without them: every one of the 2,166
registers has the same place there. The clusters then move the cells around
them in legalization, by 0.34 um on average and 2.05 um at most for the
registers, and the tree builder, which clusters the registers by place,
builds another tree (clock tree stage logs of the bank):

.. list-table::
   :header-rows: 1

   * - bank
     - leaf buffers
     - clock wire
     - latency at the registers
     - port registers, slow view
   * - with 24 spare clusters (d16ef7a)
     - 61
     - 3,665 um
     - 176.4 to 184.3 ps
     - 169.7 ps
   * - without them
     - 59
     - 3,563 um
     - 171.1 to 179.3 ps
     - 164.4 ps

A try that let the placer move the cells again after the clusters were placed
(an incremental global placement in the placement hook) stopped the bank's
clock tree stage: an input port had two cells at its pin instead of its
buffer. It was not kept.

Work-tree runs
--------------

The bank built without clusters came out byte for byte the same in two work
trees, one with release 1.1's placement hook (``6_final.def``, MD5 9e3c2b30). Its slow view gives 164.4 ps over 1,673 port
registers; sign-off's slack and power checks alone give setup +14.0 ps, hold
+7.5 ps and 56.422 mW, the figures of release 1.1's bank (56.42 mW).

Slices built on that bank, with sign-off's slack and power checks alone (the
power of the top without its banks, since a partial bank run hands the slice
no bank power):

.. list-table::
   :header-rows: 1

   * - slice
     - setup
     - hold
     - top power
   * - d16ef7a, on its bank with clusters (clean run)
     - +25.5 ps
     - +13.0 ps
     - 18.245 mW
   * - strip clusters kept
     - +42.7 ps
     - +11.4 ps
     - 18.780 mW
   * - no clusters at either level, as committed
     - +49.9 ps
     - +2.5 ps
     - 18.686 mW
   * - the same, setup margin 20 ps
     - +33.8 ps
     - +9.8 ps
     - 18.452 mW
   * - the same, setup margin 15 ps
     - +43.7 ps
     - +4.1 ps
     - 18.578 mW
   * - the same, setup margin 20 ps and hold margin 5 ps
     - +31.9 ps
     - +7.7 ps
     - 18.398 mW

With eight banks of 56.422 mW the slice stays under release 1.0's 469.34 mW
only with its top at 17.96 mW or less. No margin reached that, and the
margins did not order the power (15 ps took more than 20 ps), so the flow
keeps its margins of 30 and 8 ps. Against the top of d16ef7a, the top on
this bank has 1,591 fewer hold buffers (-0.16 mW) and more power in
its clock tree (+0.17 mW: 22 buffers for 16 at the strip tree's upper levels),
its repeaters (+0.24 mW) and its logic (+0.18 mW). The bank's timing view
asks the write data at its ``up_in_wr_data`` pins 14.8 ps earlier at the
slow corner on average (-59 to +92 ps by bit), so the top's write data paths
take more repair. Each bank takes 0.11 mW more than the bank with clusters,
mostly in repeaters (+0.09 mW: the tree stage's repair inserted 2,297 and
removed 441 buffers, against 2,071 and 298).

The worst hold of the committed slice, +2.5 ps at the fast corner, is the
input ``sch_valid`` into ``u_read_sequencer.request[1]``, whose register sees
``clk`` 39 ps after the mean arrival that the input budgets count from. The
router's own reading of the slice gave +10.5 ps, above the repair's hold
margin of 8 ps, so the routed repair made no round.

The router's reading differs from sign-off's because the input budgets count
from one register's clock pin, the one whose arrival lies nearest the mean
(*Kelantan-PB design plan*, section Clocking). With both corners loaded, the
flow takes the register nearest the mean at both corners,
``u_column_bus.g_column[0].bus_wr_data[208]``, whose clock arrives at 246.1 ps
at the fast corner; sign-off, with the fast corner alone, takes one at 236.6
ps. A try that asked 15 ps more hold of the functional inputs in the flow's
constraints, as the flow already asks 50 ps more of the scan inputs and
resets, put 629 more hold buffers into the top (3,208 against 2,579) and gave
the routed repair's reading +10.1 ps of hold, but added 678 cells to the top,
which would bring the chip to about 215,382 cells against its limit of
215,000. It was not kept, and the worst hold stays +2.5 ps.

Record and clean run
--------------------

The sign-off record (``runs/signoff.csv``) was renewed before the clean run
from the work-tree layouts above, whose bank and slice are byte for byte those
that main builds (4d1ba3e). Three clean runs were stopped by hand before
this one, none with a result: one of 7f6d104 after six minutes, to renew that
record; one of 4d1ba3e after one minute, to try the input hold constraint
above; and one of 4d1ba3e whose slice sign-off refused its build folder,
since the slice sign-off of the run stopped before it, still running in the
deleted clone, had written its report there.

``make signoff`` in a clean clone of 4d1ba3e, with an empty home folder,
started at 07:17:51 UTC on 2026-12-25 and ended at 09:15:44 (117 min 53 s).
Every step passed:

.. code-block:: text

   SIGNOFF PASS pb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff check: 18 passed, 0 failed, in 383 s
   flat timing: pass in both modes at both corners
   bank budgets: PASS, 14 checks
   targets: OPEN clk port registers, pb_bank, slow view, behind the pin: listed as targets-clk-port-registers-pb-bank-slow-view-behind-the-pin in signoff/pending
   targets: 26 passed, 1 open, 0 failed
   bad inputs: 14 passed, 0 failed
   cells: PASS hold buffers, chip: 11,683 (at most 13,000)
   cells: PASS cells without taps, tie cells, fill, decap, macros and spares, chip: 214,704 (at most 215,000)

The bank's ``6_final.def`` is byte for byte that of the work trees and of a
bank built from 5201fe4, release 1.1 (MD5 9e3c2b30), and the slice's is that
of the work tree (MD5 caacf02b).

.. list-table::
   :header-rows: 1

   * - figure
     - d16ef7a
     - 4d1ba3e
   * - bank port registers, slow view, behind the pin
     - 169.7 ps
     - 164.4 ps
   * - bank setup, hold at sign-off
     - +9.7 ps, +4.2 ps
     - +14.0 ps, +7.5 ps
   * - bank ``clk`` insertion at sign-off, slow, typical, fast
     - 192.9, 148.2, 124.8 ps
     - 187.3, 143.3, 120.1 ps
   * - bank power at sign-off
     - 56.31 mW
     - 56.42 mW
   * - slice setup, hold at sign-off
     - +25.5 ps, +13.0 ps
     - +49.9 ps, +2.5 ps
   * - slice power at sign-off
     - 468.71 mW
     - 470.06 mW
   * - mean ``clk`` at the top's port registers, slow corner
     - 379.9 ps
     - 376.5 ps
   * - chip hold buffers, placed cells without spares
     - 11,130, 214,906
     - 11,683, 214,704
   * - ``cfg_clk`` pin window, slow and fast
     - -14.7 to +76.2, -17.7 to +53.8 ps
     - -16.2 to +73.1, -19.0 to +51.7 ps

After the run, sign-off's power and size checks of the slice were run again
with ``--record`` on the run's build folder, which renewed the slice's power
(470.062 mW) and synthesized cells (34,099, from 34,040, since the slice's
synthesis reads the bank's slow view) in the record.

The test command (``bash .ci/run``) on a clean clone of 9164139, with an empty
home folder, passed its 9 steps in 13 min 37 s.
