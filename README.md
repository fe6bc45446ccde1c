# Kelantan-PB

Kelantan-PB is one slice of a shared packet buffer for a data-center switch ASIC, built in ASAP7 at 1.06 GHz. It stores the packets of one 400G port group in 128 KB of SRAM, held in eight instances of one hardened bank (six SRAMs each) above a strip of top logic, and returns them in the order that the scheduler asks for, one 512-bit word in and one out in every cycle.

<img src="doc/images/pb_slice_placed.png" width="200" alt="placed slice">

**Status: not signed off.** The bank is routed to GDS and has had a full sign-off, in which every check passed but the mutant score, which stays open. The slice is at placement, and its clock trees, routing and sign-off have not been run.

| target | goal | measured | run |
|---|---|---|---|
| write throughput | at least 542.7 Gb/s | 542.95 Gb/s | testbench `+test=workload`, commit 0e1aedb |
| read throughput | at least 542.7 Gb/s | 542.95 Gb/s | same |
| read latency | at most 15 cycles | 14 cycles, every bank | `+test=latency`, same |
| latency spread | 0 | 0 | same |
| placed slack, bank | within -47 ps (this milestone) | -16.3 ps (estimate) | runs/runs.rst, bank trial |
| routed slack, bank | met at every corner | +25.1 ps setup, +8.4 ps hold | runs/bank_route.rst |
| placed slack, slice | within -47 ps (this milestone) | +20.7 ps (estimate) | runs/runs.rst, slice trial |
| SLVT share | at most 35% | 12.5% bank, 2.4% top | same runs |
| channels | at most 10 um | 5.4 and 5.7 um | floorplan check |
| mutants, slice / bank | 85% and 70% | slice passes; bank 80% of all, open | CI |

## Use

You need the installed `signoff` command (the project's sign-off), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's tools named in [tools/README.rst](tools/README.rst). The test command is `bash .ci/run`, which runs `make` targets for the function checks, the bank through placement with its equivalence proof, the slice synthesis, the early sign-off of both levels and the floorplan check. `make help` lists the targets and `make model` runs the protocol model outside CI.

Open items are listed in `signoff/pending`. The specification is [doc/interface.rst](doc/interface.rst), the plan [doc/plan.rst](doc/plan.rst).
