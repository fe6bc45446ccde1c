# Kelantan-PB

Kelantan-PB is one slice of a shared packet buffer for a data-center switch ASIC, built in ASAP7 at 1.06 GHz. It stores the packets of one 400G port group in 128 KB of SRAM, held in eight instances of one hardened bank (six SRAMs each) above a strip of top logic, and returns them in the order that the scheduler asks for, one 512-bit word in and one out in every cycle.

<img src="doc/images/pb_slice_routed.png" width="200" alt="routed slice"> <img src="doc/images/pb_bank_routed.png" width="200" alt="routed bank">

**Status: signed off.** Both levels are routed to GDS and each full sign-off ends in SIGNOFF PASS: `pb_bank` (27 checks) and `pb_slice` with the bank's GDS merged in (29 checks, DRC on 342 of its 1,710 windows), on the layouts of 4b59dd9. Flat timing across the bank boundary and the project's own target checks pass on the same layouts, and `signoff/pending` is empty. The RTL is frozen (below). Still open: the slice's seven surviving mutants have no new tests yet ([tb/README.rst](tb/README.rst)), and the slice keeps only 4.3 ps of hold margin. The sign-off's timer reads a cell whose inputs carry one signal as if they switched one by one; timed together, as they switch, the bank's setup margin is 3.8 ps smaller and every other worst figure moves by at most 1.5 ps (*Timer agreement*).

| target | goal | measured | run |
|---|---|---|---|
| write throughput | at least 542.7 Gb/s | 542.95 Gb/s | testbench `+test=workload`, function checks on 9e69a8f |
| read throughput | at least 542.7 Gb/s | 542.95 Gb/s | same |
| read latency | at most 15 cycles, equal for every bank | 14 cycles, every bank, in the RTL and in the flat routed netlist | `+test=latency`; `make netlist-sim` on the final layouts of 4b59dd9 |
| coverage | 90% of lines and branches | slice 99.6% and 99.1%, bank 100% and 99.4% | function checks on 9e69a8f |
| mutants | 26 of 30, 14 of 20 in control logic | slice 27 and 16, bank 26 and 16 | same |
| bank timing, routed | met at every corner and mode | setup +18.4 ps, hold +12.9 ps | bank sign-off on 4b59dd9 (layout of 0f2d7ac), runs/bank_pin_access.rst |
| bank IR drop | at most 1% (the bank's share) | 0.95% | same |
| bank DRC and LVS | no class of error beyond a stock block's | pass | same |
| slice timing, routed | met at every corner and mode | setup +12.1 ps, hold +4.3 ps, banks by their views | slice sign-off on 4b59dd9, runs/pb_slice_closure.rst |
| slice IR drop | at most 2% (the top's share) | 1.83% VDD, 1.85% VSS | same |
| slice DRC and LVS | no class of error beyond a stock block's | pass | same |
| flat timing across the bank boundary | met at every corner and mode | setup +16.4 ps top to bank (SS, func), hold +9.6 ps inside the banks (FF, shift) | `make flat-timing` on the final layouts, runs/flat_timing.rst |
| SLVT share | at most 35% of cells | bank 14.7%, top 3.5%, chip 12.2% | `make targets` on the final layouts, runs/targets.rst |
| utilization | starting 50%, held within 45 to 60% | bank 54.8%, slice 49.9% with the banks by their contents | same |
| channels between banks | at most 10 um | 5.5 to 5.8 um | same |
| clock skew at port registers | within 5% of the period of the mean | bank 5.1 ps, top 20.6 ps of `clk` at the slow corner | same |
| clock skew, top to bank registers | the same | -2.8 to +25.5 ps of `clk` at the slow corner in the flat slice | same |
| scan shift | every chain, clocks skewed both ways | 8 bank and 16 slice chains pass at 0 and +-300 ps | `make netlist-sim` on the final layouts |
| placed cells | about 200,000 | 232,782: 8 x 22,461 in the banks and 53,094 in the top, taps and fill left out | `make targets` on the final layouts |

## Cells by role

Placed cells of each level by role, from `make targets` on 42b07a5 with the final layouts of both levels' sign-off (the layouts of 4b59dd9), beside the cells of each level's synthesized netlist. The table is copied from the file that `scripts/cells_by_role.py` writes (`build/targets/cells.md`); how each role is recognized is in *Target check*, section *Cells by role*. The chip counts the top and its eight banks by their cells. The 232,782 placed cells of the target table are the cells of the last row but one with the tie cells (42 in each bank, 1,136 in the top).

| role | pb_bank placed | pb_bank synthesized | slice top placed | slice top synthesized | chip placed (top + 8 x bank) | chip synthesized |
|---|---:|---:|---:|---:|---:|---:|
| registers | 2,166 | 2,150 | 10,628 | 10,596 | 27,956 | 27,796 |
| logic | 12,453 | 13,072 | 23,143 | 23,291 | 122,767 | 127,867 |
| port buffers | 2,143 | 0 | 1,139 | 0 | 18,283 | 0 |
| repeaters | 1,133 | 0 | 6,876 | 0 | 15,940 | 0 |
| clock tree | 120 | 2 | 652 | 34 | 1,612 | 50 |
| hold buffers | 4,404 | 0 | 9,520 | 0 | 44,752 | 0 |
| taps and tie cells | 2,586 | 1 | 3,098 | 2 | 23,786 | 10 |
| fill | 10,628 | 0 | 27,453 | 0 | 112,477 | 0 |
| decap | 26,489 | 0 | 50,350 | 0 | 262,262 | 0 |
| macros | 6 | 6 | 0 | 0 | 48 | 48 |
| cells without taps, tie cells, fill, decap and macros | 22,419 | 15,224 | 51,958 | 33,921 | 231,310 | 155,713 |
| all instances | 62,128 | 15,231 | 132,859 | 33,923 | 629,883 | 155,771 |

## RTL freeze

The RTL is frozen at 9e69a8f, the last RTL change, which gates each ingress word in four parts. The freeze fixes the outlines of both levels: `pb_bank` at 144.382 x 121.601 um and `pb_slice` at 294.624 x 561.060 um, with the banks in two columns of four above a 54 um strip. A later RTL change needs a reason from a report, a review or a failing test.

## Use

You need the installed `signoff` command (the project's sign-off), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's tools named in [tools/README.rst](tools/README.rst). The test command is `bash .ci/run`. It runs the function checks with coverage and mutants, the bank through placement with its equivalence proof, the slice through placement, the early sign-off of both levels and the floorplan check of both levels.

`make help` lists the targets. `make bank-route` and `make bank-signoff` take the bank to GDS and through its full sign-off, `make slice-route` and `make slice-signoff` do the same for the slice, and `make netlist-sim` runs the scan shift, reset and flat read-latency simulations. `make targets` checks the targets that sign-off does not measure on the final layouts of both levels and breaks their cells down by role, `make flat-timing` times the flat slice with its banks, `make budgets` checks the bank's minimum budgets, clock pin window and hold margin on it and writes [doc/budgets.rst](doc/budgets.rst), `make timer-agreement` times one flat path and the flat slice in both timers, and `make bus-plan` writes [doc/bus_plan.rst](doc/bus_plan.rst) from the routed layouts. `make signoff` does all of it from a clean checkout, the routes and both sign-offs included. `make model` runs the protocol models outside CI.

Open items are listed in `signoff/pending`. The specification is [doc/interface.rst](doc/interface.rst), the plan [doc/plan.rst](doc/plan.rst), and the runs are recorded in [runs/runs.rst](runs/runs.rst).
