# Kelantan-PB

Kelantan-PB is one slice of a shared packet buffer for a data-center switch ASIC, built in ASAP7 at 1.06 GHz. It stores the packets of one 400G port group in 128 KB of SRAM, held in eight instances of one hardened bank (six SRAMs each) above a strip of top logic, and returns them in the order that the scheduler asks for, one 512-bit word in and one out in every cycle.

<img src="doc/images/pb_slice_routed.png" width="200" alt="routed slice"> <img src="doc/images/pb_bank_routed.png" width="200" alt="routed bank">

**Status: main at d16ef7a, built and signed off by one clean `make signoff` (not a numbered release); the commits after d16ef7a change documents only.** The last release is 1.1, commit 5201fe4 (release 1.0 was 6b92e9d). Since release 1.1 the strip's read sequencer takes its link commands in a new order, so that reads waiting ahead no longer stall behind discards of long packets or behind later reads (*Read command order*, [runs/read_command_order.rst](runs/read_command_order.rst)), and the flow adds the first parts of the spare cell plan: spare cell clusters at both levels, a hold data check that holds the bank's minimum input budgets at every bank bus pin, a buffer under each row 0 bank clock pin with row 0 levelled against what routing adds to it, and scan enables of clock gates moved to their nearest leaf after the clock tree. One `make signoff` from a clean checkout of d16ef7a ran to its end in 2 h 31 min (150 min 39 s, started 02:29:36 UTC) on this machine ([runs/read_command_order.rst](runs/read_command_order.rst), section Clean run). `pb_bank` and `pb_slice` (with the bank's GDS merged in) both ended in SIGNOFF PASS at the release bars (`signoff run --release`), and every project step passed: the routes, both sign-offs, the hand-off views with their read-back, the netlist simulations, flat timing, the bank budgets, the memory clock and feedthrough measurements, the target check (26 rows passed, the bank view's insertion open as `signoff/pending` lists it, the spare cell check with the slice's coverage open there too) and the bus plan. Every figure below comes from that run unless its row says otherwise. Figures of paths through a memory are estimates: they rest on the memories' typical-only timing view with a 10% derate (*Kelantan-PB integration guide*, section What was not checked).

| target | goal | measured | run |
|---|---|---|---|
| write throughput | at least 542.7 Gb/s | 542.95 Gb/s | testbench `+test=workload` in the slice's sign-off |
| read throughput | at least 542.7 Gb/s | 542.95 Gb/s | same |
| read latency | at most 15 cycles, equal for every bank | 14 cycles, every bank, in the RTL and in the flat routed netlist | sign-off's bench; `make netlist-sim` |
| coverage | 90% of lines and branches | slice 99.6% and 99.1%, bank 100% and 99.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | slice 30 of 30 and 19 of 20, bank 27 of 30 and 17 of 20 (the bank's own bench not counted at a release) | sign-off |
| bank timing, routed | met at every corner and mode | estimate: setup +9.7 ps (slow), hold +4.2 ps (fast) | bank sign-off |
| bank IR drop | at most 1% (the bank's share) | 0.95% (VSS), 0.86% (VDD) | same |
| bank outline | 144.382 x 121.601 um, frozen | goal met, 17,557 um2 | same |
| bank DRC and LVS | no class of error beyond a stock block's | pass | same |
| slice timing, routed | met at every corner and mode, setup margin no less than release 1.0's +16.4 ps | estimate: setup +25.5 ps (slow), hold +13.0 ps (fast); banks by their views | slice sign-off |
| slice IR drop | at most 2% (the top's share) | 1.86% (VSS), 1.84% (VDD) | same |
| slice outline | 294.624 x 561.060 um, frozen | goal met, 165,302 um2 | same |
| slice DRC and LVS | no class of error beyond a stock block's | pass, DRC on 342 of 1,710 windows | same |
| flat timing across the bank boundary | met at every corner and mode | estimate: setup +54.7 ps top to bank and +173.0 ps bank to top (slow, func); hold +8.7 ps inside the banks, +13.0 ps inside the top, +52.6 ps top to bank, +28.6 ps bank to top (fast, both modes) | `make flat-timing` |
| bank minimum budgets and hold margin | each budget within what the slice gives, in both modes | all 14 checks met: guards of +34.3 ps (`up_in`, 3 ps set), +34.1 ps (`dn_in`, 8 ps set) and +41.5 ps (`dn_out` between banks, 0 ps set) in mode func, +40.3, +37.1 and +39.9 ps in mode shift; the bottom row's `dn_out` into the top held +28.6 ps in the flat slice; worst hold loss 0.07 ps against the 3.7 ps margin | `make budgets`, [doc/budgets.rst](doc/budgets.rst) |
| `cfg_clk` pin window at the bank pins | at least 20 ps inside -60 to +120 ps at both corners | -14.7 to +76.2 ps at the slow corner and -17.7 to +53.8 ps at the fast (43.8 and 42.3 ps inside at the tightest ends) | `make budgets` |
| SLVT share | at most 35% of cells | bank 15.5%, top 5.6%, chip 13.4% | `make targets`, runs/targets.rst |
| utilization | starting 50%, held within 45 to 60% | bank 54.3%, slice 49.1% with the banks by their contents | same |
| channels between banks | at most 10 um | 5.5 to 5.8 um | same |
| clock skew at port registers | within 5% of the period of the mean | bank 4.4 ps, top 13.7 ps of `clk` at the slow corner | same |
| clock skew, top to bank registers | the same | -2.0 to +10.9 ps of `clk` at the slow corner, -6.3 to +24.5 ps at the fast, in the flat slice; +11.0 and +24.5 ps by the bank pins' arrival and each bank's insertion behind its pin | same |
| scan shift | every chain, clocks skewed both ways | 8 bank and 16 slice chains pass at 0 and +-300 ps | `make netlist-sim` |
| hand-off views | every view built and read back | 31 files with a manifest; read-back 18 of 18 parts pass, 4 bad views fail as they must | `make handoff` |

## Release 1.1 targets

The clock structure of release 1.1 was judged against these targets. Release 1.0's figures come from its own release run (*Release 1.0*), release 1.1's from its run (*Release 1.1*), and main's from the run above.

| figure | release 1.0 | release 1.1 target | release 1.1 | main, d16ef7a | run |
|---|---|---|---|---|---|
| mean `clk` arrival at the top's port registers, slow corner | 626.3 ps | at most 400 ps | 373.5 ps (402.3 ps late) | 379.9 ps (409.1 ps late) | `make targets` |
| mean `clk` arrival at the bank's port registers behind its pin, slow view | 234.0 ps (240.8 ps in sign-off) | at most 160 ps | 164.4 ps, **open** | 169.7 ps, **open** | `make targets`, bank view |
| hold buffers, chip (top and eight banks) | 26,204 | at most 13,000 | 11,281 | 11,130 | `make targets` |
| placed cells, chip, without taps, tie cells, fill, decap, macros and spares | 227,261 | at most 215,000 | 213,965 | 214,906 | `make targets` |
| `cfg_clk` pin window at the bank pins, slow and fast | -38.8 to +118.0 ps | at least 20 ps inside -60 to +120 ps | -19.7 to +94.0 ps and -25.4 to +66.9 ps | -14.7 to +76.2 ps and -17.7 to +53.8 ps | `make budgets` |
| slice setup and hold slack at sign-off | +16.4 ps, +13.5 ps | met, setup no less than release 1.0 | +52.0 ps, +12.4 ps | +25.5 ps, +13.0 ps | slice sign-off |
| slice `clk` insertion at sign-off, slow, typical, fast | 626.3, 470.2, 377.7 ps | | 370.8, 292.9, 252.7 ps | 380.8, 302.7, 262.2 ps | slice sign-off |
| bank `clk` insertion at sign-off, slow, typical, fast | 231.7, 163.9, 125.9 ps | | 187.3, 143.3, 120.1 ps | 192.9, 148.2, 124.8 ps | bank sign-off |
| slice power at sign-off (typical, workload) | 469.34 mW | must not rise | 469.47 mW | 468.71 mW, met | both sign-offs |

## Cells by role

Placed cells of each level by role, from `make targets` in the clean `make signoff` of d16ef7a, beside the cells of each level's synthesized netlist (copied from `build/targets/cells.md`, which `scripts/cells_by_role.py` writes; how each role is recognized is in *Target check*, section *Cells by role*). The chip counts the top and eight banks.

| role | pb_bank placed | pb_bank synthesized | slice top placed | slice top synthesized | chip placed (top + 8 x bank) | chip synthesized |
|---|---:|---:|---:|---:|---:|---:|
| registers | 2,166 | 2,150 | 10,628 | 10,596 | 27,956 | 27,796 |
| logic | 13,171 | 13,072 | 23,236 | 23,408 | 128,604 | 127,984 |
| port buffers | 2,133 | 0 | 1,145 | 0 | 18,209 | 0 |
| repeaters | 2,887 | 0 | 4,638 | 0 | 27,734 | 0 |
| clock tree | 93 | 2 | 529 | 34 | 1,273 | 50 |
| hold buffers | 870 | 0 | 4,170 | 0 | 11,130 | 0 |
| taps and tie cells | 2,586 | 1 | 3,099 | 2 | 23,787 | 10 |
| fill | 10,003 | 0 | 24,566 | 0 | 104,590 | 0 |
| decap | 26,624 | 0 | 51,340 | 0 | 264,332 | 0 |
| macros | 6 | 6 | 0 | 0 | 48 | 48 |
| spares | 312 | 0 | 546 | 0 | 3,042 | 0 |
| cells without taps, tie cells, fill, decap, macros and spares | 21,320 | 15,224 | 44,346 | 34,038 | 214,906 | 155,830 |
| cells without taps, tie cells, fill, decap and macros, spares included | 21,632 | 15,224 | 44,892 | 34,038 | 217,948 | 155,830 |
| all instances | 60,851 | 15,231 | 123,897 | 34,040 | 610,705 | 155,888 |
| spare kind | master | pb_bank placed | slice top placed | chip placed (top + 8 x bank) |
|---|---|---:|---:|---:|
| inv2_0 | INVx2_ASAP7_75t_L | 24 | 42 | 234 |
| inv2_1 | INVx2_ASAP7_75t_L | 24 | 42 | 234 |
| inv4 | INVx4_ASAP7_75t_L | 24 | 42 | 234 |
| buf4 | BUFx4_ASAP7_75t_L | 24 | 42 | 234 |
| nand2 | NAND2x1_ASAP7_75t_L | 24 | 42 | 234 |
| nor2 | NOR2x1_ASAP7_75t_L | 24 | 42 | 234 |
| aoi22 | AOI22x1_ASAP7_75t_L | 24 | 42 | 234 |
| oai22 | OAI22x1_ASAP7_75t_L | 24 | 42 | 234 |
| xor2 | XOR2x1_ASAP7_75t_L | 24 | 42 | 234 |
| ao22 | AO22x1_ASAP7_75t_L | 24 | 42 | 234 |
| dff_0 | DFFHQNx1_ASAP7_75t_L | 24 | 42 | 234 |
| dff_1 | DFFHQNx1_ASAP7_75t_L | 24 | 42 | 234 |
| tielo | TIELOx1_ASAP7_75t_L | 24 | 42 | 234 |
| all spares |  | 312 | 546 | 3,042 |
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

Closed since release 1.1 (*Read command order*, [runs/read_command_order.rst](runs/read_command_order.rst)):
- Reads that wait ahead no longer stall behind the link commands of discards or of later reads. Each column takes the link read or free of the first context in an order that puts reads ahead of discards and each kind in request order. The tests `discard_ahead` and `reads_ahead` fail on the frozen RTL and pass now.
- Row 0's bank clock pins, which have a buffer each, are levelled under the top row by what routing adds to them: routed `clk` pins at 222.4 to 235.6 ps on all rows (stage report), where row 0 came about 30 ps late and the top took 6,875 hold buffers.
- Clock gates that the tree stage moves away from their scan enable leaf are moved to the nearest leaf: two gates' enables saw 360.4 ps edges against 320 ps in the slice's sign-off of 7187125.
- *Kelantan-PB interfaces* now gives the read lead, the context end times at the ports, the command order, the descriptor queue and ingress buffer behaviour and the status read age exactly, and this README marks its figures that rest on the memories' typical-only view as estimates.
- The slice's power at sign-off is 468.71 mW (each bank 56.31 mW), under release 1.0's 469.34 mW, so the release 1.1 target on power is met.

Open:
- Release 1.2 is not made. Main places spare cell clusters (*Kelantan-PB design plan*, section Spare cells: 24 in the bank and 42 in the strip, each of twelve LVT spares and a tie cell), and `make targets` checks them with eight fault cases. The bank's spares pass every spare cell check. The slice's coverage fails on 11 cells (worst `scan_lockup_0_clk` at 542.5 um from a complete cluster): eight allocator registers with a tied input and no load that the placer leaves in the north margin, too low for a cluster, two scan lock-up latches beside them and one inverter of a bank's core reset that the router's repair moves into the channel between rows 0 and 1 (`signoff/pending`, `spares-pb-slice-coverage`). Not done: a spare cell list in the hand-off views, the integration guide's section on spare cells, the metal-only ECO stage and its rehearsal, the spare clusters in the layout pictures, the slice's fault cases of a slice without the budget constraint and of a raised budget, and a fourth leakage attempt.
- The bank's slow view gives its port registers 169.7 ps behind the pin, over the 160 ps target (164.4 ps in release 1.1, before the spares; listed in `signoff/pending`; `make targets` shows it as open).
- The bank's setup margin is +9.7 ps (+14.0 ps in release 1.1), still met.
- The router's timing repair can take out an input port's buffer when it rebuilds logic: a working layout of 36012c3 had `wr_valid` driving a rebuilt gate directly, which the slice's electrical check failed. The released layout has its buffer; the flow does not guard against it.
- The interface's lead of 28 cycles and its seven idle cycles rest on the RTL and a scratch testbench; their worst case under every mix of traffic is stated as one cycle for each command ahead, not bounded as a whole.
- The slice's clock pins moved between the fourth and fifth data lanes in release 1.1, which the interface gives; a chip that placed release 1.0's pins must follow.
- Four bank mutants and one slice mutant survive, argued in [tb/README.rst](tb/README.rst); sign-off's DRC samples 342 of the slice's 1,710 windows; the timer-agreement findings of release 1.0 stand (*Timer agreement*); the memory clock and feedthrough steps measure and do not judge (memory clock pins 35.0 to 50.3 ps ahead of the registers at the slow corner and 12.4 to 26.7 ps at the fast, with the SRAM write hold at +20.8 ps; worst up-bus feedthrough 149.6 ps against 150 ps).
- The hand-off LEF and Liberty views are built by `make handoff` and not committed.

## RTL freeze

The RTL was frozen at 9e69a8f, which fixed the outlines of both levels: `pb_bank` at 144.382 x 121.601 um and `pb_slice` at 294.624 x 561.060 um, with the banks in two columns of four above a 54 um strip; the locked limits hold them as goals. The read sequencer of the strip changed after the freeze, in 36012c3 and 110cb01, each for a test that failed on the RTL before it (`discard_ahead` and `reads_ahead`, *Read command order*, [runs/read_command_order.rst](runs/read_command_order.rst)). The bank's RTL did not change. The slice was laid out again from its netlist rather than changed by an ECO, so the project holds no ECO script or patch. A later RTL change needs a reason from a report, a review or a failing test.

## Use

You need the installed `signoff` command (the project's sign-off), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's tools named in [tools/README.rst](tools/README.rst). The test command is `bash .ci/run`. It runs the function checks with coverage and mutants, the bank through placement with its equivalence proof, the slice through placement, the early sign-off of both levels and the floorplan check of both levels.

`make help` lists the targets. `make bank-route` and `make bank-signoff` take the bank to GDS and through its full sign-off, `make slice-route` and `make slice-signoff` do the same for the slice, and `make netlist-sim` runs the scan shift, reset and flat read-latency simulations. `make targets` checks the targets that sign-off does not measure on the final layouts of both levels and breaks their cells down by role, `make flat-timing` times the flat slice with its banks, `make budgets` checks the bank's minimum budgets, clock pin window and hold margin on it and writes [doc/budgets.rst](doc/budgets.rst), `make timer-agreement` times one flat path and the flat slice in both timers, and `make bus-plan` writes [doc/bus_plan.rst](doc/bus_plan.rst) from the routed layouts. `make handoff` builds every hand-off view of both levels into `build/handoff` with a manifest and reads each back, `make memory-clock` and `make feedthrough` measure the bank's memory clock skew and its up-bus feedthrough in the slice. `make signoff` does all of it from a clean checkout, the routes and both sign-offs at the release bars included (about two hours). `make model` runs the protocol models outside CI.

Open items are listed in `signoff/pending`. The specification is [doc/interface.rst](doc/interface.rst), the plan [doc/plan.rst](doc/plan.rst), and the runs are recorded in [runs/runs.rst](runs/runs.rst).
