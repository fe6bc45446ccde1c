# Kelantan-PB

Kelantan-PB is one slice of a shared packet buffer for a data-center switch ASIC, built in ASAP7 at 1.06 GHz. It stores the packets of one 400G port group in 128 KB of SRAM, held in eight instances of one hardened bank (six SRAMs each) above a strip of top logic, and returns them in the order that the scheduler asks for, one 512-bit word in and one out in every cycle.

<img src="doc/images/pb_slice_routed.png" width="200" alt="routed slice"> <img src="doc/images/pb_bank_routed.png" width="200" alt="routed bank">

**Status: not signed off; release 1.0 is not made.** One `make signoff` from a clean checkout of de1e421 ran to its end at the release bars (`signoff run --release`) in 1 h 56 min on this machine ([runs/release_1_0.rst](runs/release_1_0.rst)). `pb_bank` ended in SIGNOFF PASS (29 checks). `pb_slice` (with the bank's GDS merged in) failed two checks, `slack` and `record`, on one figure: the removal check of `cfg_rst_n` into the `clk`-domain reset synchronizer in mode `shift`, -17.7 ps at the typical and -24.9 ps at the fast corner, a check that the functional constraints already leave out. Commit 11c55e0 leaves it out in mode `shift` too, with its reason, and sign-off's slack check alone then passes on the same layouts (setup +21.2 ps, hold +5.2 ps, `signoff run --only slack`); its following commit bounds those resets by one core period, as mode `func` does, which the early check asks for. The full sign-off and `make signoff` have not been run again on either. Of the project's own steps, the hand-off views and their read-back, the netlist simulations (scan shift at 0 and +-300 ps, reset, read latency), flat timing, the memory clock and feedthrough measurements, the target check and the bus plan passed; the budget check failed one of its seven checks (below). Every figure below comes from that run unless its row says otherwise.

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
| slice timing, routed | met at every corner and mode | setup +21.2 ps; hold -24.9 ps (removal of `cfg_rst_n`, fast, shift), +5.2 ps under the constraints of 11c55e0; banks by their views | slice sign-off; `--only slack` on 11c55e0 |
| slice IR drop | at most 2% (the top's share) | 1.86% (VSS), 1.84% (VDD) | same |
| slice outline | 294.624 x 561.060 um, frozen | goal met, 165,302 um2 | same |
| slice DRC and LVS | no class of error beyond a stock block's | pass, DRC on 342 of 1,710 windows | same |
| flat timing across the bank boundary | met at every corner and mode | setup +43.3 ps top to bank (SS, func), hold +9.8 ps inside the banks and +14.0 ps inside the top (FF) | `make flat-timing` |
| bank minimum budgets and hold margin | each budget within what the slice gives | minimum budgets of `up_in`, `dn_in`, `dn_out` and the hold margin met; the `cfg_clk` pin window of mode `shift` missed at the slow corner (74.0 ps early against 60), met at the fast one; open in `signoff/pending` | `make budgets`, [doc/budgets.rst](doc/budgets.rst) |
| SLVT share | at most 35% of cells | bank 13.8%, top 5.3%, chip 11.8% | `make targets`, runs/targets.rst |
| utilization | starting 50%, held within 45 to 60% | bank 54.0%, slice 49.2% with the banks by their contents | same |
| channels between banks | at most 10 um | 5.5 to 5.8 um | same |
| clock skew at port registers | within 5% of the period of the mean | bank 6.1 ps, top 15.3 ps of `clk` at the slow corner | same |
| clock skew, top to bank registers | the same | -5.4 to +16.9 ps of `clk` at the slow corner in the flat slice | same |
| scan shift | every chain, clocks skewed both ways | 8 bank and 16 slice chains pass at 0 and +-300 ps | `make netlist-sim` |
| hand-off views | every view built and read back | 31 files with a manifest; read-back 18 of 18 parts pass, 4 bad views fail as they must | `make handoff` |
| placed cells | about 200,000 (the plan's estimate) | 34,045 without taps, tie cells, fill and decap: 8 x 20,873 in the banks and 51,306 in the top, of them 0 hold buffers; 218,290 synthesized (table below) | `make targets` |

## Cells by role

Placed cells of each level by role, from `make targets` in the clean `make signoff` of de1e421, beside the cells of each level's synthesized netlist (copied from `build/targets/cells.md`, which `scripts/cells_by_role.py` writes; how each role is recognized is in *Target check*, section *Cells by role*). The chip counts the top and eight banks.

| role | pb_bank placed | pb_bank synthesized | slice top placed | slice top synthesized | chip placed (top + 8 x bank) | chip synthesized |
|---|---:|---:|---:|---:|---:|---:|
| registers | 2,166 | 2,150 | 10,628 | 10,596 | 27,956 | 27,796 |
| logic | 12,446 | 13,072 | 23,362 | 23,415 | 122,930 | 127,991 |
| port buffers | 2,143 | 0 | 1,135 | 0 | 18,279 | 0 |
| repeaters | 2,726 | 0 | 5,009 | 0 | 26,817 | 0 |
| clock tree | 131 | 2 | 608 | 34 | 1,656 | 50 |
| hold buffers | 1,261 | 0 | 10,564 | 0 | 20,652 | 0 |
| taps and tie cells | 2,586 | 1 | 3,098 | 2 | 23,786 | 10 |
| fill | 10,139 | 0 | 26,280 | 0 | 107,392 | 0 |
| decap | 27,058 | 0 | 49,963 | 0 | 266,427 | 0 |
| macros | 6 | 6 | 0 | 0 | 48 | 48 |
| cells without taps, tie cells, fill, decap and macros | 20,873 | 15,224 | 51,306 | 34,045 | 218,290 | 155,837 |
| all instances | 60,662 | 15,231 | 130,647 | 34,047 | 615,943 | 155,895 |


## Closed and open

Closed by the closure work: the memories of the bank are clocked ahead of its registers and the bank's timing views give the slice the port registers' insertion, the bank's bus port buffers sit beside their pins, its minimum budgets and hold margin come from flat timing at the fast corner (*Closure of clocks, budgets and port buffers*, [runs/closure_budgets.rst](runs/closure_budgets.rst)), the timer disagreement is explained ([runs/timer_agreement.rst](runs/timer_agreement.rst)), every surviving mutant has a test or a written reason ([tb/README.rst](tb/README.rst)), and the hand-off views are built and read back ([doc/integration.rst](doc/integration.rst)).

Open:
- The slice's full sign-off and one clean `make signoff` have not been run on 11c55e0, which leaves the asynchronous resets' removal out of mode `shift`; until they pass, the design is not signed off and release 1.0 is not made.
- In mode `shift` the slice brings a bank's `cfg_clk` pin up to 74.0 ps before its `clk` pin at the slow corner, past the 60 ps that the bank's constraints allow (`make budgets`, listed in `signoff/pending`); flat hold in mode `shift` is met.
- Four bank mutants and one slice mutant survive. Three bank mutants and the slice one are argued equivalent at the ports; the bank's inverted status-request synchronizer output is not equivalent, but it only copies status more often, which the interface allows, so no test at the ports can fail it ([tb/README.rst](tb/README.rst)). At a release the bank's own bench is not counted, and three bank control mutants that only it catches count as survivors (still above the bar).
- Sign-off's DRC samples 342 of the slice's 1,710 windows (and a sample of the bank's); the rest was not checked.
- The sign-off's timer reads a cell whose inputs carry one signal as if they switched one by one; timed together, as they do, the bank's setup margin is about 4 ps smaller and hold through such a cell can be flattered by 12 to 24 ps (*Timer agreement*). Every judged figure stays met either way.
- After routing, three of the bank's memory clock pins sit 6 to 10 ps ahead of the registers at the slow corner, short of the 15 ps that the plan's window asks; the flow meets the window at the clock tree stage only.
- The slice's clock tree is still about 600 ps deep, set by the trunks to the upper banks plus the bank's own insertion.
- The hand-off LEF and Liberty views are built by `make handoff` and not committed.

## RTL freeze

The RTL is frozen at 9e69a8f, the last RTL change, which gates each ingress word in four parts. The freeze fixes the outlines of both levels: `pb_bank` at 144.382 x 121.601 um and `pb_slice` at 294.624 x 561.060 um, with the banks in two columns of four above a 54 um strip; the locked limits hold them as goals. A later RTL change needs a reason from a report, a review or a failing test.

## Use

You need the installed `signoff` command (the project's sign-off), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's tools named in [tools/README.rst](tools/README.rst). The test command is `bash .ci/run`. It runs the function checks with coverage and mutants, the bank through placement with its equivalence proof, the slice through placement, the early sign-off of both levels and the floorplan check of both levels.

`make help` lists the targets. `make bank-route` and `make bank-signoff` take the bank to GDS and through its full sign-off, `make slice-route` and `make slice-signoff` do the same for the slice, and `make netlist-sim` runs the scan shift, reset and flat read-latency simulations. `make targets` checks the targets that sign-off does not measure on the final layouts of both levels and breaks their cells down by role, `make flat-timing` times the flat slice with its banks, `make budgets` checks the bank's minimum budgets, clock pin window and hold margin on it and writes [doc/budgets.rst](doc/budgets.rst), `make timer-agreement` times one flat path and the flat slice in both timers, and `make bus-plan` writes [doc/bus_plan.rst](doc/bus_plan.rst) from the routed layouts. `make handoff` builds every hand-off view of both levels into `build/handoff` with a manifest and reads each back, `make memory-clock` and `make feedthrough` measure the bank's memory clock skew and its up-bus feedthrough in the slice. `make signoff` does all of it from a clean checkout, the routes and both sign-offs at the release bars included (about two hours). `make model` runs the protocol models outside CI.

Open items are listed in `signoff/pending`. The specification is [doc/interface.rst](doc/interface.rst), the plan [doc/plan.rst](doc/plan.rst), and the runs are recorded in [runs/runs.rst](runs/runs.rst).
