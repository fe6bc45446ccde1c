# Kelantan-PB

Kelantan-PB is one slice of a shared packet buffer for a data-center switch ASIC, built in ASAP7 at 1.06 GHz. It stores the packets of one 400G port group in 128 KB of SRAM, held in eight instances of one hardened bank (six SRAMs each) above a strip of top logic, and returns them in the order that the scheduler asks for, one 512-bit word in and one out in every cycle.

<img src="doc/images/pb_slice_routed.png" width="200" alt="routed slice"> <img src="doc/images/pb_bank_routed.png" width="200" alt="routed bank">

**Status: both levels signed off at the release bars; release 1.0 is not made.** One `make signoff` from a clean checkout of dc8657d ran to its end in 1 h 37 min (96 min 32 s) on this machine ([runs/release_1_0.rst](runs/release_1_0.rst)). `pb_bank` and `pb_slice` (with the bank's GDS merged in) both ended in SIGNOFF PASS at the release bars (`signoff run --release`), and every project step passed but one: the hand-off views and their read-back, the netlist simulations (scan shift at 0 and +-300 ps, reset, read latency), flat timing, the memory clock and feedthrough measurements, the target check and the bus plan passed, and the budget check missed one of its seven checks, the bank's `dn_out` minimum budget, by 4.55 ps (below, and listed in `signoff/pending`). Flat hold on that path is met by 52.5 ps. Every figure below comes from that run unless its row says otherwise.

| target | goal | measured | run |
|---|---|---|---|
| write throughput | at least 542.7 Gb/s | 542.95 Gb/s | testbench `+test=workload` in the slice's sign-off |
| read throughput | at least 542.7 Gb/s | 542.95 Gb/s | same |
| read latency | at most 15 cycles, equal for every bank | 14 cycles, every bank, in the RTL and in the flat routed netlist | sign-off's bench; `make netlist-sim` |
| coverage | 90% of lines and branches | slice 99.6% and 99.1%, bank 100% and 99.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | slice 30 of 30 and 19 of 20, bank 27 of 30 and 17 of 20 (the bank's own bench not counted at a release) | sign-off |
| bank timing, routed | met at every corner and mode | setup +16.2 ps, hold +5.4 ps (fast, shift) | bank sign-off |
| bank IR drop | at most 1% (the bank's share) | 0.95% (VSS), 0.86% (VDD) | same |
| bank outline | 144.382 x 121.601 um, frozen | goal met, 17,557 um2 | same |
| bank DRC and LVS | no class of error beyond a stock block's | pass | same |
| slice timing, routed | met at every corner and mode | setup +23.7 ps, hold +7.6 ps; banks by their views | slice sign-off |
| slice IR drop | at most 2% (the top's share) | 1.86% (VSS), 1.84% (VDD) | same |
| slice outline | 294.624 x 561.060 um, frozen | goal met, 165,302 um2 | same |
| slice DRC and LVS | no class of error beyond a stock block's | pass, DRC on 342 of 1,710 windows | same |
| flat timing across the bank boundary | met at every corner and mode | setup +57.0 ps top to bank and +103.9 ps bank to top (SS, func); hold +9.8 ps inside the banks, +14.0 ps inside the top, +37.6 ps top to bank (FF) | `make flat-timing` |
| bank minimum budgets and hold margin | each budget within what the slice gives | guards of +20.8 ps (`up_in`) and +7.6 ps (`dn_in`); `dn_out` missed, -15 ps set where the slice allows -19.55 ps; the `cfg_clk` pin -46.3 to +108.0 ps from the `clk` pin at the slow corner and -31.8 to +53.0 ps at the fast, inside -60 to +120; worst hold loss in the slice 0.01 ps against the 3.7 ps margin | `make budgets`, [doc/budgets.rst](doc/budgets.rst) |
| SLVT share | at most 35% of cells | bank 13.8%, top 5.0%, chip 11.7% | `make targets`, runs/targets.rst |
| utilization | starting 50%, held within 45 to 60% | bank 54.0%, slice 49.2% with the banks by their contents | same |
| channels between banks | at most 10 um | 5.5 to 5.8 um | same |
| clock skew at port registers | within 5% of the period of the mean | bank 6.1 ps, top 13.5 ps of `clk` at the slow corner | same |
| clock skew, top to bank registers | the same | -5.0 to +17.2 ps of `clk` at the slow corner, -15.9 to +2.6 ps at the fast, in the flat slice | same |
| scan shift | every chain, clocks skewed both ways | 8 bank and 16 slice chains pass at 0 and +-300 ps | `make netlist-sim` |
| hand-off views | every view built and read back | 31 files with a manifest; read-back 18 of 18 parts pass, 4 bad views fail as they must | `make handoff` |
| placed cells | about 200,000 (the plan's estimate) | 218,105 without taps, tie cells, fill, decap and macros: 8 x 20,873 in the banks and 51,121 in the top, of them 20,522 hold buffers; 155,837 synthesized; 615,870 instances with fill and decap (table below) | `make targets` |

## Cells by role

Placed cells of each level by role, from `make targets` in the clean `make signoff` of dc8657d, beside the cells of each level's synthesized netlist (copied from `build/targets/cells.md`, which `scripts/cells_by_role.py` writes; how each role is recognized is in *Target check*, section *Cells by role*). The chip counts the top and eight banks.

| role | pb_bank placed | pb_bank synthesized | slice top placed | slice top synthesized | chip placed (top + 8 x bank) | chip synthesized |
|---|---:|---:|---:|---:|---:|---:|
| registers | 2,166 | 2,150 | 10,628 | 10,596 | 27,956 | 27,796 |
| logic | 12,446 | 13,072 | 23,380 | 23,415 | 122,948 | 127,991 |
| port buffers | 2,143 | 0 | 1,136 | 0 | 18,280 | 0 |
| repeaters | 2,726 | 0 | 4,925 | 0 | 26,733 | 0 |
| clock tree | 131 | 2 | 618 | 34 | 1,666 | 50 |
| hold buffers | 1,261 | 0 | 10,434 | 0 | 20,522 | 0 |
| taps and tie cells | 2,586 | 1 | 3,098 | 2 | 23,786 | 10 |
| fill | 10,139 | 0 | 26,269 | 0 | 107,381 | 0 |
| decap | 27,058 | 0 | 50,086 | 0 | 266,550 | 0 |
| macros | 6 | 6 | 0 | 0 | 48 | 48 |
| cells without taps, tie cells, fill, decap and macros | 20,873 | 15,224 | 51,121 | 34,045 | 218,105 | 155,837 |
| all instances | 60,662 | 15,231 | 130,574 | 34,047 | 615,870 | 155,895 |


## Closed and open

Closed by the closure work: the memories of the bank are clocked ahead of its registers and the bank's timing views give the slice the port registers' insertion, the bank's bus port buffers sit beside their pins, its minimum budgets and hold margin come from flat timing at the fast corner, each bank's `cfg_clk` pin is aimed at the centre of its shift-mode window, and the asynchronous resets are constrained alike in both modes (*Closure of clocks, budgets and port buffers*, [runs/closure_budgets.rst](runs/closure_budgets.rst)). The timer disagreement is explained ([runs/timer_agreement.rst](runs/timer_agreement.rst)), every surviving mutant has a test or a written reason ([tb/README.rst](tb/README.rst)), and the hand-off views are built and read back ([doc/integration.rst](doc/integration.rst)).

Open:
- The bank's `dn_out` minimum budget of -15 ps is 4.55 ps short of what the slice needs at the fast corner (`dn_out_lr_ptr1[10]` of `u_bank_4` into `u_read_sequencer.u_link_1.return_data[21]`, whose clock comes 37 ps after the top's mean). Flat hold on the path is +52.5 ps, so the design meets hold; what is missed is the bank's own closure covering the slice. Rebuilt with -40 ps the bank missed setup by 9.2 ps, and with -25 ps hold by 2.7 ps, because the budget moves the bank's hold repair at the clock tree stage (*Closure of clocks, budgets and port buffers*, section Release corrections). This keeps release 1.0 from being made.
- Four bank mutants and one slice mutant survive. Three bank mutants and the slice one are argued equivalent at the ports; the bank's inverted status-request synchronizer output is not equivalent, but it only copies status more often, which the interface allows, so no test at the ports can fail it ([tb/README.rst](tb/README.rst)). At a release the bank's own bench is not counted, and three bank control mutants that only it catches count as survivors (still above the bar).
- Sign-off's DRC samples 342 of the slice's 1,710 windows (and a sample of the bank's); the rest was not checked.
- The sign-off's timer reads a cell whose inputs carry one signal as if they switched one by one; timed together, as they do, the bank's setup margin is about 4 ps smaller and hold through such a cell can be flattered by 12 to 24 ps (*Timer agreement*). Every judged figure stays met either way.
- The memory clock and feedthrough steps measure and do not judge. After routing, three of the bank's memory clock pins sit 7.6 to 12.8 ps ahead of the registers at the slow corner, short of the 15 ps that the plan's window asks (the flow meets it at the clock tree stage only), and the worst up-bus feedthrough is 146.4 ps against its 150 ps bound.
- The slice's clock tree is still about 640 ps deep at the slow corner (642.4 ps mean insertion at the top's port registers), set by the trunks to the upper banks plus the bank's own insertion.
- The slice's own ports keep a minimum budget of 0, since the specification gives none. Flat timing reads 3.3 ps of hold at `sch_valid` at the fast corner with the joined extraction, against +7.6 ps in the slice's sign-off; port paths are not judged there.
- The hand-off LEF and Liberty views are built by `make handoff` and not committed.

## RTL freeze

The RTL is frozen at 9e69a8f, the last RTL change, which gates each ingress word in four parts. The freeze fixes the outlines of both levels: `pb_bank` at 144.382 x 121.601 um and `pb_slice` at 294.624 x 561.060 um, with the banks in two columns of four above a 54 um strip; the locked limits hold them as goals. A later RTL change needs a reason from a report, a review or a failing test.

## Use

You need the installed `signoff` command (the project's sign-off), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's tools named in [tools/README.rst](tools/README.rst). The test command is `bash .ci/run`. It runs the function checks with coverage and mutants, the bank through placement with its equivalence proof, the slice through placement, the early sign-off of both levels and the floorplan check of both levels.

`make help` lists the targets. `make bank-route` and `make bank-signoff` take the bank to GDS and through its full sign-off, `make slice-route` and `make slice-signoff` do the same for the slice, and `make netlist-sim` runs the scan shift, reset and flat read-latency simulations. `make targets` checks the targets that sign-off does not measure on the final layouts of both levels and breaks their cells down by role, `make flat-timing` times the flat slice with its banks, `make budgets` checks the bank's minimum budgets, clock pin window and hold margin on it and writes [doc/budgets.rst](doc/budgets.rst), `make timer-agreement` times one flat path and the flat slice in both timers, and `make bus-plan` writes [doc/bus_plan.rst](doc/bus_plan.rst) from the routed layouts. `make handoff` builds every hand-off view of both levels into `build/handoff` with a manifest and reads each back, `make memory-clock` and `make feedthrough` measure the bank's memory clock skew and its up-bus feedthrough in the slice. `make signoff` does all of it from a clean checkout, the routes and both sign-offs at the release bars included (about two hours). `make model` runs the protocol models outside CI.

Open items are listed in `signoff/pending`. The specification is [doc/interface.rst](doc/interface.rst), the plan [doc/plan.rst](doc/plan.rst), and the runs are recorded in [runs/runs.rst](runs/runs.rst).
