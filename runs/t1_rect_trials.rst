Runs t1 to t5: trial placements of the rectangle
================================================

The trials placed the netlist of release 1.4 (55,612 cells, synthesized for
740.7 ps) on the 293.76 by 194.40 um rectangle of release 2.0, with the
grade's constraints at 666.6 ps, to choose the macro order, the way the
units find their regions and the scan pins before the 2.0 RTL was ready.
Timing is at SS in ``func`` with scan flops, clock gates, 5% OCV and the
22 ps of setup uncertainty in, on estimated parasitics. The rows are in
the run table.

t1 and t2: macro order with the corridor's ports nearest
--------------------------------------------------------

The first order put the pairs of the ports that border the corridor next to
the front-end (top row 3, 2, 1, 0 and bottom row 4, 5, 6, 7, west to east),
so that the buses that run furthest would cross the macros and leave the
corridor to the events. In t1 the scan pins stood over the front-end, and
placement missed by 69.8 ps on scan inputs, each into the falling-edge flop
that begins its chain::

    scan_in[3] -> g_capture[7].u_capture.sram_wd[51] (SI, falling edge)   -69.8 ps
    scan_in[5] -> g_capture[5].u_capture.sram_wd[41] (SI, falling edge)   -19.6 ps

t2 moved the scan pins to the middle of the north edge, and placement came
to -2.9 ps, but global route began with 43,620 tracks of overflow and ended
at -172.9 ps. The worst path ran through a comparator of port 1 whose cells
the placer had spread from x 18 to x 129 um, through the channels of the
first two pairs::

    g_port[1]...g_comparator[4]...stored[2] -> ...level_prev   -172.9 ps
        _084193_ OA331x1  21.6 fF  slew 340 ps
        load_slew15207 BUFx2, _084202_ AND5x1  26 fF  slew 294 ps

The placer draws a port's registers toward its pair and the central region
as much as toward its pins. With the far pairs of ports 0 and 7, the
front-end of port 0 went to the central region and that of port 1 across the
top row, and their 73 input wires and buses crossed the macros twice. M6 over
the macros was 52% and 45% used, where the L has 28% and 27%.

t3: fences
----------

t3 fenced the registers of each port to its band of the front-end, those of
each capture unit to its channel and those of the central units to the
central region. The detailed placer stopped::

    [ERROR DPL-0036] Detailed placement failed, 82873 sites short

A fence keeps every other cell out as well, and the logic between the
registers, the repair buffers and the register tree then had only the
corridor and the strips between the fences. Fences were dropped.

t4: the L's order
-----------------

t4 put the pair of the port whose band lies furthest from the corridor
nearest the front-end (top row 0, 1, 2, 3, bottom row 7, 6, 5, 4). Every
port's front-end then stayed in the front-end or the corridor beside its
band, first-route overflow fell to 5,127 tracks and ended at 0, and M6 over
the macros fell to 24% and 23%. Only scan inputs missed, by up to 36.1 ps
at global route.

t5: scan pins over their chains
-------------------------------

The stitch cuts the flops into strips from south to north, so a chain's
first flop lies anywhere along its strip, half a cycle from its scan input.
t5 moved each ``scan_in[c]`` over the first flop of chain c and each
``scan_out[c]`` over its last once the chains were stitched
(``rect/place.tcl``), and repaired setup again. Every path then met, and the
trial ran through detailed routing with no router marker.

====  =========================  ========  =========  ========  ===============
Run   Change                     Place ps  Groute ps  Final ps  First overflow
====  =========================  ========  =========  ========  ===============
t1    order 3210 / 4567          -69.8     ..         ..        ..
t2    scan pins in the middle    -2.9      -172.9     ..        43,620
t3    fences                     failed    ..         ..        ..
t4    order 0123 / 7654          -17.4     -36.1      ..        5,127
t5    scan pins over chains      +24.1     +11.0      +8.5      3,805
====  =========================  ========  =========  ========  ===============

Not checked in the trials: sign-off, the project's own checks and hold at
FF beyond the flow's repair margin. The trials ran on the 1.4 netlist, so
their figures are not those of the 2.0 block.
