Bank first route
================

These two runs took the bank from placement to GDS and through a full
sign-off each. Global routing left no overflow beyond the router's adjusted
capacity, with free tracks at every crowded edge, and detailed routing ended
with no violation. Each stage took under ten seconds and under 1 GB on four
threads.

First run
---------

The flow's final report gave +27.7 ps of setup and +9.8 ps of hold slack, with
23,240 cells including taps at 54.4% utilization. Sign-off met setup and hold
in mode ``func`` at every corner, and failed on three causes.

.. code-block:: text

   fail hold/shift/SS: -0.049253 ns (at least 0), u_node.settings_hold[0]$_DFFE_PP_/QN
        to u_node.settings_core[0]$_DFFE_PP_/D; 22 of 5046 endpoints miss
   fail port_skew/func/SS/clk: 0.048414 ns (at most 0.04715),
        u_link.lr_valid$_SDFF_PP0_/CLK at 0.2698, mean 0.2214
   error run: ... Cannot add cell `\clkbuf_macro_0' because a signal with the same
        name was already created

- The functional constraints drop hold between ``clk`` and ``cfg_clk``, so the
  flow never repaired the ring node's crossings, which mode ``shift`` times as
  one clock. The flow's constraints now take back the hold side of those
  exceptions.
- The seven memory clock buffers all hung on the parent net of one leaf, whose
  other leaves came out 50 ps late. They now hang on a trunk buffer among the
  pins, fed from two levels above that leaf.
- Instances and nets that the flow added shared their names, which a netlist
  reader refuses. The nets now carry their own suffixes.

Second run
----------

With scan_en free in the flow's constraints, timing repair took it for a hold
path and strung delay cells along its tree (19 cells deep at some scan
enables), which the floorplan check failed. The flow now sets a false path
from ``scan_en``, strips delay cells from the old tree as well, and keeps its
own tree's buffers from repair.

The flow's final report gave +24.2 ps of setup and +10.5 ps of hold slack, with
23,592 cells including taps at 54.7% utilization. Sign-off met slack at every
corner in both modes and passed the clock checks, and failed on these causes.

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold11455/Y 0.3496 ns (at most 0.32)
   fail latch: 16 latches not listed under [[allow]] what = "latch"
   fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   fail macros: 1 of 777 macro inputs differ from the synthesised netlist:
        u_link.u_links.u_macro/wdata_in[63]

- A hold buffer drove 32 mask pins of the link memory. Design repair now runs
  again after global routing, behind the hold buffers.
- The lock-up latches are listed under ``[[allow]]``.
- The tie net of the scan outputs kept the name ``scan_out[0]`` after the
  port left it, so a netlist reader joined it to the port's bit and thus to
  the last lock-up latch of chain 0. The stitch hook now renames that net.
- The ring node's handshakes and the scan outputs' crossing are listed under
  ``[[crossing]]``.
