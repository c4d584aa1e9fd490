Run r7: clock tree layers
=========================

The rule report on the routed block of r6 found 218 of the 333 clock tree
nets (nets that drive clock buffers or gates) with metal on M2 to M4 away from
their pins::

    rule 1: 2076 violations, 333 clock tree nets, 218 with metal off M5 to M7 away from pins, FAIL
      _023775_: M3 at (193.608, 85.536) to (193.626, 86.975)

Most of them join a clock gate's output to the first buffer of its gated tree,
a cell or two away. The layer range that set_routing_layers -clock gives the
router holds only the nets that the global router takes across gcells, so
such short nets and the reaches into pins were routed on the lower layers.
Each tree net is now held to M5-M7 by name before global routing, with the
router's own command for single nets (in the tools folder). Only the via
stacks into the pins leave that range.

In r8 the hold margin of the repairs after the tree went from 5 to 10 ps,
since the observation inputs ended at +2.8 ps after extraction.

=========================  ==========  ==========  ==========
Figure                     r6          r7          r8
=========================  ==========  ==========  ==========
Rule 1 violations          2076        0           0
Rule 2 violations          0           0           0
Rule 3 violations          0           0           0
Setup WNS (SS, extracted)  +38.7 ps    +43.8 ps    +45.6 ps
Hold WNS (extracted)       +5.3 ps     +2.8 ps     +6.1 ps
Router markers             168         168         168
=========================  ==========  ==========  ==========

Without that command, for instance under another router, the flow says so in
its log and the rule report fails.
