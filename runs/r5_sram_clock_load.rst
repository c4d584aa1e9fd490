Run r5: SRAM clock load on a register leaf
==========================================

After the denser supply grid of r5 the port registers lay up to 52.9 ps from
their mean clock arrival at the slow corner, against the 37 ps (5% of the
period) that sign-off allows. The late ones were all on two leaf nets in the
channel of port 1 near the north edge::

    LATE 318.36 {g_port[1].u_port.sample_data[48]$_DFF_P_} 130 193 clknet_leaf_375_clk_la

The SRAM clock pins are taken off the tree while it is built and joined to
the register tree afterwards. Each was hung on the leaf net of the nearest
ungated register, and on a leaf that already drove 24 registers the two SRAM
clock pins made it about 30 ps late. The same scheme had given 29 ps in r4,
by the luck of which leaves were picked.

Each SRAM clock pin now gets a buffer of its own, of the leaf buffer's size,
fed from the net above that leaf buffer. The SRAM is then clocked at the
level of the leaves, and no register leaf carries its load.

===============================  ==========  ==========
Figure (extracted)               r5          r6
===============================  ==========  ==========
Port registers off mean (SS)     52.9 ps     10.0 ps
Port registers off mean (FF)     29.5 ps     8.7 ps
All register sinks (SS)          231-305 ps  230-273 ps
Setup WNS (SS)                   +13.6 ps    +38.7 ps
Hold WNS                         +6.9 ps     +5.3 ps
===============================  ==========  ==========
