Release 1.0
===========

Release 1.0 is not made. This record is of the run meant to make it:
``make signoff`` on a clean clone of de1e421, with an empty ``HOME`` and a fresh ``build/`` folder, on this machine
(15 cores, 47 GB), started at 04:32 UTC on 2026-12-23.

.. code-block:: sh

   git clone REPO release && cd release
   env -i PATH=$PATH HOME=$(mktemp -d) FLOW_HOME=/opt/orfs/flow PDK_ROOT=$PDK_ROOT make signoff

Two steps failed. The slice's sign-off failed ``slack`` and ``record`` on one
figure, the removal check of ``cfg_rst_n`` into ``u_ring_core_reset.stage_1``
in mode ``shift`` (-17.7 ps typical, -24.9 ps fast), which the functional
constraints leave out. Commit 11c55e0 leaves it out in mode ``shift`` too;
``signoff run signoff/pb_slice.toml --only slack`` on the same layouts then
passed 42 of 42 items (setup +21.2 ps, hold +5.2 ps). The next commit bounds
the resets by one core period in mode ``shift`` as in mode ``func``, which the
early check asks for; it was checked by the early sign-off alone. The full
sign-off and ``make signoff`` were not run again. The budget check missed the window of
the ``cfg_clk`` pin in mode ``shift`` at the slow corner: 74.0 ps before the
``clk`` pin of ``u_bank_2`` against the bank's 60 ps (listed in
``signoff/pending``).

``make signoff`` runs its steps in order, each even after a failure, and
fails if any step did. Both sign-offs ran with ``--release``: every check,
nothing open, and the release bars (the bank's own bench is not counted
towards its mutants there).

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - result
   * - ``bank-route``
     - 04:32:05
     - passed
   * - ``bank-signoff``
     - 04:34:04
     - passed
   * - ``slice-route``
     - 04:48:11
     - passed
   * - ``bumps-check``
     - 04:51:40
     - passed
   * - ``slice-signoff``
     - 04:51:40
     - failed
   * - ``handoff``
     - 05:42:37
     - passed
   * - ``netlist-sim``
     - 05:55:09
     - passed
   * - ``flat-timing``
     - 05:56:19
     - passed
   * - ``budgets``
     - 06:14:43
     - failed
   * - ``memory-clock``
     - 06:21:41
     - passed
   * - ``feedthrough``
     - 06:22:49
     - passed
   * - ``targets``
     - 06:27:05
     - passed
   * - ``bus-plan``
     - 06:27:47
     - passed

The whole run took 115m57.585s (ended 06:28:03 UTC). Local continuous integration (``bash .ci/run``
on a clean clone of de1e421, empty ``HOME``) passed 9 of 9 steps in 11 min
16 s.

Sign-off excerpts
-----------------

``pb_bank``:

.. code-block:: text

   signoff 1.6d: pb_bank (block, asap7); logs in build/signoff/pb_bank.full
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  crossings    6 of 6 items passed, 225 s
   PASS  routing      6 of 6 items passed, 274 s
   PASS  power        4 of 4 items passed, 335 s
   PASS  macros       15 of 15 items passed, 374 s
   PASS  ir           2 of 2 items passed, 393 s
   PASS  bench        16 of 16 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 415 s
   PASS  electrical   13 of 13 items passed, 415 s
   PASS  slack        36 of 36 items passed, 415 s
   PASS  corners      11 of 11 items passed, 415 s
   PASS  rtl          7 of 7 items passed, 617 s
   PASS  coverage     3 of 3 items passed, 631 s
   PASS  gatesim      24 of 24 items passed, 714 s
   PASS  drc          3 of 3 items passed, 734 s
   PASS  clocks       16 of 16 items passed, 742 s
   PASS  exceptions   3 of 3 items passed, 742 s
   PASS  constrained  19 of 19 items passed, 742 s
   PASS  sdc          23 of 23 items passed, 744 s
   PASS  mutants      2 of 2 items passed, 843 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``pb_slice``:

.. code-block:: text

   signoff 1.6d: pb_slice (block, asap7); logs in build/signoff/pb_slice.full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  crossings    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  macros       7 of 7 items passed, 248 s
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  electrical   13 of 13 items passed, 310 s
   FAIL  slack        43 of 45 items passed, 316 s
           fail removal/shift/TT: -0.017654 ns (at least 0), cfg_rst_n to u_ring_core_reset.stage_1$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 0.02593 ns in all
           fail removal/shift/FF: -0.02491 ns (at least 0), cfg_rst_n to u_ring_core_reset.stage_1$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 0.04358 ns in all
   PASS  corners      11 of 11 items passed, 321 s
   PASS  coverage     3 of 3 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 554 s
   PASS  bench        16 of 16 items passed, 587 s
   PASS  power        4 of 4 items passed, 642 s
   PASS  routing      6 of 6 items passed, 714 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  rtl          7 of 7 items passed, 820 s
   PASS  exceptions   3 of 3 items passed, 890 s
   PASS  constrained  19 of 19 items passed, 890 s
   PASS  clocks       16 of 16 items passed, 890 s
   PASS  sdc          23 of 23 items passed, 891 s
   PASS  gatesim      24 of 24 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 3048 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       20 of 21 items passed, 0 s
           fail hold_slack_ns: -0.02491, recorded as 0.007715 (within 0.0189)
   SIGNOFF FAIL pb_slice (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Figures against the previous run
--------------------------------

The previous full run is the sign-off of the layouts of 4b59dd9 (*Slice
closure*). The changes between them are described in *Closure of clocks,
budgets and port buffers*.

.. list-table::
   :header-rows: 1

   * - figure
     - 4b59dd9
     - release 1.0
   * - bank placed cells, hold buffers
     - 22,461, 4,404
     - 20,915, 1,261
   * - bank setup, hold (sign-off)
     - +18.4 ps, +12.9 ps
     - +16.2 ps, +5.4 ps
   * - bank IR drop
     - 0.95%
     - 0.95%
   * - slice placed cells, hold buffers
     - 53,094, 9,520
     - 52,442, 10,564
   * - slice setup, hold (sign-off)
     - +12.1 ps, +4.3 ps
     - +21.2 ps, -24.9 ps (removal of ``cfg_rst_n``, shift); +5.2 ps under 11c55e0
   * - slice IR drop
     - 1.85%
     - 1.86%
   * - slice power
     - 466.7 mW
     - 469.0 mW
   * - slice ``clk`` arrival at its registers (slow)
     - 622.0 ps
     - 645.9 ps
   * - flat setup top to bank (slow), hold inside the banks (fast)
     - +16.4 ps, +9.6 ps
     - +43.3 ps, +9.8 ps
   * - memory clock pins against the bank's registers (slow)
     - +66.4 to +71.7 ps
     - -27.7 to -7.6 ps
   * - worst up-bus feedthrough per bank (slow, flat)
     - 114.3 to 147.9 ps
     - 118.3 to 144.0 ps
   * - chip cells without taps, tie cells, fill and decap
     - 231,310
     - 218,290
   * - SLVT share, chip
     - 12.2%
     - 11.8%
   * - mutants, slice and bank (all, control)
     - 27/30, 16/20 and 26/30, 16/20
     - 30/30, 19/20 and 27/30, 17/20 (release bars)

What was not run or not checked
-------------------------------

- Sign-off's DRC ran on 342 of the slice's 1,710 windows and on a sample of
  the bank's; the other windows were not checked.
- The SRAMs have typical views only, derated by 10% at both corners; every
  figure through them is an estimate.
- ``make timer-agreement`` and ``make model`` are not part of ``make signoff``
  and were not run on the release layouts.
