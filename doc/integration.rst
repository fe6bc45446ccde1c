Kelantan-PB integration guide
=============================

The slice ``pb_slice`` is a hard block that you place sixteen times, once for
each 400G port group of the switch. Each slice stores 128 KB of packets and
moves one 512-bit word in and one out in every cycle of its 1.06 GHz core
clock. It holds eight instances of the hard macro ``pb_bank``, which come
with it in its views: you place the slice, not the banks. Its outline is
294.624 x 561.060 um and every signal port is on the south edge. The
behaviour at the ports is specified in *Kelantan-PB interfaces*, and this
guide does not repeat it except where the chip depends on it.

This guide goes with release 1.1 (5201fe4: the bank layout of 7df6ec1 and
the slice layout of 2f7d191). Release 1.1 changes the clocks of both levels
and nothing at the data ports: the slice's ``clk`` and ``cfg_clk`` pins stand
between the fourth and fifth data lanes, a trunk carries each clock up the
channel between the bank columns to the bank pins, the strip's own tree is
balanced against the banks at its root, and the bank has a tree of SLVT
buffers with its memories on branches of their own. The slice's port
registers see ``clk`` 402.5 ps after its pin at the slow corner, where
release 1.0 took 683.6 ps (section Clocks), and the bank's ``dn_out_*``
minimum budget is 0 ps (it was -40 ps). The guide's figures come from one
run, called the release run here. Section Sources of the figures names that
run and where each figure was taken from, and section Refreshing the figures
says how to take them again.

Sources of the figures
----------------------

Every figure in this guide that comes from a run comes from the release run:
``make signoff`` on 5201fe4, in a clean clone of that commit with a build
folder of its own, started at 05:33:29 UTC on 2026-12-24. The run builds both
levels from their RTL to GDS, signs each off at the release bars
(``--release``), builds the hand-off views and reads them back, and runs the
project's own checks of the final layouts, each as a step of its own. It took
127 min 16 s, ended at 07:40:45 UTC, and every step passed. 5201fe4 holds
the design of 13097f4, whose clean run (03:06:25 to 05:00:29 UTC) built the
same final layouts byte for byte and gave the same sign-off figures, and
failed one row of the target check that the check no longer computes so
(section Clocks).

The bank's flow has not changed since 7df6ec1 but for a comment, and the
release run's final bank layout database and DEF file are byte for byte those
of the bank's sign-off record run of 7df6ec1 in the project's working build
folder, which ended at 00:54 UTC on 2026-12-24 (the GDS files differ only in
their time stamps). The release run's bank sign-off gives the same figures as
that record run but its mutation and simulation time figures. The release
run's slice layout is byte for byte the layout of 2f7d191 in the working build
folder (the final layout databases and DEF files are equal). The text names
the step after each figure, by the name in the first column, and the files
are those of the build folder of the run in the third column.

.. list-table::
   :header-rows: 1

   * - name
     - step
     - run
     - output
   * - bank layout
     - ``make bank-route``: synthesis, layout flow and GDS of the bank, with
       the floorplan check of the routed bank (14 passed)
     - release run
     - ``build/pb_bank/logs/asap7/pb_bank/base/4_1_cts.log`` and the
       run's log
   * - bank sign-off
     - ``make bank-signoff`` at the release bars: SIGNOFF PASS, 29 checks
       passed and 5 not applicable
     - release run
     - ``build/signoff/pb_bank.full/report.json``
   * - slice layout
     - ``make slice-route``: the bank's views from the bank layout above, then
       synthesis, layout flow and GDS of the slice, with its floorplan check
       (12 passed)
     - release run
     - ``build/pb_slice/logs/asap7/pb_slice/base/4_1_cts.log``, the final
       report ``build/pb_slice/6_final.log`` and the run's log
   * - bump check
     - ``make bumps-check``: the committed bump feed points equal those
       written from the slice layout, 1,470 on each rail
     - release run
     - the run's log
   * - slice sign-off
     - ``make slice-signoff`` at the release bars: SIGNOFF PASS, 30 checks
       passed and 4 not applicable
     - release run
     - ``build/signoff/pb_slice.full/report.json``
   * - hand-off build
     - ``make handoff-views``, run by ``make handoff``, from the final layout
       databases of both levels above: 31 files with their manifest
     - release run
     - ``build/handoff/`` and its ``MANIFEST.tsv``
   * - read-back
     - ``make handoff-check`` and ``make handoff-check-bad``, run by the same
       ``make handoff``: 18 of 18 parts passed, and 4 of 4 bad views failed
       as they must
     - release run
     - ``build/handoff_scratch/check/``
   * - netlist simulations
     - ``make netlist-sim``, on netlists written from the final layout
       databases of both levels: scan, reset, latency and fault cases passed
     - release run
     - ``build/netlist_sim/``
   * - flat timing
     - ``make flat-timing``, from both sign-offs' netlists and extraction:
       passed in both modes at both corners
     - release run
     - ``build/flat_timing/``
   * - budgets
     - ``make budgets`` (*Bank port budgets*, which the step writes anew):
       all 14 checks passed
     - release run
     - ``build/budgets/``
   * - memory clock
     - ``make memory-clock``, on the bank sign-off's netlist and extraction:
       passed, a measurement that does not judge the window of the memory
       clock
     - release run
     - ``build/memory_clock/SS.log``, ``FF.log``
   * - feedthrough
     - ``make feedthrough``, on the flat slice at the slow corner: passed, a
       measurement that does not judge the bound
     - release run
     - ``build/flat_timing/feedthrough.log``
   * - target check
     - ``make targets`` on both sign-offs' final layouts, with the floorplan
       check of the slice: 26 targets passed and 1 is open
     - release run
     - ``build/targets/targets.txt``, ``cells.md``, ``floorplan.log``
   * - bus plan
     - ``make bus-plan`` (*Kelantan-PB bus plan*, which the step writes anew
       from both sign-offs' layouts): passed
     - release run
     - ``build/bus_plan/``
   * - edge measurement
     - the KLayout script of section Placing the slices, run on the GDS of
       both layouts of the release run, which the hand-off build copies; not
       a step of ``make signoff``
     - release run's layouts
     - printed

A figure that does not come from the release run names its own source where it
stands: the constraints of both levels for the port budgets, *Timer
agreement* for the tied inputs of the timer, *Clock trees of release 1.1*
for the clock tree stage's trials, this guide as it stood for release 1.0
(6b92e9d) for the figures of release 1.0 given for comparison, and *Closure of clocks, budgets and port
buffers* for the derivation of the bank's minimum budgets of the up and down
buses. Figures marked as arithmetic are worked out from the figures named
beside them.

Ports and lane order
--------------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
   * - write, from the ingress
     - ``wr_valid``, ``wr_ready``, ``wr_data[511:0]``, ``wr_sop``,
       ``wr_eop``, ``wr_empty[5:0]``, ``wr_len[13:0]``
     - 536
   * - read, to the egress
     - ``rd_valid``, ``rd_data[511:0]``, ``rd_sop``, ``rd_eop``,
       ``rd_empty[5:0]``, ``rd_err``
     - 522
   * - queue manager
     - ``qm_valid``, ``qm_ready``, ``qm_desc[39:0]``
     - 42
   * - scheduler
     - ``sch_valid``, ``sch_ready``, ``sch_req[39:0]``
     - 42
   * - configuration ring
     - ``cfg_in_valid``, ``cfg_in_data[7:0]``, ``cfg_out_valid``,
       ``cfg_out_data[7:0]``
     - 18
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
   * - clocks and resets
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - 4

All 1,197 pins are on the south edge, in the pin order of the ingress and
egress block. The data lanes of 64 bits come first from the west corner, with
the write and read lanes interleaved, and ``clk`` and ``cfg_clk`` stand in
the middle of them, below the channel between the bank columns. The other
ports follow the lanes to the east in the order of *Kelantan-PB interfaces*,
section Slice pins. Every bus has bit 0 to the west.

.. list-table::
   :header-rows: 1

   * - position from the west corner
     - pins
   * - 1
     - ``wr_data[63:0]``
   * - 2
     - ``rd_data[63:0]``
   * - 3
     - ``wr_data[127:64]``
   * - 4
     - ``rd_data[127:64]``
   * - 5 to 8
     - the same pattern up to ``rd_data[255:192]``
   * - 9
     - ``clk``, then ``cfg_clk``
   * - 10 to 17
     - ``wr_data[319:256]``, ``rd_data[319:256]`` and the same pattern up to
       ``rd_data[511:448]``
   * - then, to the east
     - the other interfaces in the order of the table above, ending with
       ``rst_n`` and ``cfg_rst_n``

In the slice layout's final DEF every signal pin is an M5 rectangle 24 nm
wide and 0.4 um deep at the south edge, at a pitch of 0.24 um (five M5
tracks), from ``wr_data[0]`` at x = 3.744 um to ``cfg_rst_n`` at
x = 290.808 um (slice layout). ``clk`` stands at x = 126.624 um and
``cfg_clk`` at x = 126.864 um, between ``rd_data[255]`` at x = 126.384 um and
``wr_data[256]`` at x = 127.104 um. Release 1.0 had the clock pins at the
east end of the edge, at x = 290.064 and 290.544 um, so a chip floorplan made
for release 1.0 must bring its clocks to the new places. The slice's LEF of
the hand-off build has the same 1,197 pins at the same places (hand-off
build). The DEF and the LEF mark the clock pins ``USE SIGNAL``, so name them
as clocks in your constraints.

``wr_empty`` and ``sch_req[39:37]`` are not read, and ``qm_desc[39:36]`` are
constant 0, as the interface specifies; the sign-off lists them as allowed.

Views and how to build them
---------------------------

``make handoff`` builds every view that the chip needs into
``build/handoff/``, from the final layout databases of both levels, reads
them back, and runs the read-back on bad copies. It is three targets, which
you can run alone: ``make handoff-views`` builds, ``make handoff-check``
reads back and ``make handoff-check-bad`` checks the read-back. The
databases are ``6_final.odb`` of each level's layout build and the GDS files
the ``6_final.gds`` beside them; to take others, give ``HANDOFF_BANK_DB`` and
``HANDOFF_SLICE_DB``. In the release run the build took 241 s and the whole
``make handoff`` 11 min 26 s (hand-off build).

The table lists the files, with ``CORNER`` one of ``slow`` (SS), ``typical``
(TT) and ``fast`` (FF).

.. list-table::
   :header-rows: 1

   * - view
     - bank
     - slice
   * - GDS
     - ``pb_bank.gds``
     - ``pb_slice.gds``, with the eight banks merged in
   * - LEF abstract, pins and obstructions
     - ``pb_bank.lef``
     - ``pb_slice.lef``
   * - Liberty, timed on the extracted wires
     - ``pb_bank_CORNER.lib``
     - ``pb_slice_CORNER.lib``, timed with the bank's Liberty of the same
       corner
   * - clock insertion: mean ``clk`` and ``cfg_clk`` arrival at the port
       registers
     - ``pb_bank_CORNER.insertion``
     - ``pb_slice_CORNER.insertion``
   * - Verilog netlist with the scan chains
     - ``pb_bank.v``
     - ``pb_slice.v``, with the banks as instances of ``pb_bank``
   * - SPEF
     - ``pb_bank_CORNER.spef``
     - ``pb_slice_CORNER.spef``, and ``pb_slice_flat_CORNER.spef`` with each
       bank's parasitics joined at its pins
   * - SDC of each mode, with the port budgets resolved on the layout
     - ``pb_bank_func.sdc``, ``pb_bank_shift.sdc``
     - ``pb_slice_func.sdc``, ``pb_slice_shift.sdc``

What each file is for:

- The GDS is the layout to merge into the chip. The slice's holds the bank's
  layout, placed eight times. The memories inside the banks are empty cells
  (section What was not checked).
- The LEF is the abstract for placement and routing: the outline, the pins,
  the supply pins, and an obstruction over the whole outline on every layer
  that the level uses.
- The Liberty view is for timing the slice as one cell. Each is written in a
  session of its own corner, from the mode ``func`` constraints without their
  driving cells, so its arcs hold the clock latency inside the slice. It has
  no mode ``shift`` arcs.
- The insertion file gives, for ``clk`` and ``cfg_clk``, the mean arrival in
  ps at the clock pins of the registers behind the data ports, and how many
  such clock pins there are. Balance your tree against it (section Clocks).
- The netlist, SPEF and SDC are for timing the slice flat in the chip, either
  as the top with its banks by their Liberty views or, with the flat SPEF and
  the bank's netlist, through the banks. The kit's extraction rules have one
  corner, so the three SPEF files of a level hold the same parasitics. The
  SDC files name, for each budget, the register clock pin nearest the mean
  clock arrival at the three corners.

``MANIFEST.tsv`` lists every file with its size, SHA-256, the commit and
whether the work tree differed from it, and the command, start and length of
the step that made it.

Committed views
~~~~~~~~~~~~~~~

No view is committed. Every file above is built by ``make handoff`` from the
layout databases, and ``build/`` is not under version control. The LEF and
Liberty views of both levels may later be committed in a ``views/`` folder
at the root of the project, as ``views/pb_slice.lef``,
``views/pb_slice_CORNER.lib`` and the bank's files of the same names; until
that folder exists, build them with ``make handoff``.

Read-back
~~~~~~~~~

``make handoff-check`` reads the views back with the open tools. Each part
fails on a missing or unreadable view.

- The manifest lists every expected view, and each file matches its size and
  SHA-256.
- The router reads each LEF, checks that its signal pins equal the netlist's
  port bits, that it has VDD, VSS and obstructions and that no pin shape lies
  outside the outline, places the block on the site grid in an empty die
  10 um larger on each side, legalises a cell dropped on each corner of the
  block, and checks the placement.
- Each GDS has its level as its only top cell, on the outline of its LEF. The
  slice's holds the bank's layout and places it eight times.
- The timer reads each SDC with its level's netlist and slow-corner SPEF
  without a warning.
- The timer reads the flat SPEF of each corner with both netlists, and every
  loaded driver must be annotated.
- At each corner, the timer times each level's netlist with its SPEF (the
  slice with the bank's Liberty) and a top that holds only the level's
  Liberty view, under the same mode ``func`` constraints without driving
  cells and with every port budget set to 0. For each port it takes the
  setup and hold slack, and for each output the latest and earliest arrival,
  which is the clock-to-output. The report in
  ``build/handoff_scratch/check/LEVEL_CORNER_ports.tsv`` gives the worst
  figure and the range of differences of each port group.

The view may be at most 2 ps optimistic, since its tables are interpolated
and rounded to 0.01 ps, and at most 25 ps pessimistic. An optimistic view
hides a violation at the chip level, a pessimistic one costs margin. At a
few ports of reset, row strap and configuration inputs, the router's timer,
which writes the views, and the open timer disagree on the same netlist and
SPEF: the router times a cell's tied inputs as switching together and takes
up to 22.5 ps off the early arrival of a falling edge at one such cell,
where the open timer does not (*Timer agreement*), so the view is
pessimistic on hold by about that much; the bound is that figure rounded up.
A first bound of 20 ps failed at 21.38 ps (hold of ``dn_in_of_row[0]``,
slow) on a read-back of the bank layout of the last closure before release
1.0, outside its release run.

On the views of the release run all 18 parts of the read-back pass, the six
port comparisons among them (read-back). The most pessimistic figures are
23.16 ps at the bank (hold of ``dn_in_of_row[1]``, slow), within the bound of
25 ps, and 10.20 ps at the slice (hold of ``sch_req[31]``, slow). The most
optimistic are 0.22 ps at the bank (setup of ``cfg_out_data[5]``, fast) and
0.38 ps at the slice (latest change of ``scan_out[4]``, slow). Each
``compare_LEVEL_CORNER.log`` of
``build/handoff_scratch/check/`` names the most pessimistic figure of its
level and corner, and ``LEVEL_CORNER_ports.tsv`` gives, for each port group,
the netlist's worst figure and the range of differences of the view.

Both sides of the comparison leave out the exceptions between ``clk`` and
``cfg_clk`` and those that ignore clock latency: a Liberty view holds the
latency inside the level in its arcs and carries no exception.

``make handoff-check-bad`` runs the read-back on copies of the folder with a
bad view and passes only where it fails with the expected line: a bank LEF
cut off inside its pins, a bank Liberty view cut to half its length, a bank
Liberty view with the setup arc of one input 10 ps shorter, and a SPEF file
missing from the folder. All four failed as expected in the release run
(read-back).

What the views of release 1.1 hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views that the hand-off build writes from the layouts of release 1.1 hold
every change of release 1.0 and those of release 1.1 (*Clock trees of release
1.1*):

- the slice's ``clk`` and ``cfg_clk`` pins between ``rd_data[255]`` and
  ``wr_data[256]``, with a ``BUFx16f`` beside each, and the two trunks up the
  channel between the bank columns to the bank pins (section Clocks);
- the strip's trees balanced against the banks' view at their roots by
  chains of delay buffers, and the strip's scan segments taken leaf by leaf
  of those trees (sections Clocks and Scan);
- the bank's tree of SLVT buffers with its root beside the pin, and its
  memories on two branch buffers beside the root, ahead of its registers
  (section Clocks);
- the clock tree paths of both levels' Liberty views on their port
  registers' mean insertion (section Clocks);
- the bank's minimum budgets (3 ps at ``up_in``, 8 ps at ``dn_in``, 0 at
  ``dn_out``), the same bus budgets in mode ``shift``, and its mode
  ``shift`` window between its two clock pins, which the bank's constraints
  hold and from which the hand-off build writes ``pb_bank_func.sdc`` and
  ``pb_bank_shift.sdc`` (section Port budgets);
- each bank's ``cfg_clk`` pin brought to 30 ps after its ``clk`` pin at the
  slow corner by delay buffers in front of the ``cfg_clk`` trunk, the centre
  of that window (section Port budgets);
- the slice's hold repaired to a margin of 8 ps at every stage, where release
  1.0 kept 15 ps before routing;
- the slice's resets bounded by one core period in mode ``shift``, as in mode
  ``func``, with no hold or removal check, which ``pb_slice_shift.sdc`` holds
  (section Port budgets);
- a buffer beside the pin of each slice input that placement left driving
  logic, which the slice's flow puts back after global placement (on the
  release layout, ``wr_valid`` alone), and the slice's 34 clock gates on
  SLVT cells from its clock tree stage on, as the bank's are (slice layout).

Clocks
------

``clk`` runs at 943 ps (1.06 GHz) and ``cfg_clk`` at 8.0 ns in mode
``func``, and the two are asynchronous. In mode ``shift`` both ports carry
the one 10 ns shift clock (*Kelantan-PB interfaces*, section Clocks and
resets). Both levels are timed with an uncertainty of 28 ps for setup and
8 ps for hold on every clock.

Inside the slice each clock has two parts, which are balanced at one point
(*Kelantan-PB design plan*, section Clocking). A buffer beside the clock pin
drives a trunk up the channel between the bank columns, whose row buffers
drive the clock pins of the two banks of each row, and the compact tree of
the strip's own registers, behind a chain of delay buffers that makes the
strip's port registers see the clock when the banks' port registers do.
Each bank has its own tree behind its pins.

Clock pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - pin
     - place
   * - slice
     - ``clk``
     - M5, south edge, x = 126.624 um, between ``rd_data[255]`` and
       ``cfg_clk``
   * - slice
     - ``cfg_clk``
     - M5, south edge, x = 126.864 um, between ``clk`` and
       ``wr_data[256]``
   * - bank
     - ``clk``
     - M5, south edge, x = 77.424 um
   * - bank
     - ``cfg_clk``
     - M5, south edge, x = 77.520 um

The places are the lower left corners of the pin shapes in the final DEF of
each level's layout (slice layout, bank layout). The slice's clock
pins stand about 20 um west of the middle of the channel between the bank
columns (x = 147.1 um), where both trunks start. The bank's clock pins are
driven by the slice's trunks; you do not reach them.

Insertion at each corner
~~~~~~~~~~~~~~~~~~~~~~~~

Mean clock arrival at the port registers, in ps from the clock pin. The
slice's rows are from the insertion files of the hand-off build. The bank's
are from the bank views that the slice layout step builds from the bank
layout (``build/pb_slice/bank/pb_bank_CORNER.insertion``), which the slice's
layout and sign-off read and which the hand-off build writes again from the
same database. The router's timer measures them on the extracted wires, and
the count is of register clock pins behind the data ports.

.. list-table::
   :header-rows: 1

   * - level, clock
     - slow
     - typical
     - fast
     - clock pins
   * - bank ``clk``
     - 164.4
     - 128.6
     - 110.0
     - 1,673
   * - bank ``cfg_clk``
     - 47.7
     - 37.7
     - 32.7
     - 50
   * - slice ``clk``
     - 386.7
     - 305.8
     - 264.0
     - 4,856
   * - slice ``cfg_clk``
     - 306.2
     - 233.9
     - 195.6
     - 21

Release 1.0 gave 665.0 ps for the slice's ``clk`` and 234.0 ps for the
bank's at the slow corner. The slice's 386.7 ps is 15.8 ps below the mean of
the slice layout's final report (below), which counts 4,852 port registers
where the insertion file counts 4,856 clock pins. The bank's 164.4 ps is
over the release 1.1 target of 160 ps, which stays open (*Clock trees of
release 1.1*, section Bank tree).

The slice's own figures at the slow corner come from the final report of the
slice layout, with the router's timer on its extraction: the mean ``clk``
arrival at the 4,852 port registers is 402.5 ps, within a spread of 33.5 ps,
and the mean ``cfg_clk`` arrival at the 21 port registers 322.1 ps, within
2.1 ps (slice layout). The slice sign-off, with the open timer on its own
extraction, puts the mean ``clk`` arrival at the port registers at 370.8,
292.9 and 252.7 ps and the mean ``cfg_clk`` arrival at 305.2, 230.7 and
191.4 ps at the slow, typical and fast corners (``clock_arrival_clk_func_*``
and ``clock_arrival_cfg_clk_func_*`` of its report). At the slow corner that
is 31.7 ps below the final report's ``clk`` figure and 16.9 ps below its
``cfg_clk`` figure (arithmetic). The bank
sign-off, over the 1,892 ``clk`` and 106 ``cfg_clk`` registers that it counts
as port registers (more than the insertion file's 1,673 and 50, which take
only the registers behind the data ports), gives 187.3, 143.3 and 120.1 ps
for ``clk`` and 60.8, 45.7 and 37.8 ps for ``cfg_clk`` at the slow, typical
and fast corners, with its port registers within 6.0 ps of their mean
(``port_skew_ns``) and a skew of 11.3 ps over all its clock pins
(``clock_skew_ns``). Its ``clk`` figure at the slow corner is 22.9 ps above
the insertion file's, where release 1.0 had them 2.3 ps apart. At both
levels the timers, their extractions and their sets of registers differ, and
the differences were not traced.

The Liberty views also give each clock pin a clock tree path, which a tree
builder may take as the pin's insertion. Both levels' paths are set on the
port registers' mean insertion: the minimum and the maximum path of each
clock pin start, at the smallest input slew (0 ps), from the figure of the
insertion file, and keep the rise with slew of the tables that the timer
wrote (the comment beside each table gives the shift). A tree builder that
balances against these paths therefore balances each pin against the port
registers, which is what the port budgets assume (below), and not against
the level's earliest or latest sink. Rise of the maximum path, in ps, at the
smallest and the largest input slew of the table. The bank's rows are from
``build/pb_slice/bank/pb_bank_CORNER.lib`` of the slice layout step, and the
slice's from its Liberty views of the hand-off build.

.. list-table::
   :header-rows: 1

   * - level, pin
     - slow
     - typical
     - fast
   * - bank ``clk``
     - 164.4 to 194.9
     - 128.6 to 150.9
     - 110.0 to 127.2
   * - bank ``cfg_clk``
     - 47.7 to 77.6
     - 37.7 to 59.2
     - 32.7 to 49.0
   * - slice ``clk``
     - 386.7 to 412.0
     - 305.8 to 323.7
     - 264.0 to 277.6
   * - slice ``cfg_clk``
     - 306.2 to 330.3
     - 233.9 to 251.1
     - 195.6 to 208.6

Before that shift, the timer's own paths of the bank's ``clk`` pin at the
smallest slew ran from 96.5 ps (minimum) to 164.5 ps (maximum) at the slow
corner (the insertion less each table's shift). The bank's latest sink stands
only 0.2 ps above its port registers, and its earliest sink about 68 ps
ahead of them. The slice's own paths of its ``clk`` pin ran from 338.3 to
404.0 ps at the slow corner, so its latest sink stands 17.2 ps above its port
registers and its earliest about 48 ps ahead of them (hand-off build).

The bank's ``clk`` tree has six levels of SLVT buffers from a root beside the
pin, and at the clock tree stage, by the placement estimate at the slow
corner, it reached the registers at 171.1 to 179.3 ps with 8.1 ps of skew
(bank layout). Inside the bank the memories are clocked ahead of the port
registers, in the window of 15 to 80 ps that *Kelantan-PB design plan*,
section Memory clock skew, sets at the slow corner. They hang on two branch
buffers beside the root of the bank's tree, on the pin's own net, with a pin
buffer beside each memory, so they are two cells from the pin where the
registers are six or seven. At the clock tree stage, by the placement
estimate, they stood 50.2 to 63.6 ps ahead of the registers' mean at the slow
corner (bank layout). The memory clock step measures the memory clock pins
against the registers, and the slack of the memory paths, on the bank
sign-off's netlist and extraction (memory clock). At the slow corner the
bank's 2,168 registers see ``clk`` at 180.6 ps on average and the seven memory
clock pins stand 30.4 to 45.7 ps ahead of them, and at the fast corner 8.5 to
22.9 ps ahead. Every pin is inside the window at the slow corner. Release 1.0
had two pins, 7.4 and 11.8 ps ahead, short of it. The memory paths keep at
least +59.0 ps of setup (read, slow) and +15.1 ps of hold (write, fast).

Inside the slice the banks are clocked by the trunks. At the clock tree stage,
by the placement estimate at the slow corner, the ``clk`` trunk brought the
banks' ``clk`` pins to 239.7 to 252.9 ps, with 14 delay buffers in front of
the row buffers. The banks' port registers were then wanted at 411.9 ps, the
pins' mean and the bank view's 164.4 ps, and three delay buffers at the root
of the strip's tree brought the top's port registers to 408.4 ps. The
``cfg_clk`` trunk, behind three delay buffers, brought each bank's ``cfg_clk``
pin 34.8 to 35.9 ps after its ``clk`` pin, and 13 delay buffers at the root of
the strip's ``cfg_clk`` tree brought the top's ``cfg_clk`` registers to 323.1
ps (slice layout). After routing, by the router's extraction at the slow
corner, the banks' ``clk`` pins stand at 226.0 to 249.8 ps and their
``cfg_clk`` pins at 267.0 to 279.9 ps (slice layout, final report): the eight
``clk`` pins lie within 23.8 ps of each other, row 0 (``u_bank_0``,
``u_bank_4``) the latest, and each bank's ``cfg_clk`` pin stands 30.1 to 41.0
ps after its ``clk`` pin (arithmetic). The trunks are routed with the default
rule. The router had tapered a double-width rule to the default width while
the placement estimate still read it, so the rows were levelled against too
fast a trunk, and on the slice layout of 7df6ec1 the routed banks of rows 2
and 3 saw the clock up to 55 ps after the top's registers, timed flat
(2f7d191). Timed flat, the mean ``clk`` arrival at each bank's registers of
the release run's layouts stands 7.1 to 32.9 ps after the top's port
registers at the slow corner (``u_bank_4`` the latest) and 16.3 to 32.1 ps
after them at the fast corner, within the 47.2 ps of the target check. The
check also estimates the same from each bank pin's arrival and the bank's
insertion behind its pin, timed with the edge that the slice gives that pin
(163.4 to 169.7 ps at the slow corner), and reads 32.9 ps (slow) and 32.1 ps
(fast), as the flat figure does (target check). Under the bank's own 2-drive
driving cell the bank's insertion is 187.3 ps, which is why an estimate
taken that way read 50.5 ps in the clean run of 13097f4: the slice drives
the pins with its row buffers, and the bottom row's pins see a slower edge
(about 100 ps) than the others (52 to 57 ps).

The slice's clock tree
~~~~~~~~~~~~~~~~~~~~~~

By the router's extraction at the slow corner, the slice's ``clk`` reaches
its 10,532 register clock pins at 381.2 to 426.6 ps (mean 399.5 ps, spread
45.3 ps) and its 4,852 port registers at 388.5 to 422.0 ps (spread 33.5 ps,
against a limit of 47.15 ps, 5% of the period, either side of the mean).
``cfg_clk`` reaches its 64 register clock pins at 320.1 to 323.5 ps (slice
layout, final report). The ``clocks`` check of the slice sign-off gives a
skew of 56.7 ps over all 10,644 clock pins at the slow corner and a worst
clock slew of 30.2 ps at the typical corner, against a limit of 60 ps. The
4,852 ``clk`` port registers lie within 22.7, 19.6 and 17.9 ps of their mean
at the slow, typical and fast corners, against the limit of 47.15 ps, and
the 21 ``cfg_clk`` port registers within 5.4 ps of theirs at the slow corner
(slice sign-off).

Skew that the port budgets assume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget of both levels counts from the mean clock arrival at the
level's port registers, not from the clock pin. The budgets therefore assume
that your registers at the other end of each port see the clock at that
mean, with no skew between them: at the slow corner, about 402 ps after the
slice's ``clk`` pin by the slice layout's final report. If your
register is clocked ``s`` ps later than that mean, an input budget shrinks by
``s`` and an output budget grows by ``s``, and the reverse for a register
clocked early; hold moves the other way. The slice's own port registers lie
within the spread given above, which its sign-off covers.

A Liberty view needs no such assumption for its data arcs: they run from the
slice's clock pin and hold the slice's latency. The port timing at the pin,
as the views give it, is in section Port budgets.

Clocks in mode shift
~~~~~~~~~~~~~~~~~~~~

Drive both clock ports from the one shift clock while ``scan_en`` is high. The
slice's mode ``shift`` constraints create both clocks in phase at its ports,
so its sign-off covers a skew between the two ports only within its hold
uncertainty and slack. ``make netlist-sim`` shifts every chain with
``cfg_clk`` 300 ps early, aligned and 300 ps late, without cell or wire
delays, and on the netlists of the release run every chain passed in all
three cases (netlist simulations). What the
bank's window leaves for a skew between the slice's two ports is in section
Port budgets. A skew window of the slice's own paths between the two ports has
not been derived.

Port budgets
------------

The slice's ports
~~~~~~~~~~~~~~~~~

The slice was closed against these budgets, the delays outside the slice in
ps, counted from the mean clock arrival at its port registers (slice
constraints of modes ``func`` and ``shift``). Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 4 fF, so keep each port
within that drive and load or buffer it next to the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, max and min
     - output, max and min
   * - ``wr_*`` inputs
     - ``clk``
     - 424, 0
     -
   * - ``wr_ready``
     - ``clk``
     -
     - 377, 0
   * - ``rd_*``
     - ``clk``
     -
     - 377, 0
   * - ``qm_ready``, ``sch_valid``, ``sch_req``
     - ``clk``
     - 519, 0
     -
   * - ``qm_valid``, ``qm_desc``, ``sch_ready``
     - ``clk``
     -
     - 519, 0
   * - ``cfg_in_valid``, ``cfg_in_data``
     - ``cfg_clk``
     - 3,200, 0
     -
   * - ``cfg_out_valid``, ``cfg_out_data``
     - ``cfg_clk``
     -
     - 3,200, 0
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - ``clk``
     - 471, 0, not timed
     - 471, 0, not timed
   * - ``rst_n``, ``cfg_rst_n`` in both modes
     - none
     - at most 943 into the synchronizers, without clock latency; no hold
       or removal check
     -
   * - every other port in mode ``shift``
     - ``clk`` for the core ports, ``cfg_clk`` for the ring ports
     - 4,000, 0
     - 4,000, 0

``scan_en`` is held by case analysis, low in mode ``func`` and high in mode
``shift``, and is not timed: set it before the first shift edge and keep it
steady while the clocks run. The scan ports carry data only in mode
``shift``, so mode ``func`` lists their budgets and then leaves them untimed.

**The minimum budgets are all 0, because the specification gives none.**
*Kelantan-PB interfaces* sets no minimum delay at any port, so the slice
assumes the least that it could: at every input, data from your side may
change as early as the mean clock edge at the slice's port registers, and at
every output, your register may need no hold beyond that edge. Any minimum
that your side can guarantee above 0 is margin that the slice does not use.

The slice sign-off's slack check passed all 42 items (slice sign-off). In
mode ``func`` the worst setup path of the slice is +52.0 ps at the slow
corner (``qm_ready`` to ``u_chain_builder.entry_used[1]$_DFF_P_/D``), the
worst output setup +105.3 ps
(``u_chain_builder.entry_head[0]$_DFF_P_/QN`` to ``qm_desc[12]``, slow), the
worst hold +12.4 ps (a scan link inside the strip,
``u_ingress.word_head[5]$_DFFE_PP_/QN`` to
``u_ingress.word_head[2]$_DFFE_PP_/SI``, fast) and the worst output hold +61.2
ps (``u_egress.rd_empty[5]$_DFF_P_/QN`` to ``rd_empty[5]``, fast). Mode
``shift`` has the same worst hold path, at +12.4 ps. Release 1.0 had +16.4 ps
of setup and +13.9 ps of hold at the ports. Neither reset has a hold or
removal check in either mode, so the release of a reset is not timed against
the shift clock: keep both resets high while shifting (section Scan).

Port timing at the pins
~~~~~~~~~~~~~~~~~~~~~~~

The read-back times the slice's netlist with its clock trees propagated and
every budget set to 0 and counted from the clock edge at the slice's pin,
which is the port timing that the Liberty views give.
In ps from the clock edge at the slice's pin: for an input, the latest
arrival that still meets setup and how long after the edge it must hold, and
for an output, its latest and earliest change. Worst of each group, from
``pb_slice_slow_ports.tsv`` and ``pb_slice_fast_ports.tsv`` of the read-back.

.. list-table::
   :header-rows: 1

   * - ports
     - input: latest arrival, slow and fast
     - input: hold after the edge, slow and fast
     - output: latest change, slow
     - output: earliest change, fast
   * - ``wr_*`` inputs
     - 885.3 (``wr_data``), 935.2 (``wr_valid``)
     - 285.1, 218.2 (``wr_data``)
     -
     -
   * - ``qm_ready``
     - 988.2, 1,001.0
     - 273.0, 203.2
     -
     -
   * - ``sch_valid``, ``sch_req``
     - 963.7, 999.2 (``sch_valid``)
     - 248.6 (``sch_valid``), 197.9 (``sch_req``)
     -
     -
   * - ``cfg_in_*``, on ``cfg_clk``
     - 7,436.2, 7,760.3 (``cfg_in_data``)
     - 94.9, 72.5 (``cfg_in_data``)
     -
     -
   * - ``wr_ready``
     -
     -
     - 762.8
     - 382.9
   * - ``rd_*``
     -
     -
     - 789.7 (``rd_data``)
     - 298.2 (``rd_empty``)
   * - ``qm_valid``, ``qm_desc``, ``sch_ready``
     -
     -
     - 680.9 (``qm_desc``)
     - 299.1 (``qm_desc``)
   * - ``cfg_out_*``, on ``cfg_clk``
     -
     -
     - 1,532.3 (``cfg_out_data``)
     - 594.2 (``cfg_out_data``)

These figures take in the slice's clock latency. They hold only with the
chip's registers clocked in step with the slice's port registers, as in
section Clocks.

The bank's ports
~~~~~~~~~~~~~~~~

The slice's layout is closed against the bank's budgets inside the slice.
Flat timing of the release run's layouts, which checks both levels together,
passed at both corners in both modes, with +78.5 ps from top to bank
registers in mode ``func`` at the slow corner, and at the fast corner +7.5 ps
of hold inside the banks (+9.6 ps in mode ``shift``), +12.4 ps inside the top
and +23.5 ps from top to bank registers in either mode (flat timing). The
bank's budgets matter to the chip only when the slice is timed flat with the
banks by their Liberty views. In ps from the mean clock arrival at the bank's
port registers, from the bank's constraints of modes ``func`` and ``shift``;
their derivation is in *Bank port budgets*.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
   * - ``up_in_*``
     - ``clk``
     - 560 in
     - 3 in
   * - ``up_in_*`` to ``up_out_*``
     - pin to pin
     - 150
     -
   * - ``dn_in_*``
     - ``clk``
     - 315 in
     - 8 in
   * - ``dn_out_*``
     - ``clk``
     - 615 out
     - 0 out
   * - ``rst_n``, ``cfg_core_rst_n``
     - ``clk``
     - 350 in
     - 0 in
   * - ``bank_row[1:0]``
     - ``clk``
     - 100 in
     - 0 in
   * - ``cfg_rst_n``, ``cfg_in_*``
     - ``cfg_clk``
     - 3,200 in
     - 0 in
   * - ``cfg_out_*``
     - ``cfg_clk``
     - 3,200 out
     - 0 out
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 471 in and out
     - 0
   * - ``up_in_*`` and ``dn_in_*`` in mode ``shift``
     - ``clk``
     - 4,000 in
     - 3 and 8 in
   * - every other port in mode ``shift``
     - both
     - 4,000 in and out
     - 0

The minimum budgets of ``up_in_*`` and ``dn_in_*``, 3 and 8 ps, were set
from the earliest arrival that the slice gave a bank's pins at the fast corner
when they were chosen, less a guard of about 5 ps (*Closure of clocks, budgets
and port buffers*, section Budgets and hold margin). Mode ``shift`` now gives
the buses the same minimum budgets, since the same launch registers and wires
drive them in both modes. Release 1.0 gave them 0 in mode ``shift``. Every
other minimum is 0, ``dn_out_*`` included, where release 1.0 set -40 ps.
Between banks the slice needs far less than -40 ps, and where the top's read
sequencer captures the bottom row's ``dn_out_*``, the slice repairs that hold
on its own side of the pin, in two banks rather than in all eight (the bank's
constraints, and *Clock trees of release 1.1*, section Bank minimum budgets).

``make budgets`` measures on the flat slice the earliest arrival at the
bank's ``up_in_*`` and ``dn_in_*`` pins, the smallest ``dn_out_*`` budget
between banks, the slice's hold slack where the top captures the bottom
row's ``dn_out_*``, and the hold that the slice takes from the bank's
endpoints, in both modes, and checks each against the bank's constraints and
its hold margin of 3.7 ps (*Bank port budgets*, section Minimum budgets). On
the release run's layouts the earliest arrival at a bank's ``up_in_*`` pins
is 9.2 ps (in ``u_bank_4``) and at its ``dn_in_*`` pins 30.9 ps (in
``u_bank_0``) in mode ``func``, so the minimum budgets of 3 and 8 ps keep 6.2
and 22.9 ps of guard (8.3 and 29.8 ps in mode ``shift``). Between banks the
``dn_out_*`` budget of 0 keeps at least 40.4 ps of guard, hold uncertainty
included (39.1 ps in mode ``shift``). Where the top captures the bottom row's
``dn_out_*`` the slice keeps at least +29.3 ps of hold, on its own side of an
output budget that would otherwise be as small as -17.6 ps (-19.8 ps in mode
``shift``, ``dn_out_lr_ptr1[1]`` of ``u_bank_0``). The slice takes at most
1.62 ps of hold from any bank endpoint in either mode, and the budgets step
passes all 14 of its checks (budgets). The bank's layout
works to that margin, which is the figure of its flow and not a reserve for
the slice.

Every bus port of the bank has its input buffer or output driver packed into
the free sites nearest its pin and held there. The floorplan check of the
routed bank (bank layout) measures each of the 2,248 bus ports and fails
where a buffer lies more than 20 um beyond the nearest point of the core that
no memory covers: the worst is 18.42 um beyond it (``up_out_wr_data[173]``,
21.34 um from its pin). The pin load of the bus inputs is therefore small and
fixed, and the bank's bus pins can be driven straight from the abutting bank.
The up-bus feedthrough of each bank in the flat slice at the slow corner is
121.9 to 142.4 ps a bank, the worst on ``wr_data[108]`` through ``u_bank_4``,
against the bank's bound of 150 ps from pin to pin (feedthrough).

In mode ``shift`` both bank clock pins carry the one shift clock, but the
slice's two trunks bring it to a bank's pins apart. The bank's constraints of
mode ``shift`` allow the ``cfg_clk`` pin to come up to 60 ps before the
``clk`` pin or up to 120 ps after it, timed as hold uncertainty between the
two clocks: 68 ps from ``cfg_clk`` to ``clk`` and 128 ps from ``clk`` to
``cfg_clk``, each the 8 ps of every clock and the window. The slice must keep
each bank's pair at least 20 ps inside both ends of that window at both
corners, from 40 ps before to 100 ps after (*Kelantan-PB design plan*, section
Slice trunks), and ``make budgets`` checks that on the flat slice (*Bank port
budgets*, section Clock pins in mode shift). The slice's clock tree stage aims
each bank's ``cfg_clk`` pin 30 ps after its ``clk`` pin at the slow corner,
the centre of the window. At the clock tree stage, by the placement estimate
at the slow corner, each bank's ``cfg_clk`` pin stood 34.8 to 35.9 ps after
its ``clk`` pin, and after routing, by the router's extraction, 30.1 to 41.0
ps after it (slice layout, final report). With the early and late derates
of the trunks, each bank's ``cfg_clk`` pin comes from 19.7 ps before
(``u_bank_4``) to 94.0 ps after (``u_bank_6``) its ``clk`` pin at the slow
corner, and from 25.4 ps before to 66.9 ps after it at the fast corner, so
every pair keeps 20 ps inside the window at both corners, with 6.0 ps to
spare at the late end at the slow corner (budgets). A skew between the
slice's own two clock ports adds to the pair's in full, so the bank's window
leaves the slice's ``cfg_clk`` port at most 34.6 ps early (fast corner) or
26.0 ps late (slow corner) against its ``clk`` port, and 14.6 and 6.0 ps
with the 20 ps kept (arithmetic). Release 1.0 left the slice's
``cfg_clk`` port 21.2 ps early and 2.0 ps late against its ``clk`` port. The
slice's own paths between the two clocks were timed only in phase (section
Clocks).

What the slice assumes of its neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slices meet each other only where you chain them: the ring, from one slice's
``cfg_out`` to the next one's ``cfg_in``, and the scan chains, if you join
one slice's ``scan_out`` to another's ``scan_in``. No other port of one slice
faces another slice, so no other minimum budget applies between slices.

- Ring. A slice's ``cfg_in_*`` assume the node before them delivers within
  3.2 ns and no earlier than 0 ps after the mean ``cfg_clk`` arrival at the
  slice's port registers, and its ``cfg_out_*`` assume the node after them
  takes 3.2 ns and needs no hold past 0. The budgets alone do not compose
  from one slice to the next (each side may use 4.77 ns of the 8 ns period),
  but two slices in a row meet with margin at the pins (section Port timing
  at the pins). At the slow corner the sending slice's ``cfg_out`` changes at
  the latest 1,532.3 ps after the edge at its ``cfg_clk`` pin, and the
  receiving slice needs the byte by 7,436.2 ps after the edge at its own pin.
  At the fast corner ``cfg_out`` changes 594.2 ps after the edge at the
  earliest, and the receiver needs it held until 72.5 ps. With the same
  ``cfg_clk`` edge at both pins that leaves about 5.9 ns for the wire, and
  about 520 ps by which the receiver's ``cfg_clk`` may come later than the
  sender's before hold fails (arithmetic).
- Scan. In mode ``shift`` every scan port has the budgets of every port,
  4.0 ns max and 0 min, on the 10 ns shift clock. The last lock-up latch of
  each chain drives ``scan_out`` and is open while ``cfg_clk`` is low, so
  ``scan_out`` changes after the falling edge of the shift clock, half a
  period after the edge that shifts the chain. The budgets alone do not
  compose from one slice to the next (an output may change as late as
  5.97 ns after the edge, while an input is only promised to be taken up to
  4.0 ns after it), and the views carry no mode
  ``shift`` arcs, so a chain joined across slices must be timed on the
  netlists with ``pb_slice_shift.sdc``.

Resets and the ring
-------------------

The reset rules are those of *Kelantan-PB interfaces*, section Clocks and
resets, with its parts Core reset alone and Ring reset alone:

- ``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
  The slice synchronizes each in its top level, asserting it at once and
  releasing it through two register stages, so you can drive them from any
  source. Assert both at power-up.
- The core registers are reset at every rising edge of ``clk`` from the first
  one after ``rst_n`` falls to the second one after it rises. ``wr_ready`` and
  ``sch_ready`` can be high from the third rising edge after ``rst_n`` rises,
  so the earliest transfer is taken on the fourth.
- After ``cfg_rst_n`` rises, the first ring byte is taken on the third rising
  edge of ``cfg_clk``.
- A core reset alone loses every stored packet, open packet and dequeue
  request in flight, returns the free lists to the start state, and keeps
  ``wr_ready``, ``sch_ready``, ``qm_valid`` and ``rd_valid`` low during the
  reset. The configuration is kept and a ring access completes normally.
  The queue manager and the scheduler must drop every descriptor issued
  before it, since its packet is lost.
- A ring reset alone returns every configuration register to its default; a
  ring frame in flight is lost and ``cfg_out_valid`` is low. Traffic on the
  data ports goes on and stored packets are kept.

Timing of the resets: in both modes each reset reaches its synchronizers
within 943 ps without clock latency and has no hold or removal check. The
slice sign-off gives +549.4 ps of recovery at the slow corner in both modes,
the worst being ``cfg_rst_n`` into ``u_ring_core_reset``. Hold both resets
high while shifting, as the netlist simulations do.

The ring
~~~~~~~~

The ring is a chain of nine nodes on ``cfg_clk`` (*Kelantan-PB interfaces*,
section Configuration ring). The top node has index 0, and ``u_bank_0`` to
``u_bank_7`` have indexes 1 to 8. A frame is four bytes in consecutive cycles
with ``cfg_in_valid`` high, followed by at least one cycle with it low.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - index of the node to address
   * - 1
     - bit 7 set for a write, register address in bits ``[6:0]``
   * - 2
     - write data, or any value on a read
   * - 3
     - status, 0 when sent

Every node decrements byte 0 as it passes, and the node that receives 0 is
addressed. That node sets bit 0 of the status byte and, on a read, puts the
register value into byte 2. The frame leaves ``cfg_out`` nine cycles after it
entered. If you chain the rings of several slices, count the index from where
the frame enters, so that node ``j`` of the ``k``-th slice along the chain
(both counted from 0) has index ``9k + j``. Byte 0 is decremented modulo
256, so one frame can reach the nodes of at most 28 slices (indexes up to
255); sixteen slices take 144. The registers are listed in *Kelantan-PB
interfaces*, sections Bank node registers and Top node registers. While
one slice's ring reset is asserted, every frame that passes it is lost, so a
chained ring carries frames only while no slice on it is in ring reset.

Queue manager and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice relies on the queue manager and the scheduler for the following
(*Kelantan-PB interfaces*, sections Queue manager interface and Scheduler
interface):

- Each descriptor is returned exactly once, unchanged, either as a read or as
  a discard (bit 36 of ``sch_req``).
- No request names cells of a packet that is not stored, since such a request
  corrupts the free lists.
- After a core reset, every descriptor issued before it is dropped, because
  its packet is lost.

The queue manager can take descriptors at its own pace. Only the last cell of
a packet waits for an entry in the slice's descriptor queue of four entries, so
while the queue is full and ``qm_ready`` is low, the slice takes the rest of a
packet in progress and stops taking words on the write interface once its
ingress buffer of eight words is full. A descriptor is sent only after
its packet is wholly written, so the scheduler can return it in the next
cycle. ``sch_ready`` is low while all 16 chain contexts are in use, and a
request then waits on the port. ``wr_ready`` is a register output. The read
interface has no back-pressure, so the egress must take a word at every edge
with ``rd_valid`` high.

Scan
----

The slice has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``
(*Kelantan-PB interfaces*, section Scan). Shift them with ``scan_en`` high,
both resets held high, and the 10 ns shift clock on both ``clk`` and
``cfg_clk``. That is how the netlist simulations shift; a shift with a reset
asserted was not simulated. Every clock gate takes ``scan_en`` as its test
enable, so every register shifts.

Order
~~~~~

Slice chain ``i`` runs as follows:

1. from ``scan_in[i]`` straight into chain ``i % 8`` of the row 0 bank of
   column ``i / 8`` (``u_bank_0`` for chains 0 to 7, ``u_bank_4`` for 8 to
   15);
2. through chain ``i % 8`` of the rows 1, 2 and 3 above it, each bank's
   ``scan_out`` on its north edge feeding the next bank's ``scan_in`` on its
   south edge;
3. from the row 3 bank back down to a segment of top registers in the strip,
   first its ``clk`` registers, then a lock-up latch on ``clk``, then its
   ``cfg_clk`` registers, then a lock-up latch on ``cfg_clk``, which drives
   ``scan_out[i]``.

Inside a bank, the ``clk`` registers and the ``cfg_clk`` registers are each
cut into eight strips from west to east, and the chains, taken west to east by
their ``scan_in`` pins, take one strip of each. A bank chain runs through its
``clk`` strip from south to north, a lock-up latch on ``clk``, its ``cfg_clk``
strip from south to north and a lock-up latch on ``cfg_clk``, which drives the
bank's ``scan_out`` pin of that chain. The top's segments are first stitched
by place after global placement. Once the strip's trees stand, each segment
between lock-up latches keeps its registers and its ends and takes the
registers again leaf by leaf of the tree, so that neighbouring registers share
their clock path; on the release layout 10,248 registers moved and 199 link
buffers were taken out (slice layout). Each lock-up latch is a
``DLLx1_ASAP7_75t_R`` on the clock net of the register before it, open while
that clock is low (*Kelantan-PB design plan*, section Scan); in the top it
takes the clock net of its segment's new last register. A synchronizer's first
stage is never the last register of a strip.

Lengths
~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - lock-up latches
     - source
   * - bank chain 0 to 7
     - 269, 269, 269, 269, 268, 268, 269, 269; of the bank's 2,044 ``clk``
       and 106 ``cfg_clk`` registers
     - 2 each, 16 in the bank
     - bank layout
   * - top segment of slice chain 0 to 15
     - 661 for chains 0 and 8, 662 for the others; of the top's 10,528
       ``clk`` and 62 ``cfg_clk`` registers, 3 or 4 ``cfg_clk`` registers in
       each
     - 2 each, 32 in the top
     - slice layout; its floorplan check lists the same
   * - whole slice chain
     - 1,734 to 1,738; 27,790 registers on the 16 chains
     - 10 each
     - arithmetic on the rows above; the netlist simulations trace them

By the bank and top counts above, chains 4, 5, 12 and 13 hold 1,734
registers, chains 0 and 8 hold 1,737, and the others 1,738. The scan
registers have an inverting output only, so the data inverts at every
register and a chain of an odd length, chains 0 and 8, returns its pattern
inverted; the lock-up latches do not invert.

What was verified
~~~~~~~~~~~~~~~~~

``make netlist-sim`` shifts a pattern through all 8 bank chains and all 16
slice chains, with every register on a chain, at ``cfg_clk`` aligned with
``clk``, 300 ps late and 300 ps early, without cell or wire delays, and checks
that every bit comes out as traced. On the netlists of the release run all 8
bank chains and all 16 slice chains passed in each of the three cases, with
every one of the 27,790 scan registers of the slice on a traced chain, and
the traced lengths are those of the table above (netlist simulations). The
floorplan checks of both layouts report the bank and top
lengths above (bank layout, slice layout). In the slice sign-off, mode
``shift`` meets its slack at every corner, with +505.7 ps of output setup at
the slow corner (``scan_lockup_15_cfg_clk/Q`` to ``scan_out[15]``).
``scan_out`` is not checked by the function tests, since the chains are
stitched after the RTL.

``scan_en`` reaches 10,632 pins of the top through a tree of one root, 14
trunk and 490 leaf buffers (slice layout), and in each bank 2,152 pins
through one root, 9 trunk and 72 leaf buffers (bank layout). The slice
sign-off's worst slew over all pins is 282.2 ps at the slow corner, at the
``scan_in[7]`` pin of ``u_bank_7``, against a limit of 314.5 ps. At the fast
corner the worst is 238.6 ps, at the input of a trunk buffer of the
``scan_en`` tree (``scan_en_trunk_5``), against a limit of 320 ps.

Power
-----

Supply pins
~~~~~~~~~~~

The slice's supply pins in its LEF are its M9 straps: for each rail 59 upright
straps (bump check) 1.5 um wide, one every 5 um and over the full height, VDD
centred at x = 3.5 + 5n um and VSS at x = 1.0 + 5n um. The LEF also lists, as
pins, the ends of the slice's M1 and M2 rails and M6 and M8 straps where they
reach the west and east edges. Feed the slice on M9. The bank's supply pins
are its M6 straps (22 of each rail, 0.288 um wide, from x = 1.026 to 143.370
um), which the slice joins to its M7 straps.

Bump pattern
~~~~~~~~~~~~

The slice's supplies are analysed from bumps in this pattern, relative to
the slice's origin (*Kelantan-PB design plan*, section Power; the feed points
are generated from the slice's DEF by ``scripts/bump_sources.py`` into the
sign-off's bump file):

- each rail has a bump every 40 um in both directions;
- VDD bumps stand in the columns from x = 20 um (20, 60, ..., 260: 7
  columns), VSS bumps in the columns from x = 40 um (40, 80, ..., 280: 7
  columns), so the two rails alternate every 20 um along a row;
- rows run from y = 20 um (20, 60, ..., 540: 14 rows);
- each bump is a 16 um pad that lands on the three M9 straps of its rail under
  it (the VDD bump at x = 20 um on the straps at 13.5, 18.5 and 23.5 um, the
  VSS bump at x = 40 um on those at 36, 41 and 46 um), and the analysis feeds
  each strap at five points along the pad.

That is 98 bumps of each rail, 196 in all, and 1,470 feed points on each
rail. Put the chip's bumps there. If the chip wants one regular bump grid
over all sixteen slices, place the slices at a pitch that is a multiple of
40 um in both directions.

IR drop
~~~~~~~

The static IR drop limit of 3% from the bumps to the cells is shared between
the two levels, because their drops add (*Kelantan-PB design plan*, section
Power):

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - bank, M6 pins to its cells and memories
     - 1% (7 mV at 0.7 V)
     - VDD 0.86% (6.04 mV), VSS 0.95% (6.62 mV), both at the link memory
     - bank sign-off
   * - slice, bumps to each bank's M6 pins and to the strip's cells
     - 2% (14 mV)
     - VDD 1.84% (12.9 mV, in ``u_bank_1``), VSS 1.86% (13.0 mV, in
       ``u_bank_6``)
     - slice sign-off
   * - both
     - 3% (21 mV)
     - at most 2.81% (19.6 mV), adding the worst figure of each level
     - arithmetic

The analysis takes the typical corner's 0.7 V supply and the power of the
workload run on the final netlist. Each bank's own run gives 56.42 mW (bank
sign-off), so the eight banks take about 451 mW (arithmetic). The slice
sign-off gives 469.5 mW for the whole slice, of which 451.4 mW is in the
banks.

What this leaves for the chip's grid: the analysis holds every feed point at
the ideal supply, so nothing of the 3% is set aside above the bumps. The
bumps, the package and any grid of the chip's own between them are not in
these figures and need a budget of their own on top of the 3%. The two
levels' figures come from separate analyses, each from its own ideal feed
points, so their sum is a bound rather than a drop measured along one path.
The bank's 0.95% leaves little margin under its 1%.

The figures are static. Dynamic drop and current density were not analysed
(section What was not checked).

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - bank
     - slice top
   * - M1
     - cell rails only
     - cell rails only
   * - M2 to M4
     - signals, and rails on M2; the memories block M1 to M4
     - signals, and rails on M2
   * - M5
     - signals, the bus feedthrough over the memories, every signal pin, and
       upright supply straps
     - signals, every signal pin, and supply straps in the strip
   * - M6
     - signals, and the supply pins: horizontal straps every 5.4 um
     - signals, supply straps in the strip, and the clock trunks
   * - M7
     - not used
     - signals, the clock trunks, and upright supply straps 0.544 um wide
       every 5.4 um over the whole die, joined to each bank's M6 pins
   * - M8
     - not used
     - supply mesh only: a 1.5 um strap of each rail every 5 um
   * - M9
     - not used
     - supply mesh only, the same straps upright; the supply pins
   * - above M9
     - not used
     - the bumps

The bank routes signals on M2 to M6 with its supply pins on M6, and the
slice routes signals on M2 to M7 with its supply pins on M9; both sign-offs
check that no net lies above those layers. The bank's signal wire is
22.9 mm on M2, 91.7 mm on M3, 29.0 mm on M4, 89.8 mm on M5 and 30.1 mm on
M6, and none on M1 or above M6 (bank sign-off). The slice's is 97.7 mm on
M2, 104.5 mm on M3, 138.6 mm on M4, 111.5 mm on M5, 91.5 mm on M6 and
60.9 mm on M7, and none on M1, M8 or M9 (slice sign-off). The ring and
scan returns and the up-bus repeaters use M7 over the banks (*Kelantan-PB bus
plan*, sections Configuration ring and Scan chains).

What the chip may route over the slice: nothing on M1 to M9. The slice's LEF
obstructs every one of those layers over the whole outline, and M8 and M9
are taken by the supply mesh. Only the bump level above M9 remains. Reach the
slice's pins on M5 from the south.

Placing the slices
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - slice outline
     - 294.624 x 561.060 um
     - the floorplan check of the slice layout
   * - bank outline
     - 144.382 x 121.601 um
     - the bank sign-off's die figures
   * - banks in the slice
     - columns at x = 0 and 149.904 um, rows at y = 54.0, 181.44, 308.88 and
       436.32 um, all in orientation R0
     - the slice layout's DEF (``build/pb_slice/6_final.def``); its
       floorplan check
   * - channels between banks
     - 5.522 um between the columns, 5.839 um between the rows, at most
       10 um
     - the floorplan check of the slice layout
   * - strip and north margin
     - 54.0 um strip on the south edge, 3.139 um above the top banks; the
       east bank column ends 0.338 um inside the east edge and the west
       column lies on the west edge
     - arithmetic on the rows above
   * - signal pins
     - 1,197 on M5 at the south edge, x = 3.744 to 290.808 um
     - the floorplan check of the slice layout (1,197 of 1,197 ports on the
       south edge); the places from the slice layout's DEF
   * - placed cells, without taps, tie cells, fill, decap and memories
     - bank 21,431 (1,138 hold buffers, 92 clock tree cells), slice top
       42,517 (2,177 hold buffers, 561 clock tree cells), chip 213,965 with
       11,281 hold buffers, against limits of 215,000 cells and 13,000 hold
       buffers
     - the table of cells by role of the target check (``cells.md``)

Orientation
~~~~~~~~~~~

Place every slice upright (R0), with its south edge facing the ingress and
egress logic. Only R0 was read back. A slice mirrored about its vertical axis
(MY) keeps its pins on the south edge, but reverses their order, so the
lanes then start from the east corner, and mirrors the bump map with it.
Any other orientation moves the pins off the south edge. Keep all sixteen in
the same orientation so that one bump map and one pin order serve them all.

Spacing and keep-out
~~~~~~~~~~~~~~~~~~~~

- Inside the outline the chip places nothing and routes nothing on M1 to M9:
  the LEF obstructs the whole outline on every metal layer and on the
  threshold-voltage layers.
- The slice's standard-cell rows span its whole width (its core is its die
  in x), so its wells, cells and M1 and M2 rails reach the west and east
  edges, and its M6 and M8 straps reach them too. Its M9 straps reach the
  south and north edges, and its signal pins lie on the south edge.
- The table gives, for each edge of the slice layout's GDS in the release run,
  which the hand-off build copies as ``pb_slice.gds``, what reaches the edge
  and how far the nearest other metal stands from it (edge measurement,
  below). Inside the bank every metal keeps at least 1.012 um from its west
  and east edges, and its M5 pins reach its south and north edges.

  .. list-table::
     :header-rows: 1

     * - edge
       - reaching the edge
       - nearest other metal
     * - south
       - M5 signal pins, M9 straps
       - M3 31 nm, M2 36 nm, M4 48 nm, M7 53 nm, M6 64 nm, M8 250 nm,
         M1 531 nm
     * - north
       - M9 straps
       - M5 517 nm, M3 523 nm, M4 528 nm, M1 and M2 531 nm, M6 644 nm,
         M7 761 nm, M8 1.81 um
     * - west
       - M1 and M2 rails, M6 and M8 straps, cells and wells
       - M4 133 nm, M3 144 nm, M5 and M7 192 nm, M9 250 nm
     * - east
       - M1 and M2 rails, M6 and M8 straps, cells and wells
       - M7 192 nm, M4 367 nm, M9 374 nm, M3 378 nm, M5 552 nm

  In release 1.1 other metal on M3, M4, M5 and M7 comes within 133 to
  192 nm of the west edge and 192 to 552 nm of the east edge, where release
  1.0 kept it at least 1.140 um and 0.352 um away.

- Two slices side by side can therefore either abut at the same y in the
  same orientation, so that rows, wells, rails and the M6 and M8 straps meet
  their own kind, or stand apart by a gap that meets the kit's spacing rules
  against those edges. For the M8 and M9 straps, 1.5 um wide, the kit's
  technology LEF asks 1.0 um between wide straps that run side by side over
  more than 1.8 um. Neither abutment nor any gap was checked by DRC.
- Slices one above the other face the north edge of one, with its M9 straps,
  against the south edge of the other, with its M9 straps and signal pins.
  The pins need the chip's routing channel south of each slice, so stacked
  slices need a channel between them in any case.
- Drive each input from a cell no weaker than ``BUFx2_ASAP7_75t_R`` and load
  each output with no more than 4 fF, or buffer the port next to its pin.

The edge figures come from this script, run with ``$PYTHON_EXE`` (which has
the ``klayout`` module) on each level's GDS of the release run's layouts,
``build/pb_slice/results/asap7/pb_slice/base/6_final.gds`` and the bank's
``6_final.gds``, which the hand-off build copies. It prints, for each
metal layer and datatype, the distance from each edge to the nearest shape
within 3 um of it.

.. code-block:: python

   import sys, klayout.db as db
   layout = db.Layout()
   layout.read(sys.argv[1])
   top = layout.top_cell()
   width, height = float(sys.argv[2]), float(sys.argv[3])
   metals = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
   bands = {"west": db.DBox(0, 0, 3, height), "east": db.DBox(width - 3, 0, width, height),
            "south": db.DBox(0, 0, width, 3), "north": db.DBox(0, height - 3, width, height)}
   for index in layout.layer_indexes():
       info = layout.get_info(index)
       if info.layer not in metals:
           continue
       for edge, band in bands.items():
           shapes = db.RecursiveShapeIterator(layout, top, index, band.to_itype(layout.dbu), True)
           gaps = []
           while not shapes.at_end():
               box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
               gaps.append({"west": box.left, "east": width - box.right,
                            "south": box.bottom, "north": height - box.top}[edge])
               shapes.next()
           if gaps:
               print(metals[info.layer], info.datatype, edge, f"{min(gaps):.3f}")

For the slice give the GDS, ``294.624 561.06``, for the bank the GDS,
``144.382 121.601``. On the slice layout of release 1.1 the M9 straps read
0.000 um at the south edge and -0.000 um at the north edge, so no shape lies
more than half a nanometre outside the outline (on the layouts of the first
closure they read -0.009 um, 9 nm past the die).

What was not checked
--------------------

Each item says what was left out and why.

- **DRC in sampled windows.** The kit has no sign-off decks, so the sign-off
  runs the flow's KLayout deck, and on a die of more than 36 windows of 10 um
  it checks 36 of them or a fifth, whichever is more. The
  bank's DRC ran on 39 of its 195 windows (bank sign-off); the other windows
  were not checked. Markers of rules that stock blocks also break are
  counted and not judged: 12,283 in 9 rules on the bank. The slice's DRC ran
  on 342 of its 1,710 windows, with 523,080 markers in 16 such rules (slice
  sign-off).
- **LVS without devices.** The kit has no LVS deck: the sign-off traces the
  GDS's metal and vias to every pin and extracts no device. At the slice
  level the banks are traced to their pins and not checked inside; each
  bank's own sign-off checks it.
- **Memories as empty cells.** The three memories (``fakeram_256x128``,
  ``fakeram_256x64``, ``fakeregfile_128x64``) have no layout: in both GDS
  files of the hand-off build they are cells without a shape, and DRC and LVS
  take them as black boxes with their LEF pins. The chip must merge real
  memory layouts, and nothing around them was checked against a real memory.
- **Typical-only memory timing.** The memories have one timing view, of the
  typical corner, so the slow and fast corners derate their cells by 10%
  (late 1.10, early 0.90) in every mode. Every figure on a path through a
  memory, above all the bank's read and ECC correction path, rests on that
  derate.
- **Tied inputs in the timer.** The sign-off's timer times the inputs of a
  cell that carry one signal as switching one by one, as the tables are made,
  while a circuit simulation of the kit's cell shows them switching together
  to be slower on a rising edge and faster on a falling one. On the layouts of
  the first closure, timed together, the bank's setup margin was 3.8 ps
  smaller (+14.7 against +18.5 ps in the router's timer), hold inside the
  banks in mode ``shift`` 1.5 ps smaller, and other worst figures moved by at
  most 1.2 ps; hold paths through such cells read up to 19.7 ps too
  optimistic, though none of them was a worst path (*Timer agreement*, section
  Which figure is optimistic). That comparison was not repeated on the layouts
  of release 1.0 or 1.1. The Liberty views are written by the router's timer,
  which times such inputs together.
- **Mode shift in the views.** The Liberty views are written from mode
  ``func`` alone, so no Liberty view holds mode ``shift`` timing of any port.
  Time a chain joined across slices, and the skew between the two clock
  ports in mode ``shift``, on the netlists, SPEF and ``pb_slice_shift.sdc``.
  A skew window for the slice's two clock ports in mode ``shift`` has not
  been derived (section Clocks).
- **Clock exceptions in the views.** A Liberty view carries no exception, so
  the bounds between ``clk`` and ``cfg_clk`` and on the asynchronous resets
  are not in it; the read-back leaves them out on both sides.
- **The block by its views.** The slice's sign-off times the banks by their
  Liberty views, which leave out the paths inside them. Flat timing of both
  final layouts covers those paths, and on the layouts of the release run it
  passed (section Port budgets). The sign-off itself
  does not check that a view matches its layout, which the read-back does for
  the hand-off views.
- **Minimum budgets.** The specification gives none, so every minimum budget
  of the slice is 0 (section Port budgets). Nothing was checked against the
  chip's real earliest arrivals or hold needs. The bank's minimum budgets of
  3 and 8 ps hold only inside the slice, which gives its pins those arrivals.
  Its ``dn_out_*`` budget of 0 relies on the slice needing far less between
  banks and on the top repairing its own capture of the bottom row (section
  Port budgets). Both depend on the slice's layout, and ``make budgets``
  measures them again on every new slice layout. On the release run's
  layouts every one of its checks passed (section Port budgets).
- **Placement in the chip.** Abutment or any gap between slices, and the
  slice against the chip's own cells, was not checked by DRC. Only R0 was
  read back.
- **Power above the bumps.** The IR analysis is static and holds the bumps at
  the ideal supply, so the bumps, the package and the chip's grid are not in
  it. Dynamic drop was not analysed, and current density is written out by
  the sign-off but not judged. The activity comes from a run without cell
  delays, so glitch power is left out.
- **Antenna.** The kit has no antenna rules, and the abstracts carry no
  antenna values, so nets from the chip into the slice's pins were not
  checked for antenna.
- **Netlist simulations.** The scan, reset and latency simulations run without
  cell or wire delays, so they check the function and the stitching of the
  netlists but no timing. On the netlists of the release run all of them
  passed, the read latency of every bank being 14 cycles, and each of the six
  fault cases failed as it must (netlist simulations).
- **Hold margin.** The thinnest hold figures are +7.5 ps in the bank (fast
  corner, the same path in modes ``func`` and ``shift``, bank sign-off) and
  +12.4 ps in the slice (a scan link inside the strip, fast corner, both
  modes, slice sign-off).
- **Skew between the top and the banks.** The target check holds the mean
  ``clk`` arrival at each bank's registers, timed flat, within 47.2 ps of the
  top's port registers. On the slice layout of 7df6ec1 the northmost row of
  banks stood up to 54.7 ps (slow) and 60.3 ps (fast) after them (the target
  check on those layouts in the working build at 02:49 UTC). On the layouts
  of the release run they stand at most 32.9 ps (slow) and 32.1 ps (fast)
  after them, timed flat, and the check's estimate from the bank pins gives
  the same (target check, section Clocks).

Refreshing the figures
----------------------

After new layouts, run ``make signoff`` in a clean checkout, which runs every
step of section Sources of the figures in turn and goes on past a failed step,
and the edge measurement script on the new hand-off GDS; then take each figure
from the output named there. The figures that move with a layout are: the
outline-dependent pin places, the clock tree stage's arrivals and delay
buffers, the final report's clock figures, the insertion files and Liberty
clock tree paths, the sign-off's clock arrivals, skews and slacks, the
read-back's differences and port timing at the pins, the bank clock pins'
arrivals and skew, the skew between the top and the banks, the memory clock
skew, the feedthrough, the measured bank budgets and clock pin skew, the IR
drop and power, the wire per layer, the DRC windows and markers, the chain
lengths, and the edge measurement.