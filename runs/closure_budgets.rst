Closure of clocks, budgets and port buffers
===========================================

The first closure (*Slice closure*) signed off both levels on the layouts of
4b59dd9, but spent margin and cells that a block owner would want back before
hand-off: the bank's memories were its latest clock sinks, the bank's hold
repair worked to a round 20 ps margin with minimum budgets of 0 on every bus
port, and the bank's port buffers sat wherever placement left them. This
record covers the changes that answer those points, one decision at a time,
with figures before and after. "Before" is always the sign-off of the layouts
of 4b59dd9; "after" is the sign-off of the layouts rebuilt from 5bf576b and
086c629 (the constraints of the two are the same), with the commands named in
each section. The RTL did not change.

Memory clock skew
-----------------

The bank's layout hung each SRAM clock pin on its register tree after the tree
was built, from a trunk buffer fed two levels above the leaves and a buffer
beside each pin. The trunk ran up to 70 um to the pins at the north ends of the
memories, and the memories came 66 to 72 ps after the registers at the slow
corner. The plan now sets a window of 15 to 80 ps ahead of the registers
(*Kelantan-PB design plan*, section *Memory clock skew*), from the read, write
and hold paths at the memories. The layout gives each pin a buffer of its own
beside it, fed by a tap buffer beside a tree buffer, and moves the tap a level
towards the root until the pin's arrival falls inside the window by the
placement estimate at the clock tree stage (``flow/pb_bank/cts.tcl``).

Figures from ``make memory-clock``, which times the bank's sign-off netlist and
parasitics in the open timer, each corner alone; the register mean is midway
between early and late arrival over all the bank's register clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - memory clock pins against the registers, slow corner
     - +66.4 to +71.7 ps
     - -27.7 to -7.6 ps
   * - the same, fast corner
     - +50.2 to +54.6 ps
     - -18.5 to -7.1 ps
   * - read path, worst setup slack, slow corner
     - 80.1 ps
     - 49.7 ps
   * - write path, worst setup slack, slow corner
     - 40.4 ps
     - 112.7 ps
   * - write path, worst hold slack, fast corner
     - 43.9 ps
     - 12.0 ps
   * - hold buffers whose chains end at the memories' write data
     - 1,981
     - 212

After routing, three pins (the check-bit memory and data memories 1 and 2)
sit 7.6 to 12.8 ps ahead of the registers at the slow corner, less than the
15 ps that the window asks: the window is met at the clock tree stage by the
placement estimate, and routing moved the pins' arrival by up to 25 ps. The
read path still has 49.7 ps and few write paths need delay cells, so the
window's purpose holds; the tap placement is not adjusted after routing, and
this stays open. The read path's slack fell although its memory is
clocked earlier, since its capturing registers in the station are now clocked
earlier too.

Bank clock model
----------------

The bank's timing view gives a tree builder above it a clock tree path to the
latest of all the bank's sinks. With the memories last, that was 263 ps at the
slow corner against a mean of 210.4 ps at the bank's port registers, and the
slice's tree balanced each bank's clock pin against the larger figure. The
view now gives both clock tree paths the port registers' mean insertion, with
the table's rise with slew kept (``flow/pb_slice/clock_tree_paths.tcl``); the
setup, hold and clock-to-output arcs keep the bank's own tree, so no slack
changes. The slice's layout then adds delay buffers on a bank clock pin only
for what the tree leaves early.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bank port registers' insertion in the slow view (``pb_bank_slow.insertion``)
     - 210.4 ps
     - 240.8 ps
   * - view's max clock tree path at zero slew, slow corner
     - 262.7 ps
     - 240.8 ps
   * - top port registers at the clock tree stage (estimate)
     - 699.2 ps
     - 721.5 ps
   * - delay buffers on the bank clock pins
     - 35
     - 23
   * - slice ``clk`` arrival at the registers, sign-off, slow corner
     - 622.0 ps
     - 645.9 ps
   * - top-to-bank setup slack in flat timing (slow, func)
     - +16.4 ps
     - +43.3 ps

The tree is no shallower. The view no longer lengthens it with a sink that is
not a port register, but the bank's port registers themselves now sit 30 ps
deeper in the bank (240.8 against 210.4 ps), and the tree's depth is set by the
trunks that climb to the upper banks plus that insertion. A layout of the same
changes on 9d4a475, before the ``dn_out`` budget below, had the slice's
registers at 597.0 ps and 2 delay buffers; the release layout has 645.9 ps and
23. The depth varies by some 50 ps between runs of the tree builder on nearly
the same netlist, and it is still open.

Bank port buffers
-----------------

Placement left the bank's bus port buffers a median 60 um from the north pins
(worst 120 um), so the pin's load and the feedthrough delay depended on where
the buffer fell. Before the clock tree, the layout now packs each bus port's
input buffer or output driver into the free sites nearest its pin, in the
order of the pins, and holds it there (``FIRM``) through every later
legalization; repair may size it but leaves the net to the pin alone. The
floorplan check measures every bus port and fails where a buffer lies more
than 20 um beyond the nearest point of the core that no memory covers; on the
routed bank it is seen to fail with a buffer moved 40 um away
(``scripts/check_floorplan_bad.sh``, case ``bank_buffer_far``). Most north
pins stand over a memory, and about 375 buffers share each pair's channel,
which is what takes the north pins' buffers up to 18.4 um beyond the channel's
edge.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst distance from a south pin to its buffer
     - 80.0 um (``up_in``), 63.0 um (``dn_out``)
     - 1.6 um
   * - worst distance from a north pin to its buffer
     - 120.1 um (``up_out``), 91.0 um (``dn_in``)
     - 21.9 um
   * - worst bus pin capacitance in the slow view (``scripts/view_pin_caps.py``)
     - 17.90 fF (``dn_in``), 14.77 fF (``up_in``)
     - 15.51 fF (``dn_in``), 2.02 fF (``up_in``)
   * - worst up-bus feedthrough per bank, flat, slow corner (``make feedthrough``)
     - 136.5, 119.2, 119.2, 114.3, 147.9, 119.1, 119.1, 114.3 ps (banks 0 to 7)
     - 140.3, 129.4, 129.4, 118.3, 144.0, 129.4, 129.4, 118.3 ps

The pin-to-pin feedthrough grew by 4 to 10 ps in seven of the eight banks: the
output driver now stands at the north pin, so the wire across the bank is
driven inside it rather than after its pin. The path that the feedthroughs
serve, from the strip's launch registers to the row 3 banks, gained 27 ps
of setup slack in flat timing (top to bank, below).

Budgets and hold margin
-----------------------

``make budgets`` (*Bank port budgets*) measures, in the flat slice at the fast
corner, the earliest arrival at each bank's bus inputs and the latest hold
requirement behind its bus outputs against the bank's own mean clock, and
the hold slack of every register endpoint inside the banks against the bank
alone. On the layouts of 4b59dd9 the earliest ``up_in`` arrival was 8.4 ps, the
earliest ``dn_in`` arrival 13.6 ps, and the ``dn_out`` requirement allowed an
output budget of 5.9 ps. The bank's minimum budgets became 3 ps for ``up_in``
and 8 ps for ``dn_in`` (a guard of about 5 ps) and stayed 0 for ``dn_out``;
sign-off's port entries take the same minimums. On the layouts rebuilt with
them (9d4a475) the check found the ``dn_out`` requirement at -17.5 ps: the
slice's capture registers behind ``dn_out`` of ``u_bank_4`` needed the data
17.5 ps after the bank's mean clock, where a budget of 0 promises 8 ps. The
``dn_out`` minimum budget is now -15 ps (de1e421), and the bank was built
again with it. No register-to-register hold
path of one clock lost slack inside the slice against the bank alone (0.0 ps
in both modes, at most 0.02 ps). The only paths that lost were those between
``clk`` and ``cfg_clk`` in mode ``shift``, by up to 50.4 ps, because the slice
brought the two clock pins of a bank 48 ps apart at the fast corner while the
bank's constraints took them as aligned. The bank's constraints now time that
hold with the ``cfg_clk`` pin from 60 ps before to 120 ps after the ``clk`` pin,
as hold uncertainty between the two clocks (a source latency window on
``cfg_clk`` also tightened the ring ports and failed ``cfg_out_valid`` by
0.8 ps; an 80 ps window left the scan outputs infeasible).

With those constrained, the bank's hold margin is no longer a reserve for the
slice: the flow uses 3.7 ps, what fill and the final extraction took from the
router's reading of hold on the slice (*Slice closure*), for every stage, and
the routed bank now has the slice's scripted repair stage of its own
(``tools/bank_route_post.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bank hold margin in the flow
     - 20 ps
     - 3.7 ps
   * - hold buffers inserted at the clock tree, global route and routed repair
     - 3,079, 1,325, none
     - 272, 499, 490
   * - bank hold buffers in the final layout
     - 4,404
     - 1,261
   * - hold buffers by the pins their chains end at: scan inputs (``SI``), data
       inputs (``D``), memory inputs (a buffer with several loads counts for each)
     - 1,036, 1,117, 2,096
     - 241, 657, 212
   * - bank placed cells (without taps, tie cells, fill and decap)
     - 22,461
     - 20,915
   * - bank cell area
     - 2,641.7 um2
     - 2,493.3 um2
   * - top hold buffers, placed cells
     - 9,520, 53,094
     - 10,564, 52,442

Slack
-----

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bank sign-off, setup (slow, func)
     - +18.4 ps
     - +16.2 ps
   * - bank sign-off, hold (fast)
     - +12.9 ps (func)
     - +5.4 ps (shift), +8.4 ps (func)
   * - bank IR drop
     - 0.95%
     - 0.95%
   * - slice sign-off, setup
     - +12.1 ps
     - +21.2 ps
   * - slice sign-off, hold
     - +4.3 ps
     - -24.9 ps (removal of ``cfg_rst_n``, fast, shift); +5.2 ps once the
       asynchronous resets' removal is dropped in mode shift as in mode func
       (11c55e0, ``signoff run --only slack`` on the same layouts)
   * - flat timing, setup top to bank (slow, func)
     - +16.4 ps
     - +43.3 ps
   * - flat timing, hold inside the banks (fast)
     - +9.6 ps (shift)
     - +9.8 ps (func and shift)
   * - flat timing, hold inside the top (fast)
     - not in that record
     - +14.0 ps

Release corrections
-------------------

The clean ``make signoff`` of de1e421 (*Release 1.0*) failed on two faults,
and the next clean run, of 651748e, on two more. Three were fixed at their
cause, and the fourth is open.

**The cfg_clk pin window at the slow corner.** The bank's shift constraints
allow its ``cfg_clk`` pin from 60 ps before to 120 ps after its ``clk`` pin.
The slice's clock tree stage brought each ``cfg_clk`` pin level with its
``clk`` pin at the slow corner, so with the early and late derates of two
trees about 600 ps deep the pair of ``u_bank_2`` reached 74.0 ps apart in
``make budgets``. The stage now aims each ``cfg_clk`` pin 30 ps after its
``clk`` pin (``SLICE_CFG_CLK_LAG``), the centre of the window, with delay
buffers in front of the bank pins (33 in the slice). After routing the router's
extraction put the pairs +22.1 to +57.4 ps apart at the slow corner.

**The asynchronous resets in mode shift.** The slice's sign-off of de1e421
failed the removal check of ``cfg_rst_n`` into ``u_ring_core_reset.stage_1``
by 24.9 ps at the fast corner, timed against ``cfg_clk`` in mode shift. The
functional constraints already bound both resets by one core period with
``set_max_delay -ignore_clock_latency`` and drop their hold and removal checks,
since each reaches its registers only through a two-stage synchronizer. Mode
shift now does the same (11c55e0, 3c62957). Kept among the inputs with the
4000 ps shift budget, the bound then failed recovery by 4.1 ns (``signoff run
--only slack`` on the layouts of ae97ad4), so both resets take no input delay
in mode shift, as in mode func (12ab734).

**The slice's record.** The two reset exceptions of mode shift raised the
slice's exceptions from 10 to 12 and the endpoints they cover from 316 to
328, and the slice's sign-off of 651748e failed its ``record`` check on both,
its only failure. ``runs/signoff.csv`` was recorded again from that run's
layouts (``signoff run --only ... --record`` on the checks whose figures it
holds, 928c546).

**The dn_out minimum budget.** On the slice layouts of 651748e,
``make budgets`` found the slice's capture registers behind
``dn_out_lr_ptr1[10]`` of ``u_bank_4`` needing the data 27.6 ps after the
bank's mean clock at the fast corner, against -1.2 ps on the layouts of
de1e421. The path runs into ``u_read_sequencer.u_link_1.return_data[21]``,
whose clock arrives at 424.3 ps, 37 ps after the top's mean of 387.3 ps,
while the bank's launching register is clocked at 364.0 ps. Flat hold on it was
+52.5 ps, but the budget of -15 ps missed the allowed -19.55 ps by 4.55 ps,
and the clean run of dc8657d failed its budgets step on it alone.

A budget of -40 ps (63e4b89) passed ``make budgets`` on those layouts with a
guard of 20.45 ps. Rebuilt from clean with it, though, the bank's hold repair
at the clock tree stage found 115 endpoints instead of 90, and the rebuilt bank
missed setup by 9.2 ps (``scan_lockup_6_1`` to ``scan_out[6]``, slow, func)
and 2.0 ps in sign-off (the clean run of 928c546, stopped after that step). A
budget of -25 ps missed hold by 2.7 ps (``up_in_wr_data[123]``, slow, shift)
in ``signoff run --only slack``. Neither miss was on a ``dn_out`` path: the
budget only moved the repair, and two paths that the flow timed otherwise than
sign-off had no margin left to absorb the move.

- *Lock-up latches to ``scan_out``.* The flow times the hold between ``clk``
  and ``cfg_clk`` (which the functional constraints drop) because in mode
  shift both pins carry the one shift clock. It did so with the functional
  periods, 943 and 8000 ps, whose edges drift apart over their common period;
  in one pair the falling edge of ``cfg_clk``, on which the lock-up latches
  open, came 2 ps after a rising edge of ``clk``. Against that edge and the
  68 ps of shift skew allowed, the repair padded every latch's path to its
  ``scan_out`` pin with about 150 ps of delay cells (``hold8625``,
  ``hold8613``, ``hold10657`` and others before ``scan_out[1]`` in the bank of
  dc8657d), which left 17.8 ps of the 472 ps setup bound. In mode shift the
  latches open half a shift period from any rising edge. The flow now gives
  ``cfg_clk`` eight core periods, 7544 ps, with its falling edge half a core
  period from the edges of ``clk``: the rising edges of the two clocks meet,
  as in mode shift, and the latches keep half a period (timed on the bank of
  dc8657d, the latch path's hold slack went from +16.8 to +486.3 ps at the
  fast corner).
- *Core inputs in mode shift.* Mode shift gives every core input a minimum
  budget of 0, where the functional constraints that the flow reads give the
  up bus 3 ps and the down bus 8 ps. The flow now times those inputs' hold at
  0 as well (``flow/pb_bank/flow.sdc``).

With both, the bank was rebuilt three ways from clean (``make bank-route`` and
``signoff run --only slack``, each in a checkout of its own):

.. list-table::
   :header-rows: 1

   * - ``dn_out`` budget, flow changes
     - hold endpoints at the clock tree stage
     - routed hold buffers (instances named ``hold*``)
     - sign-off setup, hold
   * - -15 ps, neither (dc8657d)
     - 90
     - 1,261
     - +16.2 ps, +5.4 ps
   * - -40 ps, both (kept, 0d822ae)
     - 105
     - 1,883
     - +17.4 ps, +4.1 ps
   * - -30 ps, both
     - 107
     - 1,543
     - +12.7 ps, +4.6 ps
   * - -40 ps, the clock only
     - 99
     - 1,896
     - +11.5 ps, +1.5 ps

The bank keeps -40 ps (0d822ae), which leaves about 20 ps of guard against the
need measured on the slice of dc8657d, since that need moved by 26 ps between
two slice layouts. Its full sign-off on the rebuilt layout passed (28 checks,
``--record``).

The slice rebuilt over that bank failed two things of its own. Sign-off's
electrical check found ``wr_valid`` driving an AND gate with no buffer (the
same run also failed power, IR and levels, which read the bank's sign-off
report before the bank's run had written it). The
flow buffers every input port before global placement, and the design repair
inside timing-driven placement took that buffer out again. An input port left
so now gets a buffer beside its pin after global placement, with the short net
between them kept from repair (``flow/pb_slice/port_buffers.tcl``, 93ef31e).
That buffer then cost the enable from ``wr_valid`` into the ingress clock gate
of word 2, part 3 its setup (-11.8 ps after routing by the router's timer,
slow): the slice's 34 clock gates were RVT, with a setup time of 64.5 ps, and
see the clock well before the registers they gate. The slice now swaps them to
SLVT before its clock trees, as the bank does (0712ee7). ``make budgets`` on the
first of these slices, before the two fixes, passed the ``dn_out`` budget with
37.75 ps of guard but put ``u_bank_4``'s ``cfg_clk`` pin 125.7 ps after its
``clk`` pin at the slow corner, outside the window; on the final slice every
one of its seven checks passes, the ``dn_out`` guard at 33.4 ps and the window
at -38.8 to +118.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - de1e421
     - 651748e and dc8657d (the same layouts)
     - 6b92e9d (bank of 0d822ae, slice of 0712ee7)
   * - ``cfg_clk`` against ``clk`` at the bank pins, slow (``make budgets``)
     - -74.0 to +73.3 ps, missed
     - -46.3 (``u_bank_5``) to +108.0 ps (``u_bank_4``), met
     - -38.8 (``u_bank_5``) to +118.0 ps (``u_bank_0``), met
   * - the same, fast
     - -49.6 to +38.0 ps
     - -31.8 to +53.0 ps
     - -23.0 to +69.7 ps
   * - slice sign-off, setup and hold
     - +21.2 ps, -24.9 ps (removal of ``cfg_rst_n``, fast, shift)
     - +23.7 ps, +7.6 ps
     - +16.4 ps, +13.5 ps
   * - slice sign-off, exceptions and their endpoints
     - 10, 316
     - 12, 328
     - 12, 328
   * - ``dn_out`` budget set, allowed, guard
     - -15, -7.6, +7.4 ps
     - -15, -19.55, -4.55 ps (missed)
     - -40, -6.61, +33.39 ps
   * - slice top placed cells, hold buffers, clock tree cells
     - 51,306, 10,564, 608
     - 51,121, 10,434, 618
     - 51,189, 11,140, 622

Runs
----

- Bank: ``make bank-route`` and ``make bank-signoff SIGNOFF_RECORD=--record``
  on 5bf576b, SIGNOFF PASS (28 checks), and ``signoff run
  signoff/pb_bank.toml --release`` on the same layout, SIGNOFF PASS (29
  checks, record within its bounds).
- Slice: the slice flow from its bank views with the trimmed power grid
  (7a94b45), ``signoff run signoff/pb_slice.toml --record`` on 5bf576b's
  layouts: SIGNOFF PASS (29 checks), DRC on 342 of 1,710 windows.
- ``make flat-timing``, ``make budgets``, ``make memory-clock``,
  ``make feedthrough`` and ``make netlist-sim`` on those layouts.
- Release corrections: the bank of 0d822ae under the three settings above,
  each by ``make bank-route`` and ``signoff run signoff/pb_bank.toml --only
  slack`` in a checkout of its own, and ``signoff run signoff/pb_bank.toml
  --record`` on the kept one, SIGNOFF PASS (28 checks). The slice of 0712ee7
  over it, ``signoff run signoff/pb_slice.toml --record``, SIGNOFF PASS (29
  checks), then ``make flat-timing``, ``make budgets`` (seven checks passed),
  ``make memory-clock``, ``make feedthrough``, ``make targets``,
  ``make bus-plan`` and ``make netlist-sim`` on those layouts. The clean
  ``make signoff`` of 6b92e9d is recorded in *Release 1.0*.
