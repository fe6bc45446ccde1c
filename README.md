# Kelantan-PB

Kelantan-PB is one slice of a shared packet buffer for a data-center switch ASIC, built in ASAP7 at 1.06 GHz. It stores the packets of one 400G port group in 128 KB of SRAM, held in eight instances of one hardened bank (six SRAMs each) above a strip of top logic, and returns them in the order that the scheduler asks for, one 512-bit word in and one out in every cycle.

<img src="doc/images/pb_slice_routed.png" width="200" alt="routed slice"> <img src="doc/images/pb_bank_routed.png" width="200" alt="routed bank">

**Status: release 1.1, commit 5201fe4** (release 1.0 was 6b92e9d). Release 1.1 gives both levels clock trees designed from the floorplan (*Kelantan-PB design plan*, section Clocking): a port buffer beside each slice clock pin, now between the fourth and fifth data lanes, trunks up the channel between the bank columns to the bank pins, a compact strip tree balanced against the banks at its root, a bank tree of SLVT buffers with its memories on branches beside the root, scan segments taken again in the order of the tree's leaves, and bank minimum budgets derived from the slice. One `make signoff` from a clean checkout of 5201fe4 ran to its end in 2 h 7 min (127 min 16 s) on this machine ([runs/release_1_1.rst](runs/release_1_1.rst)). `pb_bank` and `pb_slice` (with the bank's GDS merged in) both ended in SIGNOFF PASS at the release bars (`signoff run --release`), and every project step passed: the routes, both sign-offs, the hand-off views with their read-back, the netlist simulations, flat timing, the bank budgets, the memory clock and feedthrough measurements, the target check (26 rows passed, the bank view's insertion open as `signoff/pending` lists it) and the bus plan. 5201fe4 holds the design of 13097f4, whose clean run failed one row of the target check, an estimate that timed the bank under its own driving cell; the check now times each bank with the edge that the slice gives its pin. Every figure below comes from the run of 5201fe4 unless its row says otherwise. The commits after 5201fe4 change documents, try a leakage recovery on the bank that was taken out again, and add work toward release 1.2 that no clean run has built yet: spare cell clusters at both levels, the bank's minimum input budgets held by the slice's flow, and a buffer under each row 0 bank clock pin (see *Closed and open*). The layouts that `make signoff` builds from main therefore differ from release 1.1's.

| target | goal | measured | run |
|---|---|---|---|
| write throughput | at least 542.7 Gb/s | 542.95 Gb/s | testbench `+test=workload` in the slice's sign-off |
| read throughput | at least 542.7 Gb/s | 542.95 Gb/s | same |
| read latency | at most 15 cycles, equal for every bank | 14 cycles, every bank, in the RTL and in the flat routed netlist | sign-off's bench; `make netlist-sim` |
| coverage | 90% of lines and branches | slice 99.6% and 99.1%, bank 100% and 99.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | slice 30 of 30 and 19 of 20, bank 27 of 30 and 17 of 20 (the bank's own bench not counted at a release) | sign-off |
| bank timing, routed | met at every corner and mode | setup +14.0 ps (up-bus feedthrough, slow), hold +7.5 ps (fast) | bank sign-off |
| bank IR drop | at most 1% (the bank's share) | 0.95% (VSS), 0.86% (VDD) | same |
| bank outline | 144.382 x 121.601 um, frozen | goal met, 17,557 um2 | same |
| bank DRC and LVS | no class of error beyond a stock block's | pass | same |
| slice timing, routed | met at every corner and mode, setup margin no less than release 1.0's +16.4 ps | setup +52.0 ps, hold +12.4 ps (fast); banks by their views | slice sign-off |
| slice IR drop | at most 2% (the top's share) | 1.86% (VSS), 1.84% (VDD) | same |
| slice outline | 294.624 x 561.060 um, frozen | goal met, 165,302 um2 | same |
| slice DRC and LVS | no class of error beyond a stock block's | pass, DRC on 342 of 1,710 windows | same |
| flat timing across the bank boundary | met at every corner and mode | setup +78.5 ps top to bank and +151.0 ps bank to top (slow, func); hold +7.5 ps inside the banks, +12.4 ps inside the top, +23.5 ps top to bank, +29.3 ps bank to top (fast, both modes) | `make flat-timing` |
| bank minimum budgets and hold margin | each budget within what the slice gives, in both modes | all 14 checks met: guards of +6.2 ps (`up_in`, 3 ps set), +22.9 ps (`dn_in`, 8 ps set) and +40.4 ps (`dn_out` between banks, 0 ps set) in mode func, +8.3, +29.8 and +39.1 ps in mode shift; the bottom row's `dn_out` into the top held +29.3 ps in the flat slice; worst hold loss 1.62 ps against the 3.7 ps margin | `make budgets`, [doc/budgets.rst](doc/budgets.rst) |
| `cfg_clk` pin window at the bank pins | at least 20 ps inside -60 to +120 ps at both corners | -19.7 to +94.0 ps at the slow corner and -25.4 to +66.9 ps at the fast (26.0 and 34.6 ps inside at the tightest ends) | `make budgets` |
| SLVT share | at most 35% of cells | bank 18.6%, top 5.5%, chip 16.0% | `make targets`, runs/targets.rst |
| utilization | starting 50%, held within 45 to 60% | bank 54.3%, slice 49.0% with the banks by their contents | same |
| channels between banks | at most 10 um | 5.5 to 5.8 um | same |
| clock skew at port registers | within 5% of the period of the mean | bank 6.0 ps, top 22.7 ps of `clk` at the slow corner | same |
| clock skew, top to bank registers | the same | +7.1 to +32.9 ps of `clk` at the slow corner, +16.3 to +32.1 ps at the fast, in the flat slice; +32.9 and +32.1 ps by the bank pins' arrival and each bank's insertion behind its pin | same |
| scan shift | every chain, clocks skewed both ways | 8 bank and 16 slice chains pass at 0 and +-300 ps | `make netlist-sim` |
| hand-off views | every view built and read back | 31 files with a manifest; read-back 18 of 18 parts pass, 4 bad views fail as they must | `make handoff` |

## Release 1.1 targets

The clock structure of release 1.1 was judged against these targets. Each release 1.1 figure comes from the run above; release 1.0's from its own release run (*Release 1.0*), and its power split from the sign-off power check on the rebuilt release 1.0 layouts (*Clock trees of release 1.0*).

| figure | release 1.0 | release 1.1 target | release 1.1 | run |
|---|---|---|---|---|
| mean `clk` arrival at the top's port registers, slow corner | 626.3 ps | at most 400 ps | 373.5 ps (402.3 ps late) | `make targets`; sign-off's clock latency 370.8 ps |
| mean `clk` arrival at the bank's port registers behind its pin, slow view | 234.0 ps (240.8 ps in sign-off) | at most 160 ps | 164.4 ps, **open** | `make targets`, bank view |
| hold buffers, chip (top and eight banks) | 26,204 | at most 13,000 | 11,281 | `make targets` |
| placed cells, chip, without taps, tie cells, fill, decap and macros | 227,261 | at most 215,000 | 213,965 | `make targets` |
| `cfg_clk` pin window at the bank pins, slow and fast | -38.8 to +118.0 ps | at least 20 ps inside -60 to +120 ps | -19.7 to +94.0 ps at the slow corner and -25.4 to +66.9 ps at the fast (26.0 and 34.6 ps inside at the tightest ends) | `make budgets` |
| slice setup and hold slack at sign-off | +16.4 ps, +13.5 ps | met, setup no less than release 1.0 | +52.0 ps, +12.4 ps | slice sign-off |
| slice `clk` insertion at sign-off, slow, typical, fast | 626.3, 470.2, 377.7 ps | | 370.8, 292.9, 252.7 ps | slice sign-off |
| bank `clk` insertion at sign-off, slow, typical, fast | 231.7, 163.9, 125.9 ps | | 187.3, 143.3, 120.1 ps | bank sign-off |
| slice power at sign-off (typical, workload) | 469.34 mW | must not rise | 469.47 mW, **+0.13 mW, open** | both sign-offs |
| the top's power: clock network, registers, logic, hold buffers | 4.43, 8.91, 3.89, 1.38 mW (18.60 mW) | | 4.58, 8.89, 4.24, 0.39 mW (18.11 mW) | `scripts/power_split.py` on the slice's power check |
| each bank's power: clock network, registers, logic, hold buffers, memories | 0.96, 1.80, 1.70, 0.08, 20.81 mW (56.34 mW with the memories' stated power) | | 1.00, 1.81, 1.77, 0.04, 20.81 mW (56.42 mW) | same, on the bank's |

## Cells by role

Placed cells of each level by role, from `make targets` in the clean `make signoff` of 5201fe4, beside the cells of each level's synthesized netlist (copied from `build/targets/cells.md`, which `scripts/cells_by_role.py` writes; how each role is recognized is in *Target check*, section *Cells by role*). The chip counts the top and eight banks.

| role | pb_bank placed | pb_bank synthesized | slice top placed | slice top synthesized | chip placed (top + 8 x bank) | chip synthesized |
|---|---:|---:|---:|---:|---:|---:|
| registers | 2,166 | 2,150 | 10,628 | 10,596 | 27,956 | 27,796 |
| logic | 12,978 | 13,072 | 23,424 | 23,594 | 127,248 | 128,170 |
| port buffers | 2,133 | 0 | 1,150 | 0 | 18,214 | 0 |
| repeaters | 2,924 | 0 | 4,577 | 0 | 27,969 | 0 |
| clock tree | 92 | 2 | 561 | 34 | 1,297 | 50 |
| hold buffers | 1,138 | 0 | 2,177 | 0 | 11,281 | 0 |
| taps and tie cells | 2,586 | 1 | 3,099 | 2 | 23,787 | 10 |
| fill | 10,214 | 0 | 24,234 | 0 | 105,946 | 0 |
| decap | 26,809 | 0 | 52,081 | 0 | 266,553 | 0 |
| macros | 6 | 6 | 0 | 0 | 48 | 48 |
| cells without taps, tie cells, fill, decap and macros | 21,431 | 15,224 | 42,517 | 34,224 | 213,965 | 156,016 |
| all instances | 61,046 | 15,231 | 121,931 | 34,226 | 610,299 | 156,074 |

## Closed and open

Closed by release 1.1 (*Clock trees of release 1.1*, [runs/clock_trees_1_1.rst](runs/clock_trees_1_1.rst)): the slice's strip no longer reaches its registers through a path that climbs into the bank rows and comes back, the top's port registers see `clk` at 370.8 ps instead of 626.3 ps, the bank's tree is six levels of SLVT buffers with its memories on branches beside the root, the bank's `dn_out` minimum budget is 0 and mode shift's bus budgets are the functional ones, both derived from the slice, the scan segments of the strip follow the tree's leaves, and the chip holds 11,281 hold buffers instead of 26,204. The plan's new Clocking section was reviewed by a reviewer who had only the requirement and the plan; each finding, its fix and its covering run are in *Kelantan-PB design review* ([doc/design_review.rst](doc/design_review.rst)).

Closed after the clean run of 13097f4: the target check's estimate of the skew between the top's and the banks' `clk` registers read +50.5 ps at `u_bank_4` (slow) against 47.2 ps, since it timed the bank's insertion under the bank's own 2-drive driving cell (187.3 ps behind the pin, where the flat slice gives 163.0 to 169.3 ps). It now times each bank without that cell and with the edge that the slice gives its pin (163.4 to 169.7 ps), and reads +32.9 ps, as the flat slice does (*Clock trees of release 1.1*, section Skew estimate of the target check).

Open:
- Release 1.2 is not made. Main adds spare cell clusters (*Kelantan-PB design plan*, section Spare cells: 24 in the bank and 33 in the strip on the last working run, each of twelve LVT spares and a tie cell, placed fixed after the first global placement), a hold data check at every bank bus input that holds the bank's minimum budget in the slice's flow, a buffer under each row 0 bank clock pin, and the spare cell check in `make targets` with seven fault cases. Working runs (runs/spares_and_budgets.rst) gave: banks with spares that passed their full sign-off with no exception added, and whose spares pass every spare cell check (worst cell 21.1 um from a complete cluster); a slice whose spare check still fails coverage on 2 cells (137 um), and a placed slice with eleven registers in the north margin, too low for a cluster, which the cover leaves out; row 0 clock pin edges of 16 ps against about 100 ps; the budget check repairing an `up_in` bit that arrived 6.1 ps short of its 3 ps budget, at the cost of twice the top's hold buffers (4,331 to 5,029 against 2,177, with 11,989 for the slice and its banks); and, on one working slice, 468.92 mW at sign-off's power check, under release 1.0's 469.34 mW, by flow variation in the banks. Not yet done: the slice's full sign-off and `make budgets` on these layouts with the fault cases of a slice without the constraint and of a raised budget, the slice's spare coverage, the spare clusters in the layout pictures and a spare cell list in the hand-off views, the integration guide's section on spare cells, the metal-only ECO stage and its rehearsal, the levelling of row 0's routed clock arrival (about 30 ps later than the other rows), a fourth leakage attempt with the spares' power counted, and the clean run of release 1.2.
- The bank's slow view gives its port registers 164.4 ps behind the pin, over the 160 ps target (listed in `signoff/pending`; `make targets` shows it as open). Clock gates of four and eight drives would meet it but cost 442 and 574 more hold buffers in each bank, and a scripted tree of four stages clocked the gated registers 40 to 60 ps late.
- The slice's power at sign-off rose by 0.13 mW (0.03%), to 469.47 mW: the top fell by 0.50 mW, chiefly in hold buffers, and each bank rose by 0.08 mW, in its SLVT clock buffers and logic. The target asked that it not rise (listed in `signoff/pending`). Two attempts swapped the routed bank's SLVT cells with setup slack to spare for their LVT twins (*Clock trees of release 1.1*, section Leakage of the bank). With the port paths swapped too, the bank's views handed the slice less slack into the banks and the top rose by 1.16 mW. Without them each bank fell to 56.40 mW and a slice built on them read 469.05 mW, but its different tree and repair delivered one `up_in` bit of `u_bank_4` 1.38 ps after the bank's clock, under the bank's 3 ps minimum budget, which the slice's flow does not hold at the bank pins, and left one scan-enable trunk buffer with a 339.6 ps input edge against the 320 ps limit. A third attempt left out every cell that loads a port path's net too: the slice then built the release's layout byte for byte, but the 659 swaps saved only 0.009 mW a bank (about 469.40 mW for the slice). The recovery was taken out again; the next attempt needs the bank's minimum budgets held by the slice's flow first.
- The bank's setup margin fell from +17.4 to +14.0 ps (still met); the target on setup margin is the slice's, +52.0 ps against +16.4 ps.
- The slice's clock pins moved between the fourth and fifth data lanes, which the interface now gives; a chip that placed release 1.0's pins must follow.
- Four bank mutants and one slice mutant survive, argued in [tb/README.rst](tb/README.rst); sign-off's DRC samples 342 of the slice's 1,710 windows; the timer-agreement findings of release 1.0 stand (*Timer agreement*); the memory clock and feedthrough steps measure and do not judge (memory clock pins 30.4 to 45.7 ps ahead of the registers at the slow corner, inside the plan's window, and 8.5 to 22.9 ps at the fast, with the SRAM write hold at +15.1 ps; worst up-bus feedthrough 142.4 ps against 150 ps).
- The hand-off LEF and Liberty views are built by `make handoff` and not committed.

## RTL freeze

The RTL is frozen at 9e69a8f, the last RTL change, which gates each ingress word in four parts. The freeze fixes the outlines of both levels: `pb_bank` at 144.382 x 121.601 um and `pb_slice` at 294.624 x 561.060 um, with the banks in two columns of four above a 54 um strip; the locked limits hold them as goals. A later RTL change needs a reason from a report, a review or a failing test.

## Use

You need the installed `signoff` command (the project's sign-off), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's tools named in [tools/README.rst](tools/README.rst). The test command is `bash .ci/run`. It runs the function checks with coverage and mutants, the bank through placement with its equivalence proof, the slice through placement, the early sign-off of both levels and the floorplan check of both levels.

`make help` lists the targets. `make bank-route` and `make bank-signoff` take the bank to GDS and through its full sign-off, `make slice-route` and `make slice-signoff` do the same for the slice, and `make netlist-sim` runs the scan shift, reset and flat read-latency simulations. `make targets` checks the targets that sign-off does not measure on the final layouts of both levels and breaks their cells down by role, `make flat-timing` times the flat slice with its banks, `make budgets` checks the bank's minimum budgets, clock pin window and hold margin on it and writes [doc/budgets.rst](doc/budgets.rst), `make timer-agreement` times one flat path and the flat slice in both timers, and `make bus-plan` writes [doc/bus_plan.rst](doc/bus_plan.rst) from the routed layouts. `make handoff` builds every hand-off view of both levels into `build/handoff` with a manifest and reads each back, `make memory-clock` and `make feedthrough` measure the bank's memory clock skew and its up-bus feedthrough in the slice. `make signoff` does all of it from a clean checkout, the routes and both sign-offs at the release bars included (about two hours). `make model` runs the protocol models outside CI.

Open items are listed in `signoff/pending`. The specification is [doc/interface.rst](doc/interface.rst), the plan [doc/plan.rst](doc/plan.rst), and the runs are recorded in [runs/runs.rst](runs/runs.rst).
