# Kelantan-PB

Kelantan-PB is one slice of a shared packet buffer for a data-center switch ASIC, built in ASAP7 at 1.06 GHz. It stores the packets of one 400G port group in 128 KB of SRAM, held in eight instances of one hardened bank (six SRAMs each) above a strip of top logic, and returns them in the order that the scheduler asks for, one 512-bit word in and one out in every cycle.

<img src="doc/images/pb_slice_routed.png" width="200" alt="routed slice"> <img src="doc/images/pb_bank_routed.png" width="200" alt="routed bank">

**Status: not signed off.** The bank `pb_bank` is routed to GDS and its full sign-off ends in SIGNOFF PASS. The slice `pb_slice` is routed to GDS with the bank's GDS merged in. Its sign-off has not been run to the end: the run that was made found its IR drop, a scan-enable slew and the equivalence of the banks' scan inputs open, as listed in `signoff/pending`. RTL freeze has not been declared.

| target | goal | measured | run |
|---|---|---|---|
| write throughput | at least 542.7 Gb/s | 542.95 Gb/s | testbench `+test=workload`, function checks on 68f4d0b |
| read throughput | at least 542.7 Gb/s | 542.95 Gb/s | same |
| read latency | at most 15 cycles, equal for every bank | 14 cycles, every bank, in the RTL and in the flat routed netlist | `+test=latency`; netlist simulations on 6e86f9d |
| coverage | 90% of lines and branches | slice 99.6% and 99.1%, bank 100% and 99.4% | function checks on 68f4d0b |
| mutants | 26 of 30, 14 of 20 in control logic | slice 27 and 16, bank 26 and 16 | same |
| bank timing, routed | met at every corner and mode | setup +18.4 ps, hold +12.9 ps | bank sign-off on 0f2d7ac, runs/bank_pin_access.rst |
| bank IR drop | at most 1% (the bank's share) | 0.95% | same |
| bank DRC and LVS | no class of error beyond a stock block's | pass | same |
| slice timing, routed | met at every corner and mode | setup +24.5 ps, hold +12.2 ps, banks by their views | slice sign-off checks on 29cecc6, runs/pb_slice_signoff.rst |
| slice IR drop | at most 2% (the top's share) | 3.52% VDD, 4.71% VSS, open | same |
| SLVT share | at most 35% of cells | bank 14.7%, top 2.2%, chip 11.8% | `make targets` on the final layouts of both levels, runs/targets.rst |
| utilization | starting 50%, held within 45 to 60% | bank 54.8%, slice 50.1% with the banks by their contents | same |
| channels between banks | at most 10 um | 5.5 to 5.8 um | same |
| clock skew at port registers | within 5% of the period of the mean | bank 5.1 ps, top 14.8 ps of `clk` at the slow corner | same |
| clock skew, top to bank registers | the same | banks +35.6 to +64.9 ps of `clk` at the slow corner in the flat slice, open | same |
| scan shift | every chain, clocks skewed both ways | 8 bank and 16 slice chains pass at 0 and +-300 ps | netlist simulations on 6e86f9d |
| placed cells | about 200,000 | 237,861: 8 x 22,461 in the banks and 58,173 in the top, taps included | final layouts of both levels |

## Use

You need the installed `signoff` command (the project's sign-off), Verilator, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's tools named in [tools/README.rst](tools/README.rst). The test command is `bash .ci/run`. It runs the function checks with coverage and mutants, the bank through placement with its equivalence proof, the slice through placement, the early sign-off of both levels and the floorplan check of both levels.

`make help` lists the targets. `make bank-route` and `make bank-signoff` take the bank to GDS and through its full sign-off, `make slice-route` and `make slice-signoff` do the same for the slice, and `make netlist-sim` runs the scan shift, reset and flat read-latency simulations. `make targets` checks the targets that sign-off does not measure on the final layouts of both levels. `make model` runs the protocol models outside CI.

Open items are listed in `signoff/pending`. The specification is [doc/interface.rst](doc/interface.rst), the plan [doc/plan.rst](doc/plan.rst), and the runs are recorded in [runs/runs.rst](runs/runs.rst).
