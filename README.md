# Kelantan-PB

Kelantan-PB is one slice of a shared packet buffer for a data-center switch ASIC, built in ASAP7 at 1.06 GHz. It stores the packets of one 400G port group in 128 KB of SRAM, held in eight instances of one hardened bank (six SRAMs each) above a strip of top logic, and returns them in the order that the scheduler asks for, one 512-bit word in and one out in every cycle.

<img src="doc/images/pb_slice_routed.png" width="200" alt="routed slice"> <img src="doc/images/pb_bank_routed.png" width="200" alt="routed bank">

**Status: main at 094df1b, built and signed off by one clean `make signoff` (not a numbered release), in which every step passed but the target check, which fails the slice's power at sign-off: 469.49 mW against the best figure of 469.47 mW that its pending row gives; the commits after 094df1b change documents and the target check's fault cases (1359480), which `make targets` ran again on that run's outputs.** The last release is 1.1, commit 5201fe4 (release 1.0 was 6b92e9d). Since release 1.1 the strip's read sequencer takes its link commands in a new order, so that reads waiting ahead no longer stall behind discards of long packets or behind later reads (*Read command order*, [runs/read_command_order.rst](runs/read_command_order.rst)), and the slice's flow holds the bank's minimum input budgets at every bank bus pin, levels row 0's bank clock pins under the top row against what routing adds to them, and moves clock gates' scan enables to their nearest leaf after the clock tree. The slice's global placement now swells cells where the strip's routes would fill more than 85% of their tracks, packs the other cells to 70%, and places three draws side by side to keep the least crowded: the placements after release 1.1 had stopped making room for routes two rounds early, and the top took 0.58 mW more in detours and repair (*Slice power and the strip's placement*, [runs/slice_power_placement.rst](runs/slice_power_placement.rst)). Neither level places spare cell clusters, and the bank is release 1.1's bank byte for byte (*Bank port register insertion*, [runs/port_register_insertion.rst](runs/port_register_insertion.rst)). One `make signoff` from a clean checkout of 094df1b ran to its end in 2 h 27 min (146 min 49 s, started 12:15:04 UTC on 2026-12-25) on this machine. `pb_bank` and `pb_slice` (with the bank's GDS merged in) both ended in SIGNOFF PASS at the release bars (`signoff run --release`), and every other project step passed: the routes, both sign-offs, the hand-off views with their read-back, the netlist simulations, flat timing, the bank budgets, the memory clock and feedthrough measurements and the bus plan. The target check gave 26 rows passed, the bank view's insertion open at its best figure as `signoff/pending` lists it, and two rows failed: the slice's power at sign-off, 469.49 mW, misses the release 1.1 target of not rising above release 1.0's 469.34 mW and is worse than release 1.1's 469.47 mW, the best figure that its pending row gives. Every figure below comes from that run unless its row says otherwise. Figures of paths through a memory are estimates: they rest on the memories' typical-only timing view with a 10% derate (*Kelantan-PB integration guide*, section What was not checked).

| target | goal | measured | run |
|---|---|---|---|
| write throughput | at least 542.7 Gb/s | 542.95 Gb/s | testbench `+test=workload` in the slice's sign-off |
| read throughput | at least 542.7 Gb/s | 542.95 Gb/s | same |
| read latency | at most 15 cycles, equal for every bank | 14 cycles, every bank, in the RTL and in the flat routed netlist | sign-off's bench; `make netlist-sim` |
| coverage | 90% of lines and branches | slice 99.6% and 99.1%, bank 100% and 99.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | slice 30 of 30 and 19 of 20, bank 27 of 30 and 17 of 20 (the bank's own bench not counted at a release) | sign-off |
| bank timing, routed | met at every corner and mode | estimate: setup +14.0 ps (slow), hold +7.5 ps (fast) | bank sign-off |
| bank IR drop | at most 1% (the bank's share) | 0.95% (VSS), 0.86% (VDD) | same |
| bank outline | 144.382 x 121.601 um, frozen | goal met, 17,557 um2 | same |
| bank DRC and LVS | no class of error beyond a stock block's | pass | same |
| slice timing, routed | met at every corner and mode, setup margin no less than release 1.0's +16.4 ps | estimate: setup +45.6 ps (slow), hold +8.2 ps (fast); banks by their views | slice sign-off |
| slice IR drop | at most 2% (the top's share) | 1.86% (VSS), 1.84% (VDD) | same |
| slice outline | 294.624 x 561.060 um, frozen | goal met, 165,302 um2 | same |
| slice DRC and LVS | no class of error beyond a stock block's | pass, DRC on 342 of 1,710 windows | same |
| flat timing across the bank boundary | met at every corner and mode | estimate: setup +80.8 ps top to bank and +189.6 ps bank to top (slow, func); hold +7.5 ps inside the banks, +9.9 ps inside the top, +45.1 ps top to bank, +32.5 ps bank to top (fast, both modes) | `make flat-timing` |
| bank minimum budgets and hold margin | each budget within what the slice gives, in both modes | all 14 checks met: guards of +27.8 ps (`up_in`, 3 ps set), +30.5 ps (`dn_in`, 8 ps set) and +51.1 ps (`dn_out` between banks, 0 ps set) in mode func, +33.1, +36.4 and +65.2 ps in mode shift; the bottom row's `dn_out` into the top held +32.5 ps in the flat slice; worst hold loss 0.06 ps against the 3.7 ps margin | `make budgets`, [doc/budgets.rst](doc/budgets.rst) |
| `cfg_clk` pin window at the bank pins | at least 20 ps inside -60 to +120 ps at both corners | -13.5 to +79.7 ps at the slow corner and -15.6 to +58.9 ps at the fast (40.3 and 44.4 ps inside at the tightest ends) | `make budgets` |
| SLVT share | at most 35% of cells | bank 18.6%, top 5.8%, chip 16.0% | `make targets`, runs/targets.rst |
| utilization | starting 50%, held within 45 to 60% | bank 54.3%, slice 49.0% with the banks by their contents | same |
| channels between banks | at most 10 um | 5.5 to 5.8 um | same |
| clock skew at port registers | within 5% of the period of the mean | bank 6.0 ps, top 19.1 ps of `clk` at the slow corner | same |
| clock skew, top to bank registers | the same | +9.6 to +19.0 ps of `clk` at the slow corner, +3.9 to +33.9 ps at the fast, in the flat slice; +19.1 and +34.0 ps by the bank pins' arrival and each bank's insertion behind its pin | same |
| scan shift | every chain, clocks skewed both ways | 8 bank and 16 slice chains pass at 0 and +-300 ps | `make netlist-sim` |
| hand-off views | every view built and read back | 31 files with a manifest; read-back 18 of 18 parts pass, 4 bad views fail as they must | `make handoff` |

## Release 1.1 targets

The clock structure of release 1.1 was judged against these targets. Release 1.0's figures come from its own release run (*Release 1.0*), release 1.1's from its run (*Release 1.1*), and main's from the run above.

| figure | release 1.0 | release 1.1 target | release 1.1 | main, 094df1b | run |
|---|---|---|---|---|---|
| mean `clk` arrival at the top's port registers, slow corner | 626.3 ps | at most 400 ps | 373.5 ps (402.3 ps late) | 367.5 ps (395.9 ps late) | `make targets` |
| mean `clk` arrival at the bank's port registers behind its pin, slow view | 234.0 ps (240.8 ps in sign-off) | at most 160 ps | 164.4 ps, **open** | 164.4 ps, **open** at its best figure | `make targets`, bank view |
| hold buffers, chip (top and eight banks) | 26,204 | at most 13,000 | 11,281 | 11,156 | `make targets` |
| placed cells, chip, without taps, tie cells, fill, decap, macros and spares | 227,261 | at most 215,000 | 213,965 | 213,506 | `make targets` |
| `cfg_clk` pin window at the bank pins, slow and fast | -38.8 to +118.0 ps | at least 20 ps inside -60 to +120 ps | -19.7 to +94.0 ps and -25.4 to +66.9 ps | -13.5 to +79.7 ps and -15.6 to +58.9 ps | `make budgets` |
| slice setup and hold slack at sign-off | +16.4 ps, +13.5 ps | met, setup no less than release 1.0 | +52.0 ps, +12.4 ps | +45.6 ps, +8.2 ps | slice sign-off |
| slice `clk` insertion at sign-off, slow, typical, fast | 626.3, 470.2, 377.7 ps | | 370.8, 292.9, 252.7 ps | 363.1, 286.6, 246.5 ps | slice sign-off |
| bank `clk` insertion at sign-off, slow, typical, fast | 231.7, 163.9, 125.9 ps | | 187.3, 143.3, 120.1 ps | 187.3, 143.3, 120.1 ps | bank sign-off |
| slice power at sign-off (typical, workload) | 469.34 mW | must not rise | 469.47 mW | 469.49 mW, **missed**: the target check fails it | both sign-offs, `make targets` |

## Cells by role

Placed cells of each level by role, from `make targets` in the clean `make signoff` of 094df1b, beside the cells of each level's synthesized netlist (the role table and the table of how each role is recognized, copied from `build/targets/cells.md`, which `scripts/cells_by_role.py` writes; its table of spare kinds counts none; *Target check*, section *Cells by role*). The chip counts the top and eight banks.

| role | pb_bank placed | pb_bank synthesized | slice top placed | slice top synthesized | chip placed (top + 8 x bank) | chip synthesized |
|---|---:|---:|---:|---:|---:|---:|
| registers | 2,166 | 2,150 | 10,628 | 10,596 | 27,956 | 27,796 |
| logic | 12,978 | 13,072 | 23,365 | 23,467 | 127,189 | 128,043 |
| port buffers | 2,133 | 0 | 1,146 | 0 | 18,210 | 0 |
| repeaters | 2,924 | 0 | 4,309 | 0 | 27,701 | 0 |
| clock tree | 92 | 2 | 558 | 34 | 1,294 | 50 |
| hold buffers | 1,138 | 0 | 2,052 | 0 | 11,156 | 0 |
| taps and tie cells | 2,586 | 1 | 3,099 | 2 | 23,787 | 10 |
| fill | 10,214 | 0 | 24,306 | 0 | 106,018 | 0 |
| decap | 26,809 | 0 | 52,328 | 0 | 266,800 | 0 |
| macros | 6 | 6 | 0 | 0 | 48 | 48 |
| spares | 0 | 0 | 0 | 0 | 0 | 0 |
| cells without taps, tie cells, fill, decap, macros and spares | 21,431 | 15,224 | 42,058 | 34,097 | 213,506 | 155,889 |
| cells without taps, tie cells, fill, decap and macros, spares included | 21,431 | 15,224 | 42,058 | 34,097 | 213,506 | 155,889 |
| all instances | 61,046 | 15,231 | 121,791 | 34,099 | 610,159 | 155,947 |

| role | how it is recognized |
|---|---|
| registers | flip-flops and latches (masters DFF*, SDF*, DLL*, DHL*, ASYNC_DFF*), scan lockup latches included |
| logic | other combinational cells with the synthesized names (_N_, u_*) or the repair's remap* names, synthesized buffers and inverters included |
| port buffers | buffers named input* and output*, which the flow puts at the ports, and port_buffer_*, which the slice flow puts back at an input port after placement |
| repeaters | buffers and inverters of the repair on signal nets (rebuffer*, load_slew*, max_cap*, max_length*, wire*, split*, repeater*) and the scan-enable tree (scan_en_*) |
| clock tree | buffers, inverters and clock gates that drive a net of USE CLOCK (clkbuf_*, clkload*, clktree_*, the clock ports' *_port_buffer, the trunks' *_trunk_* and the strips' *_strip_delay_* buffers, ICG*) |
| hold buffers | buffers and delay cells named hold*, which the hold repair inserts |
| taps and tie cells | masters of class CORE WELLTAP (TAP_*, PHY_EDGE_ROW_*) and CORE TIEHIGH/TIELOW |
| fill | FILLER* masters of class CORE SPACER |
| decap | DECAP* masters of class CORE SPACER |
| macros | masters of class BLOCK |
| spares | instances named spare_cNN_KIND, with NN two or more digits and KIND one of the cluster's 13 kinds (inv2_0, inv2_1, inv4, buf4, nand2, nor2, aoi22, oai22, xor2, ao22, dff_0, dff_1, tielo), whatever their class and before every other rule, tie cells included; any other spare_* name takes no role |


## Closed and open

Closed since the clean run of 4d1ba3e (*Slice power and the strip's placement*, [runs/slice_power_placement.rst](runs/slice_power_placement.rst)):
- The top's rise in power over release 1.1 on the same bank (18.11 to 18.69 mW) is traced to the slice's global placement, which stopped making room for routes two rounds before release 1.1's did and left the strip crowded, so that the global routes detoured (routed wire 637,911 um against 604,669 um) and the repairs buffered the longer wires. The placement now aims at 85% of the tracks where routes crowd, packs the other cells to 70% and keeps the least crowded of three draws: the top takes 18.12 mW, the routed wire is 604,522 um, and the chip has 213,506 cells and 11,156 hold buffers.
- The target check judges the slice's power at sign-off as a target of its own, from the slice's sign-off report, so that its pending row keeps it open only while it measures no worse than the row's best figure, as for every other row; three fault cases (no report, a report that counts the top alone, a power worse than the row's best figure). The row gives release 1.1's 469.47 mW, the lowest figure reached with every other target held.
- The slice's worst hold at sign-off is +8.2 ps, at an input `wr_data` path (+2.5 ps at `sch_valid` on 4d1ba3e).

Closed since the clean run of d16ef7a (*Bank port register insertion*, [runs/port_register_insertion.rst](runs/port_register_insertion.rst)):
- The bank's port registers see `clk` 164.4 ps behind its pin in the slow view again, the best figure listed for that target (169.7 ps on d16ef7a), and the target check now fails a pending row whose target measures worse than the best figure that the row gives, with two fault cases. The bank's sign-off gives setup +14.0 ps and 56.42 mW, as in release 1.1.
- *Kelantan-PB interfaces* counts the read lead and a read's context end to the edge at which the egress takes the word (29 cycles before the third cell, five to seven cycles before the last word), and bounds a later packet's extra idle cycles by K, three for every four cells of each earlier read of three or more cells still to leave.

Closed since release 1.1 (*Read command order*, [runs/read_command_order.rst](runs/read_command_order.rst)):
- Reads that wait ahead no longer stall behind the link commands of discards or of later reads. Each column takes the link read or free of the first context in an order that puts reads ahead of discards and each kind in request order. The tests `discard_ahead` and `reads_ahead` fail on the frozen RTL and pass now.
- Row 0's bank clock pins, which have a buffer each, are levelled under the top row by what routing adds to them, where row 0 came about 30 ps late and the top took 6,875 hold buffers. Routed on 094df1b, the eight `clk` pins lie at 222.2 to 234.1 ps, row 0's at 231.3 and 232.7 ps (stage report); the top has 2,052 hold buffers.
- Clock gates that the tree stage moves away from their scan enable leaf are moved to the nearest leaf: two gates' enables saw 360.4 ps edges against 320 ps in the slice's sign-off of 7187125.
- *Kelantan-PB interfaces* gives the context end times at the ports, the command order, the descriptor queue and ingress buffer behaviour and the status read age exactly, and this README marks its figures that rest on the memories' typical-only view as estimates.

Open:
- The slice's power at sign-off is 469.49 mW (top 18.12 mW, each bank 56.42 mW): over release 1.0's 469.34 mW, which the release 1.1 target asks for, and 0.02 mW over release 1.1's 469.47 mW, the best figure of its pending row, so the target check fails the row and `make signoff` ends with that step failed. The top would need 17.96 mW for the target and 18.09 mW for the listed figure. Beside the mend, densities of 65 and 75%, setup margins of 15 and 20 ps, a hold margin of 5 ps, wider clock clusters, a 25 ps skew bound and a power recovery on the global routes gave 18.18 to 18.70 mW, or changed nothing; the draw and the clock tree it brings move the top by up to 0.6 mW (*Slice power and the strip's placement*, section Attempts on the power target).
- The bank's slow view gives its port registers 164.4 ps behind the pin, over the 160 ps target (listed in `signoff/pending`; `make targets` shows it as open).
- In the clean run the target check's bad inputs gave 15 passed and 2 failed: the two power cases that read a missing report and a report of the top alone asked the good run to pass the power target, which it failed. 1359480 asks only that the good run measured it; `make targets` run again on that run's outputs gives bad inputs 17 passed, 0 failed, with the same 26 passed, 1 open and 2 failed rows.
- The flow, with both corners loaded, counts the input budgets from a register about 9.5 ps later at the fast corner than the one that sign-off takes, so it reads the inputs' hold more kindly than sign-off does; the write data inputs keep +8.2 ps at sign-off.
- Release 1.2 is not made, and neither level places spare cells. The placing script (`flow/spares.tcl`), the spare cell check (`scripts/spare_cells.py`) and its fault cases (`scripts/spare_cells_bad.sh`) stay in the tree outside the build and CI; they ran in the placement hooks of both levels and in `make targets` at d16ef7a (*Kelantan-PB design plan*, section Spare cells).
- The router's timing repair can take out an input port's buffer when it rebuilds logic: a working layout of 36012c3 had `wr_valid` driving a rebuilt gate directly, which the slice's electrical check failed. The layout of 094df1b has its buffer; the flow does not guard against it.
- The interface's K bounds the extra idle cycles of a read from the command order alone; it is not reached in general, and no tighter bound under every mix of traffic was derived.
- The slice's clock pins moved between the fourth and fifth data lanes in release 1.1, which the interface gives; a chip that placed release 1.0's pins must follow.
- Four bank mutants and one slice mutant survive, argued in [tb/README.rst](tb/README.rst); sign-off's DRC samples 342 of the slice's 1,710 windows; the timer-agreement findings of release 1.0 stand (*Timer agreement*); the memory clock and feedthrough steps measure and do not judge (memory clock pins 30.4 to 45.7 ps ahead of the registers at the slow corner and 8.5 to 22.9 ps at the fast, with the SRAM write hold at +15.1 ps; worst up-bus feedthrough 140.8 ps against 150 ps).
- The hand-off LEF and Liberty views are built by `make handoff` and not committed.

## RTL freeze

The RTL was frozen at 9e69a8f, which fixed the outlines of both levels: `pb_bank` at 144.382 x 121.601 um and `pb_slice` at 294.624 x 561.060 um, with the banks in two columns of four above a 54 um strip; the locked limits hold them as goals. The read sequencer of the strip changed after the freeze, in 36012c3 and 110cb01, each for a test that failed on the RTL before it (`discard_ahead` and `reads_ahead`, *Read command order*, [runs/read_command_order.rst](runs/read_command_order.rst)). The bank's RTL did not change. The slice was laid out again from its netlist rather than changed by an ECO, and the bank, laid out again without spare clusters, has release 1.1's layout byte for byte, so the project holds no ECO script or patch. A later RTL change needs a reason from a report, a review or a failing test.

## Use

You need the installed `signoff` command (the project's sign-off), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's tools named in [tools/README.rst](tools/README.rst). The test command is `bash .ci/run`. It runs the function checks with coverage and mutants, the bank through placement with its equivalence proof, the slice through placement, the early sign-off of both levels and the floorplan check of both levels.

`make help` lists the targets. `make bank-route` and `make bank-signoff` take the bank to GDS and through its full sign-off, `make slice-route` and `make slice-signoff` do the same for the slice, and `make netlist-sim` runs the scan shift, reset and flat read-latency simulations. `make targets` checks the targets that sign-off does not measure on the final layouts of both levels and breaks their cells down by role, `make flat-timing` times the flat slice with its banks, `make budgets` checks the bank's minimum budgets, clock pin window and hold margin on it and writes [doc/budgets.rst](doc/budgets.rst), `make timer-agreement` times one flat path and the flat slice in both timers, and `make bus-plan` writes [doc/bus_plan.rst](doc/bus_plan.rst) from the routed layouts. `make handoff` builds every hand-off view of both levels into `build/handoff` with a manifest and reads each back, `make memory-clock` and `make feedthrough` measure the bank's memory clock skew and its up-bus feedthrough in the slice. `make signoff` does all of it from a clean checkout, the routes and both sign-offs at the release bars included (about two hours). `make model` runs the protocol models outside CI.

Open items are listed in `signoff/pending`. The specification is [doc/interface.rst](doc/interface.rst), the plan [doc/plan.rst](doc/plan.rst), and the runs are recorded in [runs/runs.rst](runs/runs.rst).
