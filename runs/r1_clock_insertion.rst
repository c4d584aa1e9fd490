Run r1: clock insertion and scan input budget
=============================================

The first layout of the full netlist (54,000 cells before placement) reached
global route with no overflow. Two faults showed in the reports.

The clock tree, built from LVT buffers, reached its slowest register 401 ps
after the clk_la pin at the slow corner, against the 380 ps limit. The
slowest sinks are the west-edge input registers, about 300 um from the root
at the inner corner of the L::

    port registers slow: 600 pins, mean 357.1 ps, worst off the mean 33.1 ps, all sinks 337.5 to 401.6 ps

The tree is now built from SLVT buffers (BUFx4, x8 and x12, BUFx24 at the
root). They add about 1,200 instances, under 2% of the cells, so the SLVT
share stays far below its 32% limit.

Every failing setup path ran from a scan_in pin to the SI pin of a
falling-edge SRAM input register, the first flop of its chain::

    Startpoint: scan_in[18] (input port clocked by clk_la)
    Endpoint: g_capture[0].u_capture.sram_wd[48]$_DFF_N_
    -88.9 slack (VIOLATED)

The scan ports had 40% of the period as input delay, which leaves such a path
74 ps of its half cycle. This is a fault of the budget, not of the layout,
and the constraints now give the scan ports 20% of the period.

============================  ==========  ==========
Figure at global route        r1          r2
============================  ==========  ==========
Slowest clock sink (SS)       401.6 ps    302.4 ps
Port registers off the mean   33.1 ps     33.7 ps
Setup WNS (SS)                -88.9 ps    +13.7 ps
Setup TNS (SS)                -892.7 ps   0
Hold WNS                      +5.8 ps     +8.7 ps
SLVT share                    6.3%        5.5%
============================  ==========  ==========

The port registers sit 33.7 ps from their mean at the slow corner, close to
the 37 ps limit of the specification. Routing was not tried in r1 or r2.
