Release 1.1
===========

Release 1.1 is commit 5201fe4. It gives both levels the clock structure of
*Kelantan-PB design plan*, section Clocking, whose decisions are recorded in
*Clock trees of release 1.1*. This record is of the run that made it:
``make signoff`` on a clean clone of 5201fe4, with an empty ``HOME`` and a
fresh ``build/`` folder, on this machine (15 cores, 47 GB), started at
05:33:29 UTC on 2026-12-24. Runs of later commits shared the machine for
most of it (see *Later runs*).

.. code-block:: sh

   git clone REPO release && cd release
   env -i PATH=$PATH HOME=$(mktemp -d) FLOW_HOME=/opt/orfs/flow PDK_ROOT=$PDK_ROOT make signoff

``make signoff`` runs its steps in order, each even after a failure, and
fails if any step did. Both sign-offs ran with ``--release``.

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - took
     - result
   * - ``bank-route``
     - 05:33:29
     - 2 min 11 s
     - passed
   * - ``bank-signoff``
     - 05:35:40
     - 17 min 53 s
     - passed
   * - ``slice-route``
     - 05:53:33
     - 4 min 06 s
     - passed
   * - ``bumps-check``
     - 05:57:39
     - 0 min 01 s
     - passed
   * - ``slice-signoff``
     - 05:57:40
     - 60 min 27 s
     - passed
   * - ``handoff``
     - 06:58:07
     - 11 min 37 s
     - passed
   * - ``netlist-sim``
     - 07:09:44
     - 1 min 12 s
     - passed
   * - ``flat-timing``
     - 07:10:56
     - 17 min 13 s
     - passed
   * - ``budgets``
     - 07:28:09
     - 6 min 37 s
     - passed
   * - ``memory-clock``
     - 07:34:46
     - 1 min 03 s
     - passed
   * - ``feedthrough``
     - 07:35:49
     - 3 min 43 s
     - passed
   * - ``targets``
     - 07:39:32
     - 0 min 55 s
     - passed
   * - ``bus-plan``
     - 07:40:27
     - 0 min 18 s
     - passed

The whole run took 127m15.763s (2 h 7 min 16 s, ended 07:40:45 UTC) and every
step passed. Both levels ended in SIGNOFF PASS at the release bars. The
target check passed 26 of its rows and left one open as ``signoff/pending``
lists it, the bank view's insertion (164.4 ps against 160 ps); its fault cases
all failed as they must. The budgets step passed all 14 of its checks, and
its ``cfg_clk`` pin window, -19.68 to +93.97 ps at the slow corner and -25.36
to +66.87 ps at the fast, lies at least 26.0 ps inside the -60 to +120 ps of
the bank's shift constraints.

5201fe4 holds the design of 13097f4: the commits between them change only
the target check, its clock report and the documents. The run's final
layouts of both levels (``6_final.def``) are byte for byte those of the clean
run of 13097f4, and both sign-offs gave the same figures. The bank layout is
that of the bank's record run (``6_final.def`` of 7df6ec1) and the slice
layout that of 2f7d191. The slice's figures in ``runs/signoff.csv`` were
recorded on the slice of 7df6ec1, with the trunks' double-width rule; its
sign-off here met every recorded figure within the record's tolerance
(``record``, 21 of 21).

Earlier runs
------------

The clean run of 13097f4 (started 03:06:25 UTC, 114 min 4 s) ended with
SIGNOFF PASS at both levels and every step passing but the target check, which
failed one row: the estimate of the skew between the top's and the banks'
``clk`` registers from the bank pins' arrival and the bank's own insertion,
+50.5 ps at ``u_bank_4`` at the slow corner against 47.2 ps, while the flat
slice read +32.9 ps. The estimate timed the bank under its own 2-drive
driving cell; it now times each bank with the edge that the slice gives its
pin, and reads as the flat slice does (*Clock trees of release 1.1*, section
Skew estimate of the target check).

Two clean runs before it were stopped. The run of a857d6d (started 02:22
UTC) was stopped during the bank's sign-off, when the budget check, run
beside it on the same layouts, failed on mode shift: with every scan flop
taking its scan input, 11,380 bus pins reach no timed endpoint in either level,
and the check refused them (fixed in c1691e7). The run of c1691e7 (started
02:50 UTC) was stopped during the bank's sign-off, when the target check, run
beside it on the same layouts, found the registers of ``u_bank_7`` 54.7 ps
after the top's at the slow corner in the flat slice, against 47.2 ps: the
trunks' double-width rule had made the clock tree stage's estimate too fast
for rows 2 and 3 (*Clock trees of release 1.1*, section Slice trunks; fixed in
2f7d191).

Later runs
----------

Three clean runs tried a leakage recovery on the routed bank, to bring the
slice's power at sign-off back under release 1.0's (*Clock trees of release
1.1*, section Leakage of the bank). The run of 3340e45 (started 05:36:39 UTC)
was stopped during the slice's sign-off, once the top's power had risen by
1.16 mW. The run of cf37a31 (started 06:36:38 UTC) was stopped during the
slice's sign-off, whose record still held the slice's setup slack of
7df6ec1, +61.4 ps, 32 ps from the new layouts' +29.3 ps and beyond the
record's tolerance; the record was renewed in 36a3f82. The run of 36a3f82
(started 07:11:56 UTC) built layouts byte for byte those of a work-tree build
of cf37a31, on which the bank budget check had found the ``up_in`` minimum
budget missed by 1.62 ps, and its slice sign-off failed ``electrical``: the
input of the scan-enable trunk buffer ``scan_en_trunk_10`` sees a 339.6 ps
edge at the slow corner, against the 320 ps limit (325.0 ps at the fast). It
was stopped at the hand-off step. The recovery was taken out again (dd9fac9
and b10104a), tried a third time in a work tree only (74cc0c2, taken out in
56a6c9e), and the design of the commits after 5201fe4 is again that of the
release.

Sign-off excerpts
-----------------

``pb_bank``:

.. code-block:: text

   signoff 1.6d: pb_bank (block, asap7); logs in build/signoff/pb_bank.full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  lvs          7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 167 s
   PASS  electrical   13 of 13 items passed, 167 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  corners      11 of 11 items passed, 168 s
   PASS  crossings    6 of 6 items passed, 259 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  power        4 of 4 items passed, 466 s
   PASS  ir           2 of 2 items passed, 508 s
   PASS  bench        16 of 16 items passed, 544 s
   PASS  rtl          7 of 7 items passed, 639 s
   PASS  coverage     3 of 3 items passed, 712 s
   PASS  macros       15 of 15 items passed, 751 s
   PASS  clocks       16 of 16 items passed, 785 s
   PASS  exceptions   3 of 3 items passed, 785 s
   PASS  constrained  19 of 19 items passed, 786 s
   PASS  sdc          23 of 23 items passed, 788 s
   PASS  gatesim      24 of 24 items passed, 902 s
   PASS  drc          3 of 3 items passed, 925 s
   PASS  mutants      2 of 2 items passed, 1068 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_write_gbps=542.95 bench_read_gbps=542.95 bench_window_start_ns=730.35 bench_window_end_ns=2661.6 bench_read_latency_max_cycles=14 bench_read_latency_spread_cycles=0 synth_cells=15225 die_area_um2=17557 core_area_um2=16987 cell_area_um2=2548 wire_length_um=2.6354e+05 power_mw=56.421 period_ns=0.943 setup_slack_ns=0.014021 hold_slack_ns=0.007542 timed_endpoints=12374 exceptions=8 excepted_endpoints=1293 max_delays_ns=1.093
   SIGNOFF PASS pb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``pb_slice``:

.. code-block:: text

   signoff 1.6d: pb_slice (block, asap7); logs in build/signoff/pb_slice.full
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  crossings    7 of 7 items passed, 290 s
   PASS  macros       7 of 7 items passed, 306 s
   PASS  parasitics   3 of 3 items passed, 351 s
   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        42 of 42 items passed, 364 s
   PASS  corners      11 of 11 items passed, 365 s
   PASS  rtl          7 of 7 items passed, 735 s
   PASS  lvs          7 of 7 items passed, 753 s
   PASS  power        4 of 4 items passed, 855 s
   PASS  bench        16 of 16 items passed, 1042 s
   PASS  coverage     3 of 3 items passed, 1049 s
   PASS  routing      6 of 6 items passed, 1095 s
   PASS  exceptions   3 of 3 items passed, 1137 s
   PASS  clocks       16 of 16 items passed, 1138 s
   PASS  constrained  19 of 19 items passed, 1138 s
   PASS  sdc          23 of 23 items passed, 1139 s
   PASS  ir           2 of 2 items passed, 1223 s
   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  mutants      2 of 2 items passed, 2559 s
   PASS  drc          3 of 3 items passed, 3619 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_write_gbps=542.95 bench_read_gbps=542.95 bench_window_start_ns=730.35 bench_window_end_ns=2661.6 bench_read_latency_max_cycles=14 bench_read_latency_spread_cycles=0 synth_cells=34226 die_area_um2=1.653e+05 core_area_um2=1.6498e+05 cell_area_um2=6990.7 wire_length_um=6.0467e+05 power_mw=469.47 period_ns=0.943 setup_slack_ns=0.052023 hold_slack_ns=0.012369 timed_endpoints=59726 exceptions=12 excepted_endpoints=328 max_delays_ns=0.943
   SIGNOFF PASS pb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (6b92e9d)
     - release 1.1 (5201fe4)
   * - bank setup, hold (sign-off)
     - +17.4 ps, +4.1 ps
     - +14.0 ps, +7.5 ps
   * - bank ``clk`` insertion, sign-off, slow, typical, fast
     - 231.7, 163.9, 125.9 ps
     - 187.3, 143.3, 120.1 ps
   * - bank port registers behind the pin, slow view
     - 234.0 ps
     - 164.4 ps
   * - bank IR drop
     - 0.95%
     - 0.95%
   * - bank power
     - 56.34 mW
     - 56.42 mW
   * - slice setup, hold (sign-off)
     - +16.4 ps, +13.5 ps
     - +52.0 ps, +12.4 ps
   * - slice ``clk`` insertion, sign-off, slow, typical, fast
     - 626.3, 470.2, 377.7 ps
     - 370.8, 292.9, 252.7 ps
   * - slice IR drop
     - 1.86%
     - 1.86%
   * - slice power
     - 469.34 mW
     - 469.47 mW
   * - flat setup, top to bank and bank to top (slow, func)
     - +72.6 ps, +139.4 ps
     - +78.5 ps, +151.0 ps
   * - flat hold in the banks, in the top, top to bank, bank to top (fast)
     - +6.6, +14.8, +30.3, +45.9 ps
     - +7.5, +12.4, +23.5, +29.3 ps
   * - memory clock pins ahead of the registers (slow)
     - 7.4 to 27.6 ps
     - 30.4 to 45.7 ps
   * - worst up-bus feedthrough
     - 146.8 ps
     - 142.4 ps
   * - hold buffers, chip
     - 26,204
     - 11,281
   * - placed cells, chip, without taps, tie cells, fill, decap and macros
     - 227,261
     - 213,965
