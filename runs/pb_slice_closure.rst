Slice closure
=============

The slice's first full sign-off (*Slice sign-off*) left its IR drop, a
scan-enable slew and the equivalence of the banks' scan inputs open, and it
was stopped before DRC. This record covers the runs that closed them, in the
order in which they were made. Each slice run starts from the netlist or the
stage that changed, and every figure names the run that gave it.

Power grid
----------

The old mesh had one 1.6 um strap of each rail every 20 um on M8 and every
40 um on M9. M9 has 0.4 ohm a square and a width limit of 2 um, so a strap
40 um long between two bumps drops about 10 mV at the banks' current. The new
mesh takes a 1.5 um strap of each rail every 5 um on both layers, which carry
no signals, the M7 straps over the banks come every 5.4 um instead of 10.8, and
each bump's 16 um pad lands on the three straps of its rail under it. The bump
grid stays at 40 um for each rail. The IR check alone on the first layout with
the new mesh read the following.

.. list-table::
   :header-rows: 1

   * - rail
     - old mesh
     - new mesh
   * - VDD
     - 3.52 %
     - 1.83 %
   * - VSS
     - 4.71 %
     - 1.85 %

The worst nodes are still the banks' own: the analysis hangs each bank's
56 mW on its M6 pins along the bank's middle, so the drop there is some 9 mV
above that of the strip's cells.

Scan order and scan enable
--------------------------

The stitch had fed each column's row 0 bank from the top segment, which left
16 bank scan inputs unlike the RTL, and sign-off's ``equiv`` and ``rtl`` failed
on them. A chain now enters the row 0 bank straight from its ``scan_in`` port,
passes the column and returns from row 3 to its top segment, whose last
lock-up latch drives ``scan_out``. The root net of the ``scan_en`` tree is
left to design repair, which put repeaters on it. On the next layout both
checks passed, ``electrical`` passed with no slew over its limit, and the
shift simulation of all 16 chains passed with ``cfg_clk`` at 0 and +-300 ps.

Bank views and the clock trees
------------------------------

The target check (*Target check*) found the banks' ``clk`` registers up to
64.9 ps after the top's. The bank views had been timed without the wires of
the extraction, which put the bank's insertion at about 125 ps. With the
extraction read back the slow view gives 210.4 ps at the bank's port
registers, and its latest sink is an SRAM clock pin about 80 ps later. The
tree builder balances a bank pin against that latest sink, so the top's tree
grew from 575 to 655 ps and the banks came out early. After the tree, delay
buffers now bring each bank's ``clk`` pin to the top's port-register arrival
less 210.4 ps, and each ``cfg_clk`` pin to its bank's ``clk`` pin.

With the longer tree the eight ingress clock gates, each over one word's 512
bits along the whole south edge, sat 300 ps above their registers, and their
enables from ``wr_valid`` missed by up to 27.8 ps. The RTL now gates each word
in four parts of 128 bits (9e69a8f), and the enables meet.

Routed repair
-------------

The next sign-off missed setup by 24.2 ps at the slow corner in func mode, on
ten endpoints from ``sch_valid`` into the read sequencer, behind hold buffers
that the input's zero hold budget calls for. The route stage now repairs the
routed design on its extraction and routes each round's changes. The router
read -21.6 ps before and +9.2 ps after three rounds, with no routing
violations. Flat timing of that layout then found shift-mode hold misses of up
to 23.3 ps at the fast corner inside the banks, from their settings registers
(``cfg_clk``) into their core copies (``clk``), because the ``cfg_clk`` tree
reached the banks about 80 ps before the ``clk`` tree. The ``cfg_clk`` pins
now follow the ``clk`` pins.

The bank's RTL did not change, but its sign-off report names the top's
sources, so the bank's full sign-off was run again (SIGNOFF PASS, 27 checks,
13 minutes) before the slice's.

Final sign-off
--------------

The slice's full sign-off on the layouts of 4b59dd9, with the bank's
sign-off of the same commit, ended in SIGNOFF PASS after 52 minutes, six
checks at a time. Its DRC alone took 51 minutes on 342 of the die's 1,710
windows of 10 um. Excerpt:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 208 s
   PASS  crossings    7 of 7 items passed, 280 s
   PASS  electrical   13 of 13 items passed, 283 s
   PASS  slack        45 of 45 items passed, 286 s
   PASS  rtl          7 of 7 items passed, 506 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 2510 s
   PASS  drc          3 of 3 items passed, 3094 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (29cecc6)
     - final sign-off (4b59dd9)
   * - setup slack
     - +24.5 ps, with views without wires
     - +12.1 ps
   * - hold slack
     - +12.2 ps
     - +4.3 ps
   * - IR drop, VDD and VSS
     - 3.52% and 4.71%
     - 1.83% and 1.85%
   * - scan_en trunk slew
     - 2.27 ns
     - within 0.32 ns
   * - equiv and rtl
     - 16 bank scan inputs differ
     - pass
   * - DRC
     - not run
     - pass
   * - power
     - 467 mW
     - 467 mW
   * - top cells
     - 58,173 with taps
     - 53,094 without taps and fill

The hold margin is thin. The figures of both runs are in ``runs/signoff.csv``.

