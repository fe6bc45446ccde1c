Clock trees of release 1.0
==========================

This record takes apart the clock trees of the release 1.0 layouts, as the
first step of a clock tree redesign. It gives the bank's ``clk`` tree level by
level, the slice's ``clk`` and ``cfg_clk`` trees from their roots to the strip
and to the bank pins, the causes of the hold buffers at both levels and the
slice's power by class of cell. Nothing in the design was changed.

The layouts are those of commit b50f839, whose design is byte for byte that of
release commit 6b92e9d. They were built again on this machine on 2026-12-23
with ``make bank-route`` and ``make slice-route`` in a checkout of that
commit, and the figures below were taken from that checkout's ``build/`` on
the same day, with the scripts that this record adds.

How the figures were made
-------------------------

``scripts/clock_tree_report.tcl`` reads a final database in the router, with
its extracted parasitics (``6_final.spef``), one corner's libraries and the
flow's own constraints (``flow/pb_bank/flow.sdc`` or ``flow/pb_slice/flow.sdc``
on top of the functional constraints), with propagated clocks. With
``CLOCK_PART=tree`` it walks each clock from its port through buffers and clock
gates and prints every level, the clock gates, the memory taps, the stages of
the paths to a typical, the latest and the earliest register, and at the slice
the branch points, the strip registers and the trunk to each bank pin. With
``CLOCK_PART=hold`` it finds the worst hold path through each hold buffer and
writes one row a buffer, which ``scripts/clock_tree_tables.py`` sums by class.
``scripts/power_split.py`` sums the per-instance table of the sign-off power
check by class of cell. ``$ROUTER`` below is the router's executable, which
tools/ names.

.. code-block:: sh

   # bank tree, slow corner
   BANK_SDC=constraints/pb_bank_func.sdc CLOCK_TOP=pb_bank CLOCK_CORNER=SS CLOCK_PART=tree \
     CLOCK_DB=build/pb_bank/results/asap7/pb_bank/base/6_final.odb \
     CLOCK_SPEF=build/pb_bank/results/asap7/pb_bank/base/6_final.spef \
     CLOCK_SDC=flow/pb_bank/flow.sdc $ROUTER -exit -threads 2 scripts/clock_tree_report.tcl

   # slice trees, slow corner
   SLICE_SDC=constraints/pb_slice_func.sdc CLOCK_TOP=pb_slice CLOCK_CORNER=SS CLOCK_PART=tree \
     CLOCK_DB=build/pb_slice/results/asap7/pb_slice/base/6_final.odb \
     CLOCK_SPEF=build/pb_slice/results/asap7/pb_slice/base/6_final.spef \
     CLOCK_BANK_LIB=build/pb_slice/bank/pb_bank_slow.lib \
     CLOCK_SDC=flow/pb_slice/flow.sdc $ROUTER -exit -threads 2 scripts/clock_tree_report.tcl

   # hold buffers, fast corner: the same with CLOCK_CORNER=FF CLOCK_PART=hold,
   # pb_bank_fast.lib at the slice, CLOCK_HOLD_TABLE=bank_hold_FF.tsv or slice_hold_FF.tsv
   # and CLOCK_SEED=1 CLOCK_SAMPLE=200 (the defaults)
   python3 scripts/clock_tree_tables.py bank_hold_FF.tsv

   # power
   signoff run signoff/pb_bank.toml --only power --out build/signoff/pb_bank.full -j 2
   signoff run signoff/pb_slice.toml --only power --out build/signoff/pb_slice.full -j 2
   python3 scripts/power_split.py build/signoff/pb_bank.full/power/instances.tsv

Arrivals are late arrivals of the rising edge at the slow corner, with the
5 % late derate of the constraints, unless a table says otherwise. Wire is the
routed length of each net in the final database, summed over whole nets.

Bank clock tree
---------------

The bank's ``clk`` reaches 2,052 registers and seven memory clock pins through
116 tree buffers, two clock gates, seven memory taps and seven memory pin
buffers. Each clock gate heads a subtree of its own, so the gated registers sit
one level deeper than the others.

.. list-table:: Bank ``clk`` by level (``CLOCK_PART=tree``, bank, SS)
   :header-rows: 1

   * - level
     - tree cells
     - memory cells
     - sinks on its nets
     - tree wire (um)
     - memory wire (um)
   * - 0 (port)
     -
     -
     -
     - 1.8
     -
   * - 1
     - BUFx12f 1
     -
     -
     - 52.1
     -
   * - 2
     - BUFx12f 1
     - 3 taps (BUFx4f)
     -
     - 95.9
     - 504.8
   * - 3
     - BUFx5 1, BUFx8 1, ICGx1 (SLVT) 2
     - 4 taps (BUFx4f), 3 pin buffers (BUFx6f)
     - 3 memories
     - 132.7
     - 338.3
   * - 4
     - BUFx6f 4, BUFx10 2, BUFx12 1, BUFx16f 1
     - 4 pin buffers (BUFx6f)
     - 4 memories
     - 491.9
     - 22.7
   * - 5
     - BUFx8 41, BUFx12f 7, BUFx12 4, BUFx10 3
     -
     - 1,009 registers
     - 1,606.9
     -
   * - 6
     - BUFx10 16, BUFx8 21, BUFx16f 4, BUFx24 3, BUFx12 2, BUFx12f 2, BUFx6f 1
     -
     - 1,043 registers
     - 1,428.1
     -

The tree wire comes to 3,809 um and the memory wire to 866 um. Both clock gates
hang on ``clkbuf_leaf_0_clk`` at (78.6, 50.4) um, the second buffer from the
port, at level 3. ``u_station.u_rd_gate.u_icg`` stands at (70.1, 32.0) um and
clocks 514 registers, and ``u_command.u_wr_gate.u_icg`` stands at (79.3, 89.2)
um and clocks 529. The other 1,009 registers are reached through ``BUFx5`` and
``BUFx8`` cells on the same leaf.

The memory taps sit on the trunk, not among the pins. Three taps
(``clkbuf_macro_tap_2``, ``_4``, ``_5``) stand beside the root buffer at
y = 1.8 um and drive 164 to 175 um of wire each to pin buffers at y = 117 um.
The other four (``_0``, ``_1``, ``_3``, ``_6``) stand beside ``clkbuf_leaf_0_clk``
at y = 50 um and drive 71 to 100 um each. The memory pins see the clock at
205.2 to 231.6 ps, 20 to 47 ps ahead of the registers' mean of 252.1 ps.

The registers see the clock at 246.0 to 264.1 ps. The tree builder's own
report, 236.7 to 244.0 ps, was made with estimated wires and without the
derate. The latency comes from six stages of about 40 ps each, with little wire
between them.

.. list-table:: Stages to a typical and to the latest register (bank, SS)
   :header-rows: 1

   * - stage
     - cell
     - at (um)
     - wire (ps)
     - cell (ps)
     - out at (ps)
   * - 1
     - ``clkbuf_0_clk`` BUFx12f
     - (77.5, 1.5)
     - 9.4
     - 31.7
     - 41.1
   * - 2
     - ``clkbuf_leaf_0_clk`` BUFx12f
     - (78.6, 50.4)
     - 6.2
     - 39.8
     - 87.1
   * - 3
     - ``u_command.u_wr_gate.u_icg`` ICGx1
     - (79.3, 89.2)
     - 4.9
     - 23.2
     - 115.2
   * - 4
     - ``clkbuf_0__02792_`` BUFx16f
     - (79.9, 89.0)
     - 0.2
     - 43.4
     - 158.8
   * - 5, typical
     - ``clkbuf_2_1__f__02792_`` BUFx12f
     - (72.4, 80.3)
     - 4.9
     - 40.4
     - 204.0
   * - 6, typical
     - ``clkbuf_leaf_7__02792_`` BUFx6f, 21 sinks
     - (56.5, 76.3)
     - 3.3
     - 41.8
     - 249.2, register 251.0
   * - 5, latest
     - ``clkbuf_2_0__f__02792_`` BUFx12f
     - (30.3, 86.8)
     - 7.8
     - 43.0
     - 209.6
   * - 6, latest
     - ``clkbuf_leaf_1__02792_`` BUFx10, 28 sinks
     - (31.1, 99.2)
     - 3.0
     - 48.7
     - 261.2, register 264.1

The first wire figure includes the port's driving cell. Cells take 220 ps of
the 251 ps and wires 31 ps. Two stages carry the clock from the south edge to
the middle of the bank before the gates, and each gate's subtree then spans
most of the bank with three more buffers (the write gate's latest leaf is 48 um
west of the gate). The ungated registers have five buffers and no gate. Each
buffer at about 40 ps sets the pace, so the latency is about six times that.
The bank's ``cfg_clk`` has two levels (six buffers) and reaches its 114
registers at 92.4 to 97.5 ps.

Slice clock trees
-----------------

The slice is 294.6 x 561.1 um. The strip fills y = 0 to 54 um, and the banks
stand at x = 0 and 149.9 um in rows starting at y = 54.0, 181.4, 308.9 and
436.3 um, with channels of about 6 um between them. Both clock roots stand at
the south edge near x = 290 um, beside their ports.

The tree builder treats the eight bank pins as sinks alongside the strip
registers, so each tree is centred on the whole slice. The ``clk`` trunk climbs
from the port in the strip to a branch point in the channel between bank rows 1
and 2, and the branch that serves the strip comes all the way down again.

.. list-table:: ``clk`` root and branch points (slice, SS)
   :header-rows: 1

   * - cell
     - level
     - at (um)
     - out at (ps)
     - role
   * - ``clkbuf_0_clk`` BUFx24
     - 1
     - (288.9, 0.7)
     - 48.8
     - root, beside the port
   * - ``clkbuf_1_0_0_clk`` BUFx12f
     - 2
     - (230.4, 53.3)
     - 101.4
     - trunk, top of the strip
   * - ``clkbuf_2_0_0_clk`` BUFx16f
     - 3
     - (229.1, 180.8)
     - 161.8
     - trunk, channel above row 0
   * - ``clkbuf_3_0_0_clk`` BUFx12f
     - 4
     - (210.2, 303.9)
     - 227.0
     - first branch, channel above row 1
   * - ``clkbuf_4_0_0_clk`` BUFx12f
     - 5
     - (207.5, 180.8)
     - 286.5
     - strip branch, back down
   * - ``clkbuf_5_0_0_clk`` BUFx12f
     - 6
     - (207.9, 53.3)
     - 344.8
     - strip branch, back at the strip
   * - ``clkbuf_4_1_0_clk`` BUFx24
     - 5
     - (167.1, 304.4)
     - 281.0
     - bank branch
   * - ``clkbuf_5_1_0_clk`` BUFx24
     - 6
     - (151.4, 431.6)
     - 352.5
     - bank branch, rows 2 and 3
   * - ``clkbuf_5_2_0_clk`` BUFx12f
     - 6
     - (165.4, 303.9)
     - (not traced)
     - bank branch, rows 0 and 1

Every one of the 10,538 ``clk`` registers in the strip (of 10,548 in all, the
other ten standing above the strip) is reached through a path that
climbs to y = 304 um and comes back, about 500 um of trunk and four stages
(101 to 345 ps) that serve no strip register. Below ``clkbuf_5_0_0_clk`` the
strip tree takes eight more stages, some with less than a micron of wire
between two buffers, so the strip registers see the clock at 623.8 to 700.8 ps
(mean 676.4 ps), 14 to 16 cells from the port. That is close to the bank pins'
arrival of about 456 ps plus the bank's own insertion delay of 234 ps, which
is what the builder balances against.

``cfg_clk`` does the same on a smaller scale. Its root ``clkbuf_0_cfg_clk``
stands at (290.6, 4.2) um, its first branch ``clkbuf_2_0_0_cfg_clk`` at
(176.9, 176.4) um in the channel above row 0, and its 80 strip registers come
back through ``clkbuf_3_1_0_cfg_clk`` (162.5, 180.5) and
``clkbuf_4_2_0_cfg_clk`` (150.8, 53.1). They see the clock at 462.8 to 500.9 ps,
10 to 11 cells deep. The bank branch goes on to ``clkbuf_3_0_0_cfg_clk``
(172.9, 303.9) and ``clkbuf_4_0_0_cfg_clk`` (167.8, 431.3).

.. list-table:: Trunks to the bank pins (slice, SS)
   :header-rows: 1

   * - bank
     - ``clk`` depth
     - ``clk`` wire (um)
     - ``clk`` at (ps)
     - ``clk`` delay cells
     - ``cfg_clk`` depth
     - ``cfg_clk`` wire (um)
     - ``cfg_clk`` at (ps)
     - ``cfg_clk`` delay cells
   * - 0
     - 8
     - 850
     - 442.6
     - none
     - 11
     - 776
     - 499.3
     - 3, 85.6 ps
   * - 1
     - 9
     - 964
     - 457.1
     - 1, 32.2 ps
     - 11
     - 839
     - 504.4
     - 4, 108.1 ps
   * - 2
     - 10
     - 967
     - 459.1
     - 1, 31.4 ps
     - 12
     - 841
     - 505.1
     - 4, 106.9 ps
   * - 3
     - 9
     - 910
     - 462.2
     - 1, 33.4 ps
     - 11
     - 724
     - 499.4
     - 4, 108.6 ps
   * - 4
     - 10
     - 745
     - 455.9
     - 1, 31.5 ps
     - 11
     - 776
     - 490.3
     - 3, 85.3 ps
   * - 5
     - 9
     - 963
     - 456.0
     - 1, 32.4 ps
     - 10
     - 849
     - 476.9
     - 3, 83.6 ps
   * - 6
     - 10
     - 966
     - 455.8
     - 1, 31.3 ps
     - 10
     - 756
     - 486.6
     - 3, 83.3 ps
   * - 7
     - 9
     - 885
     - 462.3
     - 1, 32.0 ps
     - 12
     - 757
     - 509.9
     - 4, 106.7 ps

The depth counts every cell from the port to the pin, delay cells included.
The wire adds up whole nets along the path, branches to other loads included.
Every delay cell is a ``BUFx2`` beside its pin (``u_bank_*_clk_delay_*``: 7
cells, ``u_bank_*_cfg_clk_delay_*``: 28 cells, 35 in all as the flow's log
says). The ``cfg_clk`` trunk reaches a bank pin after seven or eight tree cells
at about 400 ps, and three or four delay cells (83 to 109 ps) then bring it to the
bank's ``cfg_clk`` insertion target.

Hold buffers
------------

The bank has 1,883 hold buffers and the slice 11,140. For each buffer the
script takes the worst hold path through it at the fast corner, with the
parasitics of the final database and the flow's constraints, and classifies
it in this order: a path that ends at a scan flop's ``SI`` pin is a shift path,
one that launches or captures on ``up_bus`` serves the virtual clock, one that
starts or ends at a port is a port path, one between ``clk`` and ``cfg_clk`` a
crossing, one at a bank pin a bank path (slice only), one that starts or ends at a
memory a memory path, and the rest are register paths within one tree. No
slice buffer was found on a bank path. The session's worst hold slack was 5.0 ps in
the bank and 14.2 ps in the slice (the flow's final reports give 4.0 and
12.7 ps).

In the table, *depth* is the number of clock cells on the capture side after
the point where the launch and capture clock paths part. *Skew* is the late
capture arrival less the early launch arrival, less the common path's
pessimism, and so carries the 5 % derates on the uncommon cells. For a port
the launch is the port's budget, counted from the mean register arrival, so the
whole capture path is uncommon. *Need* is the required time less the launch
time, the least delay that the data path must have. Library hold time and
uncertainty make up the rest of the need. Figures are medians over every
buffer of the class, with the range in parentheses. A random sample of 200 at
each level (seed 1) gives the same medians within a few picoseconds.

.. list-table:: Random sample of 200 hold buffers (seed 1)
   :header-rows: 1

   * - level
     - port
     - shift
     - crossing
     - memory
     - register
   * - bank
     - 157
     - 23
     - 17
     - 3
     - 0
   * - slice
     - 86
     - 110
     - 1
     -
     - 3

.. list-table:: Hold buffers by cause (``CLOCK_PART=hold``, FF, extracted parasitics)
   :header-rows: 1

   * - level, class
     - buffers
     - depth
     - skew (ps)
     - need (ps)
     - hold delay on path (ps)
     - slack left (ps)
   * - bank, port: ``dn_out_*`` outputs
     - 916
     - 1.7 (mean)
     - 5.8 (mean)
     - 53.8 (mean)
     - 26.8 (mean)
     - 42.2 (mean)
   * - bank, port: ``up_in_*`` and ``cfg_core_rst_n``
     - 576
     - 6.0 (mean)
     - 25.5 (mean)
     - 39.5 (mean)
     - 25.2 (mean)
     - 22.8 (mean)
   * - bank, shift
     - 178
     - 4 (2 to 6)
     - 14.1 (6.4 to 22.6)
     - 28.6 (21.7 to 39.8)
     - 17.9
     - 25.4
   * - bank, crossing ``cfg_clk`` to ``clk``
     - 88
     - 5
     - 89.3 (88.2 to 91.8)
     - 153.0 (151.7 to 164.0)
     - 117.8 (both ways)
     - 34.8 (both ways)
   * - bank, crossing ``clk`` to ``cfg_clk``
     - 80
     - 2
     - -62.7 (-65.3 to -61.7)
     - 70.3 (66.7 to 72.0)
     -
     -
   * - bank, memory inputs
     - 45
     - 2
     - -13.4 (-15.2 to 0.4)
     - 44.6 (42.8 to 58.4)
     - 33.2
     - 48.5
   * - bank, register within one tree
     - 0
     -
     -
     -
     -
     -
   * - bank, ``up_bus`` alone
     - 0
     -
     -
     -
     -
     -
   * - slice, shift
     - 6,173
     - 4 (0 to 10)
     - 17.8 (0.3 to 50.8)
     - 34.5 (17.6 to 67.6)
     - 24.4
     - 29.5
   * - slice, port inputs
     - 4,719
     - 15 (8 to 16)
     - 63.8 (-37.7 to 105.1)
     - 73.2 (45.4 to 138.9)
     - 94.8
     - 46.5
   * - slice, register within one tree
     - 233
     - 8 (0 to 9)
     - 30.3 (0.4 to 45.7)
     - 45.9 (16.0 to 61.9)
     - 41.7
     - 67.5
   * - slice, crossing ``cfg_clk`` to ``clk``
     - 15
     - 14
     - 147.0
     - 162.7
     - 154.6
     - 61.9

In the bank, four buffers in five serve ports. The 916 on the down bus outputs
(862 of them on ``dn_out_rd_data``) come from the minimum output budget of
-40 ps, which asks the data to stay 48 ps past the mean clock arrival. The tree
adds only about 6 ps there. The 576 on the inputs (552 on ``up_in_wr_data``)
come from the tree. The inputs are timed at a minimum of 0 from the mean
arrival, and their capture registers sit behind the write gate, 6 cells deep,
with 25.5 ps of derated skew over the mean. The crossings owe their need to the
uncertainty that stands for the slice's pin skew (68 ps and 128 ps) and to the
bank's two trees, whose registers lie about 90 ps apart at this corner. The
memory inputs need the memories' own hold time of about 50 ps. No buffer serves
``up_bus`` alone. Among the 1,883 the worst path always reaches a register or
an output on ``clk``.

In the slice, the shift paths take 55 % of the buffers and the input ports
42 %, 4,369 of them on ``wr_data`` into the ingress registers. Those registers
hang 15 to 16 cells deep behind the ingress gates, and a path that deep
collects about a tenth of its own latency as derated skew (late at 1.05, early
at 0.95) against a budget taken from the mean arrival. The shift paths pair
neighbouring scan flops that often sit on different leaves, four cells apart
in the median and ten at most. One crossing path shows a need of 4,114 ps,
where the timer paired edges of the two periods, and it is left out of the
medians.

Note that the worst path through a buffer keeps a median 25 to 68 ps of slack
at this corner, and more at the slow one. Most of the buffers went in at the
clock tree stage (8,005 in the slice, from a worst hold slack of -117.8 ps and
8,110 failing endpoints, with estimated wires). This record does not explain
why so much of their delay is now spare.

Power
-----

The sign-off power check of the bank passed (191 s) with 56.34 mW on its
workload at the typical corner, with every pin annotated. Its per-instance
table (``power/instances.tsv``) splits as below. The memories' Liberty power
(20.81 mW) is raised by the power that the bank's limits state for them
(``power.macro_mw``: 31.0 mW), and the check's total adds the two.

.. list-table:: Bank power by class (``scripts/power_split.py``, TT, workload)
   :header-rows: 1

   * - class
     - instances
     - power (mW)
     - share of 56.34 mW
   * - clock network (buffers, gates, memory taps)
     - 138
     - 0.957
     - 1.7 %
   * - registers (clock pin power included)
     - 2,166
     - 1.804
     - 3.2 %
   * - hold buffers
     - 1,883
     - 0.078
     - 0.1 %
   * - logic
     - 17,864
     - 1.696
     - 3.0 %
   * - memories (Liberty and stated)
     - 6
     - 51.808
     - 92.0 %

The check's own split agrees: clock 0.957 mW, sequential 1.804 mW,
combinational 1.774 mW (logic and hold buffers), macros 51.81 mW.

The slice's check passed (253 s) with 18.60 mW on its workload at the typical
corner, every pin annotated. That figure is the top level alone. The bank view
carries no power and the slice's limits state none for it, so the eight bank
instances count 0 mW there (the check's macro power is 0.0 mW). The banks'
share below is therefore eight times the bank's own check, which ran the
bank's workload, not the slice's. It is an estimate, and the bank workload may
keep a bank busier than the slice does.

.. list-table:: Slice power by class (``scripts/power_split.py``, TT, workload)
   :header-rows: 1

   * - class
     - instances
     - power (mW)
     - share of the top level (18.60 mW)
     - share with the banks (469.3 mW)
   * - clock network (buffers, 34 gates, 35 delay cells)
     - 622
     - 4.432
     - 23.8 %
     - 0.9 %
   * - registers (clock pin power included)
     - 10,628
     - 8.907
     - 47.9 %
     - 1.9 %
   * - hold buffers
     - 11,140
     - 1.375
     - 7.4 %
     - 0.3 %
   * - logic
     - 29,934
     - 3.886
     - 20.9 %
     - 0.8 %
   * - banks, estimated (8 x 56.34 mW)
     - 8
     - 450.7
     -
     - 96.0 %

Inside the banks' estimate, the memories take 8 x 51.81 = 414.5 mW, the bank
clock networks 8 x 0.957 = 7.7 mW and the bank hold buffers 8 x 0.078 =
0.6 mW. At the top level the clock network and the registers, whose power is
mostly the clock pins' internal power, take 71.7 % of the 18.60 mW. The
per-instance table does not split a register's power between its clock pin and
its data pins, so the clock's full share at the top level lies between 23.8 %
and 71.7 %. The check's own split agrees with the table: clock 4.432 mW,
sequential 8.907 mW, combinational 5.261 mW (logic and hold buffers).

Not measured
------------

- Clock arrivals were taken at the slow corner only. The hold figures come
  from the fast corner, and the slow corner's hold slack was looked at only to
  see that it is larger.
- A hold buffer is classed by the worst path through it. A buffer that serves
  several endpoints of different classes counts once.
- The trunk table follows one path to each bank pin. The branch point
  ``clkbuf_5_2_0_clk`` and the lower levels of the strip tree were listed but
  not traced stage by stage.
- The spare slack of the hold buffers is measured, not explained.
- The banks' power at the slice is not measured on the slice's workload. It
  is the bank's own check times eight.
