Netlist simulations
===================

The scan shift, reset and read latency simulations (``make netlist-sim``) were
run on the routed netlists (``6_final.v``) of both levels from layout runs of
the working tree after 465a5a0, in which the layout flows stitch the scan
chains. The simulations run without timing, and the SRAMs are the project's
behavioural models. The whole target took 59 s and 0.8 GB.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run time
   * - ``scan-bank``
     - pass: 8 chains of 268 or 269 flops, 2 lock-up latches each, all 2,150
       flops on a chain, every chain as traced in all three clock cases
     - 3 s
   * - ``scan-slice``
     - pass: 16 chains of 1,734 to 1,738 flops, 10 lock-up latches each, all
       27,790 flops on a chain, every chain as traced in all three clock cases
     - 14 s
   * - ``reset-x-bank``
     - pass: no unknown in 5,435 output samples over 300 cycles
     - 0.4 s
   * - ``reset-x-slice``
     - pass: no unknown in 2,135 output samples over 300 cycles
     - 2 s
   * - ``latency-flat``
     - pass: 14 cycles for every bank, in the testbench and the monitor, with
       ``BENCH PASS``
     - 3 s
   * - ``netlist-faults``
     - pass: all six bad inputs failed as expected
     - 45 s

Each slice chain runs through 661 or 662 top flops, of which 3 or 4 are on
``cfg_clk``, and then through one chain of each of the four banks of its
column. Chains with an odd number of flops return the pattern inverted.

.. list-table::
   :header-rows: 1

   * - bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - read latency, cycles
     - 14
     - 14
     - 14
     - 14
     - 14
     - 14
     - 14
     - 14

On the placed slice before its chains were stitched, ``scan-slice`` failed
because 10,590 top flops were on no chain, while the bank segments of all 16
chains shifted correctly. The other checks gave the same results on the
placed netlists of both levels and on the slice after its clock tree.

The bank's read flags ``dn_out_rd_corr`` and ``dn_out_rd_uncorr`` are unknown
after reset until the first read, as the station register loads them with the
read data. They are not counted as control outputs. With the ring reset never
asserted, the slice's control outputs were still known during the 300 idle
cycles, so only a missing core reset is shown to fail at the slice level.

Not run: the final netlists that sign-off writes, and any simulation with
cell or wire delays.
