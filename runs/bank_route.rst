Bank route
==========

This run took the bank from synthesis to GDS with the scan chains stitched,
the memory clocks on their trunk buffers, design repair after global routing
and the renamed tie net, and then through a full sign-off. Synthesis gave
14,323 cells with 2,150 registers. The flow ran on four threads, in 16 s to
placement and 49 s from there to GDS, and no stage took more than 1 GB.

Stages
------

Placement slack is from the placement report at the slow corner with ideal
clocks. The clock tree and global route rows come from ``make pb_bank_report``,
a session for each corner with estimated wires. The final row is sign-off's,
in mode ``func``.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS slow / fast (ps)
     - setup TNS slow / fast (ps)
     - hold WNS slow / fast (ps)
     - other
   * - placement
     - 16,829, 2,180.5 um2
     - -19.1 / not run
     - -168.6 / not run
     - not timed
     - worst on the up-bus feedthrough, ``up_out_wr_data[187]`` at 169.1 of 150 ps
   * - clock tree
     - 19,959, 2,469.6 um2, 2,959 hold buffers
     - +4.1 / +64.2
     - 0 / 0
     - +22.8 / +18.3
     - 7.8 s, 954 MB
   * - global route
     - 21,058, 2,534.6 um2, 4,056 hold buffers
     - -11.3 / +60.7
     - -11.3 / 0
     - +21.5 / -8.2
     - 4 edge tracks over the adjusted capacity on M6, all with free tracks
   * - detailed route
     - as above
     -
     -
     -
     - 43 violations after the first pass, 0 at the end
   * - final, sign-off
     - 21,058, 2,534.6 um2, 54.7% utilization
     - +25.1 / +66.1
     - 0 / 0
     - +13.8 / +8.4
     - 0 router violations and 0 DRC

The flow's own figures over both corners were +10.0 ps of setup and +20.0 ps
of hold at global route. The fresh sessions of the report differ from them
because they choose the ports' reference pin anew and give the port paths no
credit for the clock path they share with it, so their hold figures on input
ports are pessimistic. Sign-off, which reads the routed layout, met every
item of slack.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow / typical / fast
     - +25.1 / +52.4 / +66.1 ps
   * - hold slack, ``func``, slow / typical / fast
     - +13.8 / +12.6 / +8.4 ps
   * - setup and hold slack, ``shift``, worst
     - +696.3 and +8.4 ps
   * - ``clk`` latency at the slow corner, skew, port skew
     - 246 ps, 24 ps, 17.6 ps
   * - ``cfg_clk`` latency at the slow corner
     - 91 ps
   * - power, of it the memories
     - 55.9 mW, 51.8 mW
   * - IR drop
     - 0.82%, 5.8 mV
   * - wire length, vias
     - 242,951 um, 191,915

The synthesized and the final netlists failed gate-level simulation in every
test at cycle 1, where the bench took the random power-up value of
``rd_valid`` as a read word. The checker already exempts that first edge, and
the bench now does too. Both netlists then passed all 24 runs.

Scan
----

The floorplan check passes on the placed and on the final DEF, with eight
chains of 269, 269, 269, 269, 268, 268, 269 and 269 registers and 16 lock-up
latches. ``scan_en`` reaches its 2,152 pins through one root, 9 trunk and 72
leaf buffers.
