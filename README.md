# Kelantan-PB

Kelantan-PB is one slice of a shared packet buffer for a data-center switch ASIC, built in ASAP7 at 1.06 GHz. It stores the packets of one 400G port group in 128 KB of SRAM, held in eight instances of one hardened bank (six SRAMs each) above a strip of top logic, and returns them in the order that the scheduler asks for, one 512-bit word in and one out in every cycle.

<img src="doc/images/pb_slice_routed.png" width="200" alt="routed slice"> <img src="doc/images/pb_bank_routed.png" width="200" alt="routed bank">

**Status: release 1.0, commit 6b92e9d.** One `make signoff` from a clean checkout of 6b92e9d ran to its end in 2 h 5 min (125 min 35 s) on this machine ([runs/release_1_0.rst](runs/release_1_0.rst)). `pb_bank` and `pb_slice` (with the bank's GDS merged in) both ended in SIGNOFF PASS at the release bars (`signoff run --release`), with nothing open, and every project step passed: the hand-off views and their read-back, the netlist simulations (scan shift at 0 and +-300 ps, reset, read latency), flat timing, the bank's budgets, the memory clock and feedthrough measurements, the target check and the bus plan. Every figure below comes from that run unless its row says otherwise.

| target | goal | measured | run |
|---|---|---|---|
| write throughput | at least 542.7 Gb/s | 542.95 Gb/s | testbench `+test=workload` in the slice's sign-off |
| read throughput | at least 542.7 Gb/s | 542.95 Gb/s | same |
| read latency | at most 15 cycles, equal for every bank | 14 cycles, every bank, in the RTL and in the flat routed netlist | sign-off's bench; `make netlist-sim` |
| coverage | 90% of lines and branches | slice 99.6% and 99.1%, bank 100% and 99.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | slice 30 of 30 and 19 of 20, bank 27 of 30 and 17 of 20 (the bank's own bench not counted at a release) | sign-off |
| bank timing, routed | met at every corner and mode | setup +17.4 ps (up-bus feedthrough, slow), hold +4.1 ps (typical, shift) | bank sign-off |
| bank IR drop | at most 1% (the bank's share) | 0.95% (VSS), 0.86% (VDD) | same |
| bank outline | 144.382 x 121.601 um, frozen | goal met, 17,557 um2 | same |
| bank DRC and LVS | no class of error beyond a stock block's | pass | same |
| slice timing, routed | met at every corner and mode | setup +16.4 ps, hold +13.5 ps (fast, shift); banks by their views | slice sign-off |
| slice IR drop | at most 2% (the top's share) | 1.86% (VSS), 1.84% (VDD) | same |
| slice outline | 294.624 x 561.060 um, frozen | goal met, 165,302 um2 | same |
| slice DRC and LVS | no class of error beyond a stock block's | pass, DRC on 342 of 1,710 windows | same |
| flat timing across the bank boundary | met at every corner and mode | setup +72.6 ps top to bank and +139.4 ps bank to top (slow, func); hold +6.6 ps inside the banks, +14.8 ps inside the top, +30.3 ps top to bank, +45.9 ps bank to top (fast) | `make flat-timing` |
| bank minimum budgets and hold margin | each budget within what the slice gives | guards of +8.7 ps (`up_in`, 3 ps set), +42.1 ps (`dn_in`, 8 ps set) and +33.4 ps (`dn_out`, -40 ps set where -6.6 ps would do); the `cfg_clk` pin -38.8 to +118.0 ps from the `clk` pin at the slow corner and -23.0 to +69.7 ps at the fast, inside -60 to +120; worst hold loss in the slice 0.01 ps against the 3.7 ps margin | `make budgets`, [doc/budgets.rst](doc/budgets.rst) |
| SLVT share | at most 35% of cells | bank 19.1%, top 5.8%, chip 16.0% | `make targets`, runs/targets.rst |
| utilization | starting 50%, held within 45 to 60% | bank 54.4%, slice 49.5% with the banks by their contents | same |
| channels between banks | at most 10 um | 5.5 to 5.8 um | same |
| clock skew at port registers | within 5% of the period of the mean | bank 9.2 ps, top 21.8 ps of `clk` at the slow corner | same |
| clock skew, top to bank registers | the same | +7.0 to +27.1 ps of `clk` at the slow corner, -9.1 to +5.7 ps at the fast, in the flat slice | same |
| scan shift | every chain, clocks skewed both ways | 8 bank and 16 slice chains pass at 0 and +-300 ps | `make netlist-sim` |
| hand-off views | every view built and read back | 31 files with a manifest; read-back 18 of 18 parts pass, 4 bad views fail as they must | `make handoff` |
| placed cells | about 200,000 (the plan's estimate) | 227,261 without taps, tie cells, fill, decap and macros: 8 x 22,009 in the banks and 51,189 in the top, of them 26,204 hold buffers; 155,919 synthesized; 624,164 instances with fill and decap (table below) | `make targets` |

## Cells by role

Placed cells of each level by role, from `make targets` in the clean `make signoff` of 6b92e9d, beside the cells of each level's synthesized netlist (copied from `build/targets/cells.md`, which `scripts/cells_by_role.py` writes; how each role is recognized is in *Target check*, section *Cells by role*). The chip counts the top and eight banks.

| role | pb_bank placed | pb_bank synthesized | slice top placed | slice top synthesized | chip placed (top + 8 x bank) | chip synthesized |
|---|---:|---:|---:|---:|---:|---:|
| registers | 2,166 | 2,150 | 10,628 | 10,596 | 27,956 | 27,796 |
| logic | 12,709 | 13,072 | 23,372 | 23,497 | 125,044 | 128,073 |
| port buffers | 2,133 | 0 | 1,143 | 0 | 18,207 | 0 |
| repeaters | 2,980 | 0 | 4,284 | 0 | 28,124 | 0 |
| clock tree | 138 | 2 | 622 | 34 | 1,726 | 50 |
| hold buffers | 1,883 | 0 | 11,140 | 0 | 26,204 | 0 |
| taps and tie cells | 2,586 | 1 | 3,097 | 2 | 23,785 | 10 |
| fill | 10,357 | 0 | 25,953 | 0 | 108,809 | 0 |
| decap | 26,773 | 0 | 50,078 | 0 | 264,262 | 0 |
| macros | 6 | 6 | 0 | 0 | 48 | 48 |
| cells without taps, tie cells, fill, decap and macros | 22,009 | 15,224 | 51,189 | 34,127 | 227,261 | 155,919 |
| all instances | 61,731 | 15,231 | 130,317 | 34,129 | 624,165 | 155,977 |


## Closed and open

Closed by the closure work: the memories of the bank are clocked ahead of its registers and the bank's timing views give the slice the port registers' insertion, the bank's bus port buffers sit beside their pins, its minimum budgets and hold margin come from flat timing at the fast corner, each bank's `cfg_clk` pin is aimed at the centre of its shift-mode window, and the asynchronous resets are constrained alike in both modes (*Closure of clocks, budgets and port buffers*, [runs/closure_budgets.rst](runs/closure_budgets.rst)). The bank's `dn_out` minimum budget is -40 ps, which the bank closes since its flow times hold between its two clocks and at its core inputs as mode shift does, and the slice's input ports keep their buffers (same record, section Release corrections). The timer disagreement is explained ([runs/timer_agreement.rst](runs/timer_agreement.rst)), every surviving mutant has a test or a written reason ([tb/README.rst](tb/README.rst)), and the hand-off views are built and read back ([doc/integration.rst](doc/integration.rst)).

Open (none of these is a failed check):
- Four bank mutants and one slice mutant survive. Three bank mutants and the slice one are argued equivalent at the ports; the bank's inverted status-request synchronizer output is not equivalent, but it only copies status more often, which the interface allows, so no test at the ports can fail it ([tb/README.rst](tb/README.rst)). At a release the bank's own bench is not counted, and three bank control mutants that only it catches count as survivors (still above the bar).
- Sign-off's DRC samples 342 of the slice's 1,710 windows (and a sample of the bank's); the rest was not checked.
- The sign-off's timer reads a cell whose inputs carry one signal as if they switched one by one; timed together, as they do, the bank's setup margin is about 4 ps smaller and hold through such a cell can be flattered by 12 to 24 ps (*Timer agreement*). Every judged figure stays met either way.
- The memory clock and feedthrough steps measure and do not judge. After routing, two of the bank's memory clock pins sit 7.4 and 11.8 ps ahead of the registers at the slow corner, short of the 15 ps that the plan's window asks (the flow meets it at the clock tree stage only), and the worst up-bus feedthrough is 146.8 ps (`u_bank_4`) against its 150 ps bound.
- The `cfg_clk` pin window at the slow corner is met with 2.0 ps to spare (+118.0 ps at `u_bank_0` against +120 ps).
- The slice's clock tree is still about 630 ps deep at the slow corner (626.3 ps mean insertion at the top's port registers), set by the trunks to the upper banks plus the bank's own insertion.
- The bank's hold repair now times its core inputs at a minimum budget of 0, as mode shift asks, and the `dn_out` budget of -40 ps, so the bank holds 1,883 hold buffers against 1,261 before, and the chip's placed cells rose from 218,105 to 227,261.
- The slice's own ports keep a minimum budget of 0, since the specification gives none. Flat timing reads 10.0 ps of hold at `qm_ready` at the fast corner with the joined extraction, against +13.5 ps in the slice's sign-off; port paths are not judged there.
- The hand-off LEF and Liberty views are built by `make handoff` and not committed.

## RTL freeze

The RTL is frozen at 9e69a8f, the last RTL change, which gates each ingress word in four parts. The freeze fixes the outlines of both levels: `pb_bank` at 144.382 x 121.601 um and `pb_slice` at 294.624 x 561.060 um, with the banks in two columns of four above a 54 um strip; the locked limits hold them as goals. A later RTL change needs a reason from a report, a review or a failing test.

## Use

You need the installed `signoff` command (the project's sign-off), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's tools named in [tools/README.rst](tools/README.rst). The test command is `bash .ci/run`. It runs the function checks with coverage and mutants, the bank through placement with its equivalence proof, the slice through placement, the early sign-off of both levels and the floorplan check of both levels.

`make help` lists the targets. `make bank-route` and `make bank-signoff` take the bank to GDS and through its full sign-off, `make slice-route` and `make slice-signoff` do the same for the slice, and `make netlist-sim` runs the scan shift, reset and flat read-latency simulations. `make targets` checks the targets that sign-off does not measure on the final layouts of both levels and breaks their cells down by role, `make flat-timing` times the flat slice with its banks, `make budgets` checks the bank's minimum budgets, clock pin window and hold margin on it and writes [doc/budgets.rst](doc/budgets.rst), `make timer-agreement` times one flat path and the flat slice in both timers, and `make bus-plan` writes [doc/bus_plan.rst](doc/bus_plan.rst) from the routed layouts. `make handoff` builds every hand-off view of both levels into `build/handoff` with a manifest and reads each back, `make memory-clock` and `make feedthrough` measure the bank's memory clock skew and its up-bus feedthrough in the slice. `make signoff` does all of it from a clean checkout, the routes and both sign-offs at the release bars included (about two hours). `make model` runs the protocol models outside CI.

Open items are listed in `signoff/pending`. The specification is [doc/interface.rst](doc/interface.rst), the plan [doc/plan.rst](doc/plan.rst), and the runs are recorded in [runs/runs.rst](runs/runs.rst).
