Run r6: routed block
====================

The netlist of 54,000 cells placed, with scan, the clock tree and repair, as
64,259 cells of 12,080 um2 beside the 16 SRAMs, at 61% utilization of the
L-shaped core (388.8 by 194.4 um bounding box, 56,687 um2). The layout meets
setup at the slow corner by 38.7 ps and hold by 5.3 ps on extracted
parasitics, and global route ends with no overflow.

.. image:: r6_place.png

Regions
-------

Densities are the cell area whose centre lies in a region over the room
that the macros leave there, after placement and at global route, behind the
tree and repair.

=================  ==========  ============
Region             Placed      Global route
=================  ==========  ============
West front-end     34.7%       37.6%
Top logic room     35.5%       37.1%
Corridor           46.3%       49.1%
Central region     30.0%       30.9%
SRAM channels      27.9%       29.4%
=================  ==========  ============

M6 and M7 use is counted from the global route guides against the free tracks
(three in four) of each region. The buses of the ports cross the macros on M6
in their own bands, and the corridor carries the rest.

=================  ==========  ==========
Region             M6          M7
=================  ==========  ==========
Corridor           43.8%       5.5%
Top macro row      29.3%       1.2%
Bottom macro row   27.6%       1.4%
=================  ==========  ==========

The congestion map below is OpenROAD's routing heat map from a global route
of the layout after the tree and repair. The SRAMs, whose M1 to M4 are
blocked, and the notch show as full.

.. image:: r6_congestion.png

Timing
------

The worst setup paths at the slow corner, with extracted parasitics::

    scan_in[4] -> g_capture[7].u_capture.sram_wd[2] (SI, falling edge)      +38.7 ps
    g_port[3].u_port.sample_data[25] -> g_comparator[3] hit                 +41.8 ps
    u_sequencer.g_limit[0].stored[2] -> u_sequencer.counter_flag[0]         +51.1 ps
    g_capture[5].u_capture.sram_wd[92] -> g_capture[5].u_sram_even.u_macro  +55.8 ps

The clk_la tree reaches its registers between 230 and 273 ps at the slow
corner, and the 600 port registers lie within 10.0 ps of their mean. No
buffer drives an SRAM input: every SRAM input is driven by the inverter after
its falling-edge register.

Routing
-------

The router ends with 168 markers, all between pins on the two notch edges and
the notch itself, which the router counts as an obstruction::

    [WARNING DRT-9950] 162 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: clk_la). No wire mends them.
    Violations left: 64 Lef58SpacingEndOfLine on M5, 64 Short on M5, 17 Lef58SpacingEndOfLine on M4,
    17 Short on M4, 6 Metal Spacing on M4.

These are the 81 pins on the notch edges (clocks, resets, scan and ring),
which must touch the outline. OpenROAD's own checker, run on the same DEF,
reports none of them. It reports 633 other markers, most of them on lines
about 35.9 um apart, where its tiles meet. Sign-off leaves such tile markers
out, and its routing check has not been run on this layout.

Unchecked
---------

The static drop (1.10% on VDD, 1.97% on VSS at 0.63 V) was computed with the
timer's default activity, not the workload's. Sign-off's timing, clocks,
routing, DRC and IR checks have not been run. The early sign-off run on the
placed DEF passed (lock, placement taps, exceptions, constraints, SDC).
