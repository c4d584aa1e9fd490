Run r3: supply stacks and the first routed timing
=================================================

The first routed block showed a static drop of 43% on VSS at the slow corner,
with every shape connected. The worst pins lay in the bottom arm between
x = 200 and 240 um, around the SRAM pair of port 4::

    clkbuf_leaf_270_clk_la,VSS,M1,214.8930,0.5400,0.271742

The M5 to M8 stacks of that region were half as many on VSS as on VDD (114
against 219). A stack put its V5, V6 and V7 cuts at one point on a free M7
track inside the 0.12 um strap. Where the only M7 track under a strap was a
reserved one, the strap got no stack at all, and its current reached M8
through the rails of the neighbouring straps. The V5 cut now sits on the strap
and the V6 and V7 cuts on the nearest free M7 track, joined by the minimum-width
M6 pad, so every strap crossing gets its stacks.

That brought the worst drop to 4.95% on VSS and 2.56% on VDD (r4), still over
the 2.5% limit. The remaining drop sat in the 12 um channels between the SRAMs
of a pair, which held one or two straps of each net. In r5 the M5 straps were
placed twice as densely (a pair every 2.7 um) with four stacks at each M8
crossing in place of three. M5 use by signals stayed at 11%.

=====================  ==========  ==========  ==========
Figure (SS, 0.63 V)    r3          r4          r5
=====================  ==========  ==========  ==========
Stacks, VDD / VSS      2388/2299   2745/2645   7056/7076
Worst drop VDD         (2.35%)     2.56%       1.07%
Worst drop VSS         43.1%       4.95%       1.89%
=====================  ==========  ==========  ==========

The drop was computed in the layout step with 2 mW for each SRAM, 113 mW in
all, the cells' power from the timer's default activity, and sources on the
M9 straps. Sign-off computes it again with the workload's activity at the
typical corner.

The timing of r3 after extraction was also wrong: the extraction was not
handed to the timer, so the slacks were those of a layout without wires (a
hold slack of -68 ps at the observation inputs). The final step now writes
the SPEF and reads it back before it reports timing.
