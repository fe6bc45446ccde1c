Flat timing across both levels
==============================

The slice and its eight banks are timed as one design from the routed
netlists and extracted parasitics of both levels. This shows what the slice's
sign-off cannot see through the bank's timing views: the paths from top
registers into bank registers and back, with the real clock tree of each bank
and the real wire on each side of the bank pins.

Running it
----------

Run ``make flat-timing`` after the full sign-off of both levels. It reads the
slice from ``build/signoff/pb_slice.full`` and the bank from
``build/signoff/pb_bank.full``. You can point it at other results with
``FLAT_SLICE_OUT`` and ``FLAT_BANK_OUT``, and narrow it with ``FLAT_CORNERS``
(``SS FF``) and ``FLAT_MODES`` (``func shift``). For each corner the slice's
SPEF and the bank's SPEF are first joined into one flat SPEF, in which the
bank's net behind each pin is added to the top net on that pin. One timing
session then runs for each mode, with the slice constraints of that mode and
propagated clocks. Results go to ``build/flat_timing``: a log and a
tab-separated list of the worst path of each group for every mode and corner.

Each session takes about four minutes and 5 GB, and the join of the
parasitics takes 40 s. The target fails, with a line that names the cause,
on a missing input, on a cell without a timing view, on a loaded net without
parasitics, on a crash of the timing analyzer and on negative slack in any
group. It runs every session before it fails.

The register paths are grouped by where they start and end: top to bank,
bank to top, inside the top, inside each bank and from one bank to another.
Port paths are listed but not judged, because their budgets count from the
mean clock arrival, which in the flat design also takes in the bank
registers. The slice's sign-off judges them against its own mean.

Results
-------

The whole run took 16 minutes. It used the routed slice of the 6e86f9d configuration with the bank of
0f2d7ac, from a copy of their sign-off results, and the script as committed
with this record. All figures below come from that run. The bank columns give
the worst of the eight banks. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - top to bank
     - bank to top
     - inside banks
     - inside the top
     - bank to bank
     - ports (not judged)
   * - func, SS, setup
     - **-8.8**
     - 12.2
     - 40.3
     - 85.9
     - 337.9
     - -6.6
   * - func, SS, hold
     - 91.1
     - 179.5
     - 43.9
     - 36.3
     - 140.5
     - 81.3
   * - shift, SS, setup
     - 4,498.6
     - 9,069.2
     - 4,412.3
     - 4,470.5
     - 4,384.1
     - 358.3
   * - shift, SS, hold
     - 102.9
     - 191.1
     - 47.8
     - 38.5
     - 156.6
     - 89.3
   * - func, FF, setup
     - 364.8
     - 440.3
     - 328.3
     - 384.7
     - 641.6
     - 177.1
   * - func, FF, hold
     - 38.3
     - 86.7
     - 17.6
     - 12.2
     - 68.5
     - 42.8
   * - shift, FF, setup
     - 4,721.2
     - 9,497.3
     - 4,692.3
     - 4,681.0
     - 4,671.6
     - 595.7
   * - shift, FF, hold
     - 47.3
     - 90.6
     - 18.3
     - 12.5
     - 75.6
     - 42.2

One path fails. In functional mode at the slow corner, the write data of
column 1 reaches ``u_bank_7/u_command.wr_data[63]`` 8.8 ps late. It leaves
``u_column_bus.g_column[1].bus_wr_data[63]`` through the inverter ``_43352_``
(INVxp33) into ``up_in_wr_data[63]`` of ``u_bank_4``, and passes the up bus of
banks 4, 5 and 6. The inverter drives 12.0 fF with a slew of 557 ps and takes
355 ps. Of that load, 1.25 fF is top wire and 10.1 fF is the bank's own wire
from the pin to its input buffer ``input1117``. The bank's slow timing view
gives the pin 0.63 fF, so the slice's repair sized the inverter for under
2 fF. The other up-bus inputs whose buffer stands far from its pin are
exposed in the same way. The cure is in the bank, with input buffers at the
pins, or in its timing views, with the wire behind each pin counted into its
capacitance.

The worst port path at the same corner (``wr_data[465]`` into
``u_ingress.g_word[0].entry_data[465]``, -6.6 ps) counts from the flat mean
arrival. The slice's sign-off passes it against its own.

Hold inside a bank is worst at the fast corner in functional mode (17.6 ps,
scan input of a register in ``u_station``), which leaves room for the 4 to
6 ps by which flat timing usually reads hold inside a block worse than the
block alone.

.. code-block:: text

   flat timing: setup, top to bank, worst slack -8.8 ps, VIOLATED,
     u_column_bus.g_column[1].bus_wr_data[63]$_DFF_P_/QN to u_bank_7/u_command.wr_data[63]$_DFF_P_/D

   Fanout    Cap   Slew  Delay   Time   Description
                 37.1    1.1  552.9 ^ u_column_bus.g_column[1].bus_wr_data[63]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
        2   21.2  165.2  163.6  716.4 v u_column_bus.g_column[1].bus_wr_data[63]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        1   12.0  557.0  355.5 1071.9 ^ _43352_/Y (INVxp33_ASAP7_75t_R)
        2    1.8   35.5   54.2 1126.1 ^ u_bank_4/input1117/Y (BUFx3_ASAP7_75t_SL)
        1   17.9   36.9   23.7 1149.8 ^ u_bank_4/output2250/Y (BUFx6f_ASAP7_75t_SL)
        2    1.8   15.4   52.6 1202.4 ^ u_bank_5/input1117/Y (BUFx3_ASAP7_75t_SL)
        1   17.9   36.2   20.2 1222.6 ^ u_bank_5/output2250/Y (BUFx6f_ASAP7_75t_SL)
        2    1.8   15.4   52.8 1275.4 ^ u_bank_6/input1117/Y (BUFx3_ASAP7_75t_SL)
        1   17.9   36.2   20.2 1295.6 ^ u_bank_6/output2250/Y (BUFx6f_ASAP7_75t_SL)
        2    1.8   15.4   52.8 1348.4 ^ u_bank_7/input1117/Y (BUFx3_ASAP7_75t_SL)
        1    0.4   18.6   41.9 1390.3 ^ u_bank_7/hold6333/Y (HB2xp67_ASAP7_75t_R)
        1    0.6   18.7   31.0 1421.3 ^ u_bank_7/hold8073/Y (HB1xp67_ASAP7_75t_R)
                 18.7    0.0 1421.3 ^ u_bank_7/u_command.wr_data[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                              1421.3   data arrival time
                 26.0    2.3 1449.5 ^ u_bank_7/u_command.wr_data[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                       -28.0 1421.5   clock uncertainty
                        24.0 1445.4   clock reconvergence pessimism
                       -32.9 1412.5   library setup time
                              -8.8   slack (VIOLATED)

The worst bank-to-top setup path at the same corner runs from
``u_bank_4/u_station.dn_out_rd_valid`` to ``u_egress.rd_data[76]`` with
12.2 ps. The router's own timer, given the same netlists, SPEF and
constraints, reads that path at -5.5 ps and the failing path above at
-9.1 ps. All of the 17.7 ps on the first path lies in one cell, the AO32x1
``_60395_`` ahead of the endpoint, which takes 101.1 ps here and 118.2 ps
there from nearly the same input slew and load. The figures in this record
are those of the open timer, as used by the sign-off, and the disagreement is
not yet explained.

The cause was found later and is recorded in *Timer agreement*: the AO32x1
has two inputs on one net, and the router's timer times them as switching
together, which delays a rising output, while the open timer times them one
by one, as the cell's tables are characterized.

Final layouts
-------------

After the bank views were written with their wires, the banks' clock pins
balanced and the slice's routed repair added (*Slice closure*), the target
was run again on the final sign-off results of both levels and passed in both
modes at both corners (``flat timing: pass in both modes at both corners``).
The first run on those layouts, before each bank's ``cfg_clk`` pin was brought
to its ``clk`` pin, failed hold in mode shift at the fast corner inside every
bank, by up to 23.3 ps, from ``u_node.settings_hold`` (``cfg_clk``) into
``u_node.settings_core`` (``clk``). The worst of each group in the final run:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - top to bank
     - bank to top
     - inside banks
     - inside top
   * - func SS setup
     - 16.4
     - 183.1
     - 40.5
     - 34.1
   * - func SS hold
     - 85.6
     - 74.2
     - 43.9
     - 37.6
   * - func FF hold
     - 35.4
     - 33.6
     - 17.6
     - 13.7
   * - shift FF hold
     - 35.4
     - 33.6
     - 9.6
     - 13.7

The write-data pin of the old failing path now reads 11.2 fF in the bank's
slow view, wire included, and the path meets.

Earlier crash
-------------

The first form of the script crashed the timing analyzer with a segmentation
fault. It kept the paths of three searches and read them only after the
last. Each search frees the paths of the search before it, so the script
read freed memory. On the bank alone, reading the first search's path
after two more searches crashes in 22 s. The flat design passes the same
searches when each path is read at once. The netlists were not the cause: every cell links to a
timing view, and each netlist holds a single module.

Parasitics across the bank pins
-------------------------------

Reading the bank's SPEF once for each instance with ``read_spef -path`` does
not join a net that crosses a bank pin. Each such net keeps only the half
that was read last. With the banks read after the slice, the worst top to
bank setup path read -8.6 ps. With the slice read again at the end, the same
path read +370.5 ps and the worst of the group +71.6 ps, because the
inverter above then saw 1.2 fF. The router's own timer joins the halves
itself and reads the same figures in either order. The flat SPEF therefore
joins both halves at the bank pin before the open timer reads it.

Checking the check
------------------

With the bank's SPEF missing, the target stops with these lines and exit
status 2 from make:

.. code-block:: text

   flat parasitics: FAIL, cannot read build/flat_bad/pb_bank.full/parasitics/SS.spef: No such file or directory
   flat timing: FAIL, cannot read build/flat_bad/out/SS.spef
   flat timing: FAIL, func mode at the SS corner, exit status 1, log build/flat_bad/out/func.SS.log
   flat timing: FAIL in SS func.SS

The annotation check was run on the bank alone without its SPEF, where it
found 24,205 loaded drivers without parasitics and failed. With the joined
SPEF the flat design has 1,511 drivers without parasitics, all of them
without a load (unconnected SRAM outputs, dangling buffers inside the banks,
unread slice inputs, and the up-bus outputs of ``u_bank_3`` and
``u_bank_7``, which the slice leaves open).
