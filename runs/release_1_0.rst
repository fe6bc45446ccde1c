Release 1.0
===========

Release 1.0 is commit 6b92e9d. This record is of the run that made it:
``make signoff`` on a clean clone of 6b92e9d, with an empty ``HOME`` and a
fresh ``build/`` folder, on this machine (15 cores, 47 GB), started at
18:28:47 UTC on 2026-12-23.

.. code-block:: sh

   git clone REPO release && cd release
   env -i PATH=$PATH HOME=$(mktemp -d) FLOW_HOME=/opt/orfs/flow PDK_ROOT=$PDK_ROOT make signoff

``make signoff`` runs its steps in order, each even after a failure, and
fails if any step did. Both sign-offs ran with ``--release``: every check,
nothing open, and the release bars (the bank's own bench is not counted
towards its mutants there).

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - took
     - result
   * - ``bank-route``
     - 18:28:47
     - 3 min 38 s
     - passed
   * - ``bank-signoff``
     - 18:32:25
     - 16 min 45 s
     - passed
   * - ``slice-route``
     - 18:49:10
     - 3 min 58 s
     - passed
   * - ``bumps-check``
     - 18:53:08
     - 0 min 01 s
     - passed
   * - ``slice-signoff``
     - 18:53:09
     - 53 min 28 s
     - passed
   * - ``handoff``
     - 19:46:37
     - 13 min 49 s
     - passed
   * - ``netlist-sim``
     - 20:00:26
     - 1 min 20 s
     - passed
   * - ``flat-timing``
     - 20:01:46
     - 19 min 01 s
     - passed
   * - ``budgets``
     - 20:20:47
     - 7 min 10 s
     - passed
   * - ``memory-clock``
     - 20:27:57
     - 0 min 51 s
     - passed
   * - ``feedthrough``
     - 20:28:48
     - 4 min 27 s
     - passed
   * - ``targets``
     - 20:33:15
     - 0 min 48 s
     - passed
   * - ``bus-plan``
     - 20:34:03
     - 0 min 19 s
     - passed

The whole run took 125m34.902s (2 h 5 min 34 s, ended 20:34:22 UTC). Steps that failed:
none. Both levels ended in SIGNOFF PASS at the release bars, with nothing
open, and ``signoff/pending`` is empty. The budgets step passed all seven of
its checks: the ``dn_out`` minimum budget of -40 ps against the -6.61 ps that
the slice needs (guard +33.39 ps), ``up_in`` and ``dn_in`` with guards of
+8.72 and +42.09 ps, the ``cfg_clk`` pin window (-38.84 to +118.01 ps slow,
-23.04 to +69.67 ps fast, against -60 to +120 ps) and the hold loss in both
modes (0.01 ps against the 3.7 ps margin). Local continuous integration (``bash .ci/run`` on a clean clone of
6b92e9d, empty ``HOME``) passed 9 of 9 steps in 13 min 59 s, beside this run.

Earlier runs
------------

Five earlier clean runs of ``make signoff`` did not make the release. The run
of de1e421 (started 04:32 UTC, 1 h 56 min) failed the slice's sign-off on the
removal check of ``cfg_rst_n`` in mode shift (-24.9 ps, fast) and the budget
check on the ``cfg_clk`` pin window at the slow corner (74.0 ps early against
60 ps). The run of 651748e (started 07:58 UTC, 1 h 34 min), which held the
fixes of both, failed the slice's ``record`` check (12 exceptions over 328
endpoints against the recorded 10 over 316) and the budget check on the
``dn_out`` minimum budget (guard -4.55 ps); every other step passed. A third
run, of 928c546, held the renewed record and a ``dn_out`` budget of -40 ps.
Its bank, rebuilt under that budget, failed its sign-off on setup (-9.2 ps,
``scan_out[6]``, slow), and the run was stopped after the slice layout. The
run of dc8657d (started 11:46 UTC, 1 h 36 min), with the budget back at
-15 ps and the layouts of 651748e, passed every step but the budget check,
which missed the ``dn_out`` budget by 4.55 ps.

The bank's flow then came to time hold between its two clocks and at its core
inputs as mode shift does, which let the bank close under a ``dn_out`` budget
of -40 ps, and the slice gained its input port buffers back and SLVT clock
gates (*Closure of clocks, budgets and port buffers*, section Release
corrections). A run of efd7998, started 18:11 UTC, was stopped during the
bank's sign-off, when ``make targets`` on the same layouts, run beside it,
failed its cells-by-role table on the slice's new ``port_buffer_0``, which no
role took. 6b92e9d holds that fix and nothing else beside efd7998. The bank
layout of this run is byte for byte that of the bank's record run
(``6_final.def``), and its slice layout that of the slice's record run (``6_final.def``), so the
recorded figures and those of this run come from the same layouts.

Sign-off excerpts
-----------------

``pb_bank``:

.. code-block:: text

   signoff 1.6d: pb_bank (block, asap7); logs in build/signoff/pb_bank.full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 308 s
   PASS  electrical   13 of 13 items passed, 308 s
   PASS  slack        36 of 36 items passed, 308 s
   PASS  corners      11 of 11 items passed, 308 s
   PASS  crossings    6 of 6 items passed, 369 s
   PASS  rtl          7 of 7 items passed, 390 s
   PASS  power        4 of 4 items passed, 450 s
   PASS  routing      6 of 6 items passed, 544 s
   PASS  macros       15 of 15 items passed, 569 s
   PASS  coverage     3 of 3 items passed, 569 s
   PASS  ir           2 of 2 items passed, 642 s
   PASS  bench        16 of 16 items passed, 666 s
   PASS  clocks       16 of 16 items passed, 674 s
   PASS  exceptions   3 of 3 items passed, 674 s
   PASS  constrained  19 of 19 items passed, 674 s
   PASS  sdc          23 of 23 items passed, 676 s
   PASS  drc          3 of 3 items passed, 847 s
   PASS  gatesim      24 of 24 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 1001 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_write_gbps=542.95 bench_read_gbps=542.95 bench_window_start_ns=730.35 bench_window_end_ns=2661.6 bench_read_latency_max_cycles=14 bench_read_latency_spread_cycles=0 synth_cells=15225 die_area_um2=17557 core_area_um2=16987 cell_area_um2=2567.3 wire_length_um=2.6466e+05 power_mw=56.343 period_ns=0.943 setup_slack_ns=0.017377 hold_slack_ns=0.004061 timed_endpoints=12374 exceptions=8 excepted_endpoints=1293 max_delays_ns=1.093
   SIGNOFF PASS pb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``pb_slice``:

.. code-block:: text

   signoff 1.6d: pb_slice (block, asap7); logs in build/signoff/pb_slice.full
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  crossings    7 of 7 items passed, 122 s
   PASS  macros       7 of 7 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  electrical   13 of 13 items passed, 393 s
   PASS  slack        42 of 42 items passed, 396 s
   PASS  corners      11 of 11 items passed, 399 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  rtl          7 of 7 items passed, 463 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  lvs          7 of 7 items passed, 562 s
   PASS  power        4 of 4 items passed, 594 s
   PASS  bench        16 of 16 items passed, 654 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  exceptions   3 of 3 items passed, 1089 s
   PASS  clocks       16 of 16 items passed, 1089 s
   PASS  constrained  19 of 19 items passed, 1089 s
   PASS  sdc          23 of 23 items passed, 1090 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  mutants      2 of 2 items passed, 1925 s
   PASS  drc          3 of 3 items passed, 3199 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_write_gbps=542.95 bench_read_gbps=542.95 bench_window_start_ns=730.35 bench_window_end_ns=2661.6 bench_read_latency_max_cycles=14 bench_read_latency_spread_cycles=0 synth_cells=34129 die_area_um2=1.653e+05 core_area_um2=1.6498e+05 cell_area_um2=7695.4 wire_length_um=5.9924e+05 power_mw=469.34 period_ns=0.943 setup_slack_ns=0.016385 hold_slack_ns=0.013546 timed_endpoints=59726 exceptions=12 excepted_endpoints=328 max_delays_ns=0.943
   SIGNOFF PASS pb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures against the previous runs
---------------------------------

The first closure's figures are those of the layouts of 4b59dd9 (*Slice
closure*); de1e421 is the first clean run, described above.

.. list-table::
   :header-rows: 1

   * - figure
     - 4b59dd9
     - de1e421
     - dc8657d
     - 6b92e9d
   * - bank placed cells, hold buffers
     - 22,461, 4,404
     - 20,915, 1,261
     - 20,915, 1,261
     - 22,051, 1,883
   * - bank setup, hold (sign-off)
     - +18.4 ps, +12.9 ps
     - +16.2 ps, +5.4 ps
     - +16.2 ps, +5.4 ps
     - +17.4 ps, +4.1 ps
   * - bank IR drop
     - 0.95%
     - 0.95%
     - 0.95%
     - 0.95%
   * - slice placed cells, hold buffers
     - 53,094, 9,520
     - 52,442, 10,564
     - 52,257, 10,434
     - 52,324, 11,140
   * - slice setup, hold (sign-off)
     - +12.1 ps, +4.3 ps
     - +21.2 ps, -24.9 ps (removal of ``cfg_rst_n``, shift)
     - +23.7 ps, +7.6 ps
     - +16.4 ps, +13.5 ps
   * - slice IR drop
     - 1.85%
     - 1.86%
     - 1.86%
     - 1.86%
   * - slice power
     - 466.7 mW
     - 469.0 mW
     - 469.0 mW
     - 469.3 mW
   * - slice ``clk`` arrival at its port registers (slow)
     - 622.0 ps
     - 645.9 ps
     - 642.4 ps
     - 626.3 ps
   * - ``cfg_clk`` against ``clk`` at the bank pins (slow, ``make budgets``)
     - not measured
     - -74.0 to +73.3 ps, missed
     - -46.3 to +108.0 ps
     - -38.8 to +118.0 ps
   * - flat setup top to bank (slow), hold inside the banks (fast)
     - +16.4 ps, +9.6 ps
     - +43.3 ps, +9.8 ps
     - +57.0 ps, +9.8 ps
     - +72.6 ps, +6.6 ps
   * - memory clock pins against the bank's registers (slow)
     - +66.4 to +71.7 ps
     - -27.7 to -7.6 ps
     - -27.7 to -7.6 ps
     - -27.6 to -7.4 ps
   * - worst up-bus feedthrough per bank (slow, flat)
     - 114.3 to 147.9 ps
     - 118.3 to 144.0 ps
     - 118.3 to 146.4 ps
     - 117.0 to 146.8 ps
   * - chip cells without taps, tie cells, fill and decap
     - 231,310
     - 218,290
     - 218,105
     - 227,261
   * - SLVT share, chip
     - 12.2%
     - 11.8%
     - 11.7%
     - 16.0%
   * - mutants, slice and bank (all, control)
     - 27/30, 16/20 and 26/30, 16/20
     - 30/30, 19/20 and 27/30, 17/20 (release bars)
     - 30/30, 19/20 and 27/30, 17/20 (release bars)
     - 30/30, 19/20 and 27/30, 17/20 (release bars)

What was not run or not checked
-------------------------------

- Sign-off's DRC ran on 342 of the slice's 1,710 windows and on a sample of
  the bank's; the other windows were not checked.
- The SRAMs have typical views only, derated by 10% at both corners; every
  figure through them is an estimate.
- ``make timer-agreement`` and ``make model`` are not part of ``make signoff``
  and were not run on the release layouts.
- The memory clock and feedthrough steps measure and do not judge: two of the
  bank's memory clock pins are 7.4 and 11.8 ps ahead of its registers at the
  slow corner, short of the plan's 15 ps, and the worst up-bus feedthrough is
  146.8 ps (``u_bank_4``) against its 150 ps bound.
