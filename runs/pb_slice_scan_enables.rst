Slice scan enables
==================

The floorplan check of the trial slice placement failed its scan-enable item
on 19 column-bus launch registers, whose ``SE`` pins it could not trace back
to ``scan_en`` after the setup repair that follows placement. The placement
of this commit does not show it (10,590 of 10,590 traced after the repair),
so the cause below was found from the check and the flow rather than from the
failing layout, which was not kept, and it is the likely one rather than a
proven one.

Cause
-----

The check followed a net back only through cells named ``BUF``, ``HB`` and
``INV``. The router's repairs also use the clock inverters (``CKINVDC``) in
pairs as data buffers. In this commit's layouts they drive, for example, the
up-bus net into ``u_bank_4/up_in_wr_data[258]`` and a launch register's data
input::

    - net23161 ( rebuffer23437 Y ) ( u_bank_4 up_in_wr_data[258] ) + USE SIGNAL ;
    - net23271 ( rebuffer23547 Y ) ( u_column_bus.g_column\[1\].bus_wr_data\[113\]$_DFF_P_ D ) + USE SIGNAL ;

A pair of them on a branch of the enable net is read as a driver that is not
``scan_en``, which gives the failure as it was reported. The flow also read
``scan_en`` under the functional case analysis, so repairs could take the
net for a constant and rebuild it freely.

Fix
---

The check now follows ``CKINVDC`` cells as inverters, and names the cell
where a trace stops, so a future failure shows its cause. A fault case ties
one scan flop's enable to a tie-low cell and must fail, and does::

    FAIL  scan enables               10589 of 10590 driven from scan_en, u_allocator.free_large\[0\]$_DFF_P_ off scan_en at _66847_ (TIELOx1_ASAP7_75t_L)

The flow now leaves ``scan_en`` free of case analysis, and the stitching step
builds the enable's buffer tree (one root, 12 trunk and 486 leaf buffers in
the final run) and marks it so that repairs keep it. The check passes on the
placed and the final layouts, 10,590 of 10,590.

The scan chains walk needed a deeper search as well. The returns from the top
banks to ``scan_out`` cross 480 um and carried nine repeaters in a trial,
more than the six levels that the walk followed, so every chain stopped at
the top bank. It now follows up to 32 levels.
