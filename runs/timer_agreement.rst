Timer agreement
===============

*Flat timing across both levels* (section *Results*) left one question open:
on the bank-to-top path from ``u_bank_4/u_station.dn_out_rd_valid`` to
``u_egress.rd_data[76]`` the open timer, as the sign-off uses it, and the
router's own timer, given the same netlists, SPEF and constraints, differed
by 17.7 ps, all of it in the AO32x1 ``_60395_`` ahead of the endpoint (101.1
ps in one, 118.2 ps in the other). This record finds the cause, reproduces
it on the final layouts and measures what it does to each check.

Cause
-----

The router's timer times the inputs of a gate that carry one signal as
switching together, and the open timer times them one by one, as the cell's
timing tables are characterized. That is the whole difference. The
synthesized netlists tie inputs in this way in many cells: 7,194 of the
53,102 cells of the slice top and 2,796 of the 22,467 cells of the bank
have two or more inputs on one net, most of them AO32x1 with ``A2`` and
``A3`` tied (3,814 AO32x1_ASAP7_75t_R in the top, 919 of the RVT and 844
of the LVT flavour in the bank), then OA332x1 and OA331x1.

In an AO32x1, ``A2`` and ``A3`` drive two transistors in series in the
pull-down of the inner AOI stage and two in parallel in its pull-up. When
both switch together, the series pair turns on more slowly than one
transistor whose partner is already on, so ``Y`` rises later; the parallel
pair pulls up harder than one transistor, so ``Y`` falls sooner. The tables
see neither.

Running it
----------

``make timer-agreement``, after ``make flat-timing``, runs:

- the path in the open timer (``sta``, ``scripts/timer_arc.tcl``): the
  flat timing's reading of both final netlists, the joined SPEF of the slow
  corner, the functional constraints with propagated clocks, then
  ``report_checks`` on the path and ``report_dcalc -max`` and ``-min`` on
  every arc of the cell ahead of the endpoint;
- the same script in the router's timer, once with tied inputs timed one by
  one and once together (its default), and its ``report_dcalc`` again at
  input slews of 45.7, 100 and 160 ps;
- the flat timing script itself in the router's timer both ways, for both
  modes and corners, and each level alone (its final netlist, its own SPEF,
  the bank by its timing views in the slice) both ways, as the level's
  sign-off times it;
- the count of cells with tied inputs (``scripts/tied_inputs.py``) and a
  circuit simulation of AO32x1_ASAP7_75t_R with the kit's extracted cell
  netlist and slow models at 0.63 V and 100 C
  (``scripts/joint_inputs_spice.py``): ``A1`` high, ``B1`` and ``B2`` low,
  ``A3`` switching with ``A2`` held high (as the tables are made) and
  ``A2`` and ``A3`` switching together.

It took 5 min 45 s with 4 threads on a machine shared with other work, most
of it the open timer's reading of the flat design (148 s, against 5 s in the
router's timer). All figures
below come from one run on the final sign-off results of both levels (the
layouts of 4b59dd9) and the joined SPEF that ``make flat-timing`` wrote from
them, with ``make timer-agreement`` on ec42c97. Results are in
``build/timer_study``.

The path on the final layouts
-----------------------------

The start and end are the same, and the cell ahead of the endpoint is now
the AO32x1_ASAP7_75t_R ``_60487_``, whose ``A2`` and ``A3`` are both on
``_37197_``, the output of the AO32x1 ``_60486_``.

.. list-table::
   :header-rows: 1

   * - timer
     - path slack
     - edge through ``_60487_``
     - delay of ``_60487_``
   * - open timer
     - 314.39 ps
     - ``A3`` fall
     - 54.13 ps
   * - router, tied inputs one by one
     - 314.45 ps
     - ``A3`` fall
     - 54.13 ps
   * - router, tied inputs together (default)
     - 312.21 ps
     - ``A2`` rise
     - 49.42 ps

Switched to one by one, the router's timer agrees with the open timer to
0.06 ps on this path. With its default it takes the rising edge through
``A2`` as worst: the table gives 41.484 ps in both timers, the router adds
5.586 ps for the tied ``A3``, which its delay report lists as a term of
its own, and both derate by 1.05, which gives 49.42 ps against
the open timer's 43.56 ps on that edge.

Everything else in the two delay calculations is the same: the library
``asap7sc7p5t_AO_RVT_SS_nldm_211120`` (RVT, slow corner; the router's report does
not name the library, but its table values are the open timer's, within
0.05 ps that follow from input slews 0.3 ps apart), the same conditional
arcs, the same Pi model of the load (C2 0.028 fF, Rpi 0.063
kohm, C1 0.554 fF, Ceff 0.581 fF for the rise), the same input slews (45.68
and 45.70 ps rising, 36.05 ps falling) and the same 5% late derate. Neither
session reads a second corner, uses estimated wires (``set_wire_rc``) or
reads a SPEF with ``-path``: both read the one joined SPEF. The open timer
has no term for tied inputs at all.

The adder against circuit simulation
------------------------------------

Delay of ``_60487_`` from the tied pair, in ps, without derates. The
router's adder comes from its delay report at given input slews, at the
instance's own load (0.58 fF); the simulation gives the delay with both
pins switching less the delay with one, at loads of 0.58, 1.44 and 2.88 fF,
which move it by under 1.5 ps.

.. list-table::
   :header-rows: 1

   * - input slew
     - rise, router's late adder
     - rise, simulated
     - fall, router's early adder
     - fall, simulated
   * - 45.7 ps
     - +5.6
     - +4.6
     - -15.9
     - -12.0 to -13.5
   * - 100 ps
     - +9.7
     - +10.2 to +10.3
     - -19.0
     - -17.3 to -18.4
   * - 160 ps
     - +14.3
     - +15.7 to +15.8
     - -22.5
     - -23.0 to -24.4

The router's model follows the simulation within 3.9 ps. On the late side
of a falling edge it adds 0.38 ps where the cell is in fact 12 to 24 ps
faster, and on the early side of a rising edge it takes 0.14 ps off where
the cell is slower: in both it errs to the safe side. The adder grows with
the input slew and hardly with the load. The old gap of 17.1 ps in
``_60395_`` (16.3 ps before the derate) fits a rising edge at an input slew
of about 185 ps. The layouts of that run are no longer at hand, so it was
not timed again.

Which figure is optimistic
--------------------------

The open timer's. Through a tied series pair on a rising edge it reads the
cell too fast, which flatters setup, and through a tied parallel pair on a
falling edge it reads it too slow, which flatters hold by 12 to 24 ps a cell
at these slews. The router's figure is the one that the simulation
supports. How much each check moves, from the router's timer with tied
inputs one by one and together on the same inputs (the flat rows give the
open timer's figure of the flat timing in the first column, which the
router's matches to 0.3 ps there):

.. list-table::
   :header-rows: 1

   * - check
     - tied inputs one by one
     - tied inputs together
     - effect
   * - bank sign-off, setup (func, slow)
     - +18.5 ps (sign-off +18.4)
     - +14.7 ps
     - 3.8 ps optimistic, on the port path ``cfg_core_rst_n`` to
       ``u_node.settings_core[15]``; still met
   * - bank sign-off, other setup and all hold
     - hold +13.0 ps (fast), +16.8 ps (shift, slow)
     - unchanged
     - none
   * - slice sign-off (banks by their views)
     - setup +10.8 ps, hold +3.4 ps (shift, fast)
     - setup +10.8 ps, hold +3.4 ps; func fast setup 170.7 to 170.2 ps
     - none on the worst paths
   * - flat timing, top to bank setup (func, slow)
     - +16.4 ps
     - +16.0 ps
     - 0.4 ps
   * - flat timing, inside the top setup (func, slow)
     - +34.1 ps
     - +32.9 ps
     - 1.2 ps
   * - flat timing, inside the banks hold (shift, fast)
     - +9.6 ps
     - +8.1 ps
     - 1.5 ps; still met
   * - target check
     - clock arrivals
     - not run both ways
     - none: measured in the router's timer with its default, and no
       buffer, inverter or clock gate of either level has tied inputs
   * - the flow's repair
     - router's timer
     - its default
     - none: the repair already times tied inputs together, late and early

The level figures are the router's own reading of each level's final
netlist and sign-off SPEF, which put the bank's setup at +18.5 ps where its
sign-off gives +18.4 ps, and the slice's at +10.8 ps where its sign-off, on
its own extraction and with a typical corner too, gives +12.1 ps. Every
hold figure's worst path passes no tied pair, so none moves, but hold paths
through one lose up to 19.7 ps (``u_bank_0/u_node.cfg_large_borrow[5]``,
129.9 to 110.3 ps in the flat slice, func, slow). Every judged figure stays
met. The worst endpoint moves of the flat slice were listed with
``scripts/timer_slack_compare.py`` on the endpoint lists of
``scripts/timer_slack.tcl``.

Other differences between the timers
------------------------------------

With tied inputs timed one by one, the two timers agree within 0.3 ps on
every register-to-register group of the functional mode but one: inside the
top at the fast corner the router reads setup 8.1 ps lower (361.5 against
369.6 ps). In shift mode the router reads hold 3.9 ps lower inside the banks
at the slow corner and 17.2 to 45.3 ps lower between banks. Port paths,
which the flat timing lists without judging, differ by up to 97.5 ps, since
their budgets count from the mean clock arrival, which the two timers find
differently in the flat design. These differences were not traced.
