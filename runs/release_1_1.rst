Release 1.1
===========

Release 1.1 is commit 13097f4. It gives both levels the clock structure of
*Kelantan-PB design plan*, section Clocking, whose decisions are recorded in
*Clock trees of release 1.1*. This record is of the run that made it:
``make signoff`` on a clean clone of 13097f4, with an empty ``HOME`` and a
fresh ``build/`` folder, on this machine (15 cores, 47 GB), started at
03:06:25 UTC on 2026-12-24.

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
     - 03:06:25
     - 1 min 59 s
     - passed
   * - ``bank-signoff``
     - 03:08:24
     - 13 min 38 s
     - passed
   * - ``slice-route``
     - 03:22:02
     - 3 min 50 s
     - passed
   * - ``bumps-check``
     - 03:25:52
     - 0 min 00 s
     - passed
   * - ``slice-signoff``
     - 03:25:52
     - 51 min 05 s
     - passed
   * - ``handoff``
     - 04:16:57
     - 11 min 26 s
     - passed
   * - ``netlist-sim``
     - 04:28:23
     - 1 min 07 s
     - passed
   * - ``flat-timing``
     - 04:29:30
     - 17 min 07 s
     - passed
   * - ``budgets``
     - 04:46:37
     - 7 min 31 s
     - passed
   * - ``memory-clock``
     - 04:54:08
     - 1 min 01 s
     - passed
   * - ``feedthrough``
     - 04:55:09
     - 3 min 57 s
     - passed
   * - ``targets``
     - 04:59:06
     - 1 min 03 s
     - failed
   * - ``bus-plan``
     - 05:00:09
     - 0 min 20 s
     - passed

The whole run took 114m3.896s (1 h 54 min 4 s, ended 05:00:29 UTC). Both levels
ended in SIGNOFF PASS at the release bars. The one step that failed is the
target check: 25 of its rows passed, the bank view's insertion stood open as
``signoff/pending`` listed it, and one row failed, the estimate of the skew
between the top's and the banks' ``clk`` registers from the bank pins' arrival
and the bank's own insertion, +50.5 ps at ``u_bank_4`` at the slow corner
against 47.2 ps. The estimate takes the bank's insertion from its own
sign-off, which drives the clock pin with a 2-drive buffer where the slice has
a row buffer; the bank's clock tree stage put the pin's net about 18 ps slower
under the 2-drive buffer, which would account for the gap, though it was not
traced on the routed slice. The flat slice, which times the row buffers as built,
puts the same skew at +7.1 to +32.9 ps and passes. The row is now listed in
``signoff/pending``. The budgets step passed all 14 of its checks, and its
``cfg_clk`` pin window, -19.68 to +93.97 ps at the slow corner and -25.36 to
+66.87 ps at the fast, lies at least 26.0 ps inside the -60 to +120 ps of the
bank's shift constraints.

The bank layout of this run is byte for byte that of the bank's record run
(``6_final.def`` of 7df6ec1), and its slice layout that of the slice layout
of 2f7d191 (``6_final.def``). The slice's figures in ``runs/signoff.csv`` were
recorded on the slice of 7df6ec1, with the trunks' double-width rule; the
slice of 2f7d191 differs from it by the routes of its trunks and rows, and its
sign-off here met every recorded figure within the record's tolerance
(``record``, 21 of 21).

Earlier runs
------------

Two clean runs of ``make signoff`` were stopped. The run of a857d6d (started
02:22 UTC) was stopped during the bank's sign-off, when the budget check, run
beside it on the same layouts, failed on mode shift: with every scan flop
taking its scan input, 11,380 bus pins reach no timed endpoint in either level,
and the check refused them (fixed in c1691e7). The run of c1691e7 (started
02:50 UTC) was stopped during the bank's sign-off, when the target check, run
beside it on the same layouts, found the registers of ``u_bank_7`` 54.7 ps
after the top's at the slow corner in the flat slice, against 47.2 ps: the
trunks' double-width rule had made the clock tree stage's estimate too fast
for rows 2 and 3 (*Clock trees of release 1.1*, section Slice trunks; fixed in
2f7d191).

Sign-off excerpts
-----------------

``pb_bank``:

.. code-block:: text

   signoff 1.6d: pb_bank (block, asap7); logs in build/signoff/pb_bank.full
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 65 s
   PASS  crossings    6 of 6 items passed, 107 s
   PASS  routing      6 of 6 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   13 of 13 items passed, 267 s
   PASS  slack        36 of 36 items passed, 267 s
   PASS  corners      11 of 11 items passed, 267 s
   PASS  rtl          7 of 7 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  bench        16 of 16 items passed, 344 s
   PASS  macros       15 of 15 items passed, 520 s
   PASS  clocks       16 of 16 items passed, 543 s
   PASS  exceptions   3 of 3 items passed, 543 s
   PASS  constrained  19 of 19 items passed, 543 s
   PASS  sdc          23 of 23 items passed, 545 s
   PASS  power        4 of 4 items passed, 555 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 664 s
   PASS  drc          3 of 3 items passed, 705 s
   PASS  mutants      2 of 2 items passed, 814 s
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
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  crossings    7 of 7 items passed, 278 s
   PASS  macros       7 of 7 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 336 s
   PASS  electrical   13 of 13 items passed, 338 s
   PASS  slack        42 of 42 items passed, 342 s
   PASS  corners      11 of 11 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 479 s
   PASS  bench        16 of 16 items passed, 503 s
   PASS  rtl          7 of 7 items passed, 548 s
   PASS  lvs          7 of 7 items passed, 572 s
   PASS  power        4 of 4 items passed, 606 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  exceptions   3 of 3 items passed, 907 s
   PASS  constrained  19 of 19 items passed, 907 s
   PASS  clocks       16 of 16 items passed, 907 s
   PASS  sdc          23 of 23 items passed, 908 s
   PASS  gatesim      24 of 24 items passed, 972 s
   PASS  mutants      2 of 2 items passed, 2008 s
   PASS  drc          3 of 3 items passed, 3059 s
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
     - release 1.1 (13097f4)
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
