Release 1.0
===========

Release 1.0 is not made. This record is of the last run meant to make it:
``make signoff`` on a clean clone of dc8657d, with an empty ``HOME`` and a
fresh ``build/`` folder, on this machine (15 cores, 47 GB), started at
11:46:06 UTC on 2026-12-23.

.. code-block:: sh

   git clone REPO release && cd release
   env -i PATH=$PATH HOME=$(mktemp -d) FLOW_HOME=/opt/orfs/flow PDK_ROOT=$PDK_ROOT make signoff

``make signoff`` runs its steps in order, each even after a failure, and
fails if any step did. Both sign-offs ran with ``--release``: every check,
nothing open, and the release bars (the bank's own bench is not counted
towards its mutants there).

.. list-table::
   :header-rows: 1

The whole run took 96m32.243s (1 h 36 min 32 s, ended 13:22:39 UTC). The steps that failed: ``budgets``. Both levels ended in SIGNOFF PASS at the release bars,
with nothing open. The budgets step failed one of its seven checks: the bank's
``dn_out`` minimum budget of -15 ps against the -19.55 ps that the slice
allows (guard -4.55 ps, ``dn_out_lr_ptr1[10]`` of ``u_bank_4``). Every other
check of that step passed, the ``cfg_clk`` pin window among them (-46.3 to
+108.0 ps slow, -31.8 to +53.0 ps fast, against -60 to +120 ps). Because one
project check failed, release 1.0 is not made, and the miss is listed in
``signoff/pending``. Local continuous integration (``bash .ci/run`` on a clean
clone of dc8657d, empty ``HOME``) passed 9 of 9 steps in 9 min 55 s.

Earlier runs
------------

Three earlier clean runs of ``make signoff`` did not make the release. The run
of de1e421 (started 04:32 UTC, 1 h 56 min) failed the slice's sign-off on the
removal check of ``cfg_rst_n`` in mode shift (-24.9 ps, fast) and the budget
check on the ``cfg_clk`` pin window at the slow corner (74.0 ps early against
60 ps). The run of 651748e (started 07:58 UTC, 1 h 34 min), which held the
fixes of both, failed the slice's ``record`` check (12 exceptions over 328
endpoints against the recorded 10 over 316) and the budget check on the
``dn_out`` minimum budget (guard -4.55 ps); every other step passed. The
causes and fixes are in *Closure of clocks, budgets and port buffers*, section
Release corrections. A third run, of 928c546, held the renewed record and a
``dn_out`` budget of -40 ps. Its bank, rebuilt under that budget, failed its
sign-off on setup (-9.2 ps, ``scan_out[6]``, slow), and the run was stopped
after the slice layout. The budget went back to -15 ps in dc8657d, whose
layouts are those of 651748e; dc8657d differs from 651748e only in the
recorded figures and documents.

Sign-off excerpts
-----------------

``pb_bank``:

.. code-block:: text

   signoff 1.6d: pb_bank (block, asap7); logs in build/signoff/pb_bank.full
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 14 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  lvs          7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  slack        36 of 36 items passed, 120 s
   PASS  electrical   13 of 13 items passed, 120 s
   PASS  corners      11 of 11 items passed, 120 s
   PASS  routing      6 of 6 items passed, 152 s
   PASS  crossings    6 of 6 items passed, 177 s
   PASS  rtl          7 of 7 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  power        4 of 4 items passed, 427 s
   PASS  bench        16 of 16 items passed, 460 s
   PASS  clocks       16 of 16 items passed, 492 s
   PASS  macros       15 of 15 items passed, 492 s
   PASS  exceptions   3 of 3 items passed, 492 s
   PASS  constrained  19 of 19 items passed, 492 s
   PASS  sdc          23 of 23 items passed, 494 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  gatesim      24 of 24 items passed, 624 s
   PASS  drc          3 of 3 items passed, 629 s
   PASS  mutants      2 of 2 items passed, 731 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_write_gbps=542.95 bench_read_gbps=542.95 bench_window_start_ns=730.35 bench_window_end_ns=2661.6 bench_read_latency_max_cycles=14 bench_read_latency_spread_cycles=0 synth_cells=15225 die_area_um2=17557 core_area_um2=16987 cell_area_um2=2493.3 wire_length_um=2.5882e+05 power_mw=56.253 period_ns=0.943 setup_slack_ns=0.016177 hold_slack_ns=0.005393 timed_endpoints=12374 exceptions=8 excepted_endpoints=1293 max_delays_ns=1.093
   SIGNOFF PASS pb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``pb_slice``:

.. code-block:: text

   signoff 1.6d: pb_slice (block, asap7); logs in build/signoff/pb_slice.full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  crossings    7 of 7 items passed, 207 s
   PASS  macros       7 of 7 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        42 of 42 items passed, 265 s
   PASS  corners      11 of 11 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  rtl          7 of 7 items passed, 346 s
   PASS  bench        16 of 16 items passed, 385 s
   PASS  routing      6 of 6 items passed, 423 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  power        4 of 4 items passed, 623 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  clocks       16 of 16 items passed, 943 s
   PASS  constrained  19 of 19 items passed, 944 s
   PASS  exceptions   3 of 3 items passed, 944 s
   PASS  sdc          23 of 23 items passed, 944 s
   PASS  gatesim      24 of 24 items passed, 979 s
   PASS  mutants      2 of 2 items passed, 1854 s
   PASS  drc          3 of 3 items passed, 2614 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_write_gbps=542.95 bench_read_gbps=542.95 bench_window_start_ns=730.35 bench_window_end_ns=2661.6 bench_read_latency_max_cycles=14 bench_read_latency_spread_cycles=0 synth_cells=34047 die_area_um2=1.653e+05 core_area_um2=1.6498e+05 cell_area_um2=7709.9 wire_length_um=6.3475e+05 power_mw=468.96 period_ns=0.943 setup_slack_ns=0.023657 hold_slack_ns=0.007582 timed_endpoints=59726 exceptions=12 excepted_endpoints=328 max_delays_ns=0.943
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
   * - bank placed cells, hold buffers
     - 22,461, 4,404
     - 20,915, 1,261
     - 20,915, 1,261
   * - bank setup, hold (sign-off)
     - +18.4 ps, +12.9 ps
     - +16.2 ps, +5.4 ps
     - +16.2 ps, +5.4 ps
   * - bank IR drop
     - 0.95%
     - 0.95%
     - 0.95%
   * - slice placed cells, hold buffers
     - 53,094, 9,520
     - 52,442, 10,564
     - 52,257, 10,434
   * - slice setup, hold (sign-off)
     - +12.1 ps, +4.3 ps
     - +21.2 ps, -24.9 ps (removal of ``cfg_rst_n``, shift)
     - +23.7 ps, +7.6 ps
   * - slice IR drop
     - 1.85%
     - 1.86%
     - 1.86%
   * - slice power
     - 466.7 mW
     - 469.0 mW
     - 469.0 mW
   * - slice ``clk`` arrival at its port registers (slow)
     - 622.0 ps
     - 645.9 ps
     - 642.4 ps
   * - ``cfg_clk`` against ``clk`` at the bank pins (slow, ``make budgets``)
     - not measured
     - -74.0 to +73.3 ps, missed
     - -46.3 to +108.0 ps
   * - flat setup top to bank (slow), hold inside the banks (fast)
     - +16.4 ps, +9.6 ps
     - +43.3 ps, +9.8 ps
     - +57.0 ps, +9.8 ps
   * - memory clock pins against the bank's registers (slow)
     - +66.4 to +71.7 ps
     - -27.7 to -7.6 ps
     - -27.7 to -7.6 ps
   * - worst up-bus feedthrough per bank (slow, flat)
     - 114.3 to 147.9 ps
     - 118.3 to 144.0 ps
     - 118.3 to 146.4 ps
   * - chip cells without taps, tie cells, fill and decap
     - 231,310
     - 218,290
     - 218,105
   * - SLVT share, chip
     - 12.2%
     - 11.8%
     - 11.7%
   * - mutants, slice and bank (all, control)
     - 27/30, 16/20 and 26/30, 16/20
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
- The memory clock and feedthrough steps measure and do not judge: three of
  the bank's memory clock pins are 7.6 to 12.8 ps ahead of its registers at the
  slow corner, short of the plan's 15 ps, and the worst up-bus feedthrough is
  146.4 ps against its 150 ps bound.
