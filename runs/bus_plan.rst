Bus plan measurement
====================

The bus plan was generated from the slice as last routed (recorded on
29cecc6) and the bank as signed off on 0f2d7ac, both as the sign-off run
exported them to DEF. The bank's flow DEF beside it carries the digest that
the bank's sign-off report lists, and the measured DEF is the sign-off export
of it. The slice layout is taken to be the latest route from the run records,
not from a digest, and its own digest is given in the bus plan. The measurement ran on 72545d0 with the
layouts passed on the command line::

   make bus-plan BUS_SLICE_DEF=.../pb_slice.full/layout/final.def \
       BUS_BANK_DEF=.../pb_bank.full/layout/final.def \
       BUS_BANK_LEF=.../pb_slice/bank/pb_bank.lef BUS_PLAN_RUN="..."

The measurement takes about 8 s, of which 5 s go to reading both layouts.
Runs with different Python hash seeds gave the same measurements file byte for
byte. The wire of three bank nets (``up_out_wr_row[1]``, ``dn_in_of_addr[6]``
and ``dn_out_lr_ptr1[8]``) was decoded once more from OpenROAD's database of
the same DEF and agreed to the nanometre (126,128, 92,093 and 65,124 nm).

Results
-------

Every bit of every bus was traced to the register or pin that the RTL names,
and all 571 up-bus and 553 down-bus pin pairs of the bank stand at equal x on
M5.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - route from the launch register to the row 3 command register
     - about 470 um, one repeater stage in each bank
     - 493 and 540 um straight, up to 874 um of wire, up to 23 repeaters
   * - strip crossing, M4 and M6 tracks at the middle of the strip
     - about 52%
     - 995 of 1,969 (51%)
   * - up-bus feedthrough in one bank
     - one repeater stage
     - 2.5 repeaters per bit on average, 5 at most, up to 191 um of wire
   * - down-bus route between two stations
     - one bank and one channel
     - up to 171 um of wire, 6 repeaters
   * - ring returns (bank 3 to bank 4, bank 7 to ``cfg_out``)
     - on M7 over the banks
     - 1,047 and 747 um of wire, 19 and 18 repeaters, 79% on M7
   * - scan returns (bank 3 and bank 7 to ``scan_out``)
     - on M7 over the banks
     - 897 and 754 um of wire, 15 and 12 repeaters
   * - bank outline
     - 143.8 x 121.1 um
     - 144.382 x 121.601 um
   * - channels between rows and between columns
     - 5.4 um
     - 5.84 and 5.52 um

Two findings stand out. The write data launch registers of each column are
spread across most of the strip (column 1 from x = 81.6 to 268.9 um), so the
strip segment alone carries up to 227 um of the up-bus route. Hold repair put
594 buffers (column 0) and 959 buffers (column 1) into the channel between
rows 0 and 1 of the down bus, and none into the channels above, although every
hop has the same 6 um of wire. The likely cause is the clock arrival at the
row 0 banks, which was not examined further.

Fault cases
-----------

The measurement is run on three bad inputs before every plan, and each must
stop with its message. All three did::

   case: missing_slice
   bus_measure: error: input build/bus_plan/cases/none.def is missing
   case: bank_without_up_bus
   bus_measure: error: bank layout has no nets on the 571 ports up_in_*
   case: slice_without_ring_return
   bus_measure: error: slice: u_bank_4/cfg_in_valid is connected to no net
   bus measurement cases: 3 passed, 0 failed

``make bus-plan`` with the default paths stops at once in this work tree,
which has no sign-off output, with ``fail: layout
build/signoff/pb_slice.full/layout/final.def is missing``.

Final layouts
-------------

The page was generated again from the layouts of the final sign-off runs of
both levels, after the chains had been put in their new order (a chain enters
the row 0 bank from ``scan_in`` and returns to its top segment). The scan
section now traces the return from row 3 to the first top register and the top
segment's last lock-up latch to ``scan_out``. The last latch of row 3 lies
about 660 um, straight, from the ``scan_out`` ports, and the longest return
bit takes 742 um of wire and 13 repeaters.

Not checked
-----------

The page gives lengths and counts only. The timing of each route is left to
sign-off, and the delay per segment was not extracted. The down bus is 553 bits
wide as the interface specifies, while the plan's text gives 552 bits.
