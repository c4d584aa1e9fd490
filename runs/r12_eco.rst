Run r12: slew on the scan_en tree, and the ECO step
===================================================

A whole sign-off run on the layout after r11 passed every check but the
electrical one, in both modes at SS::

    fail slew/func/SS: 10 pins over; worst rebuffer9720/A 0.3498 ns (at most 0.32), rebuffer9721/A 0.3498 ns (at most 0.32)
    fail slew/shift/SS: 10 pins over; worst rebuffer9720/A 0.3498 ns (at most 0.32), rebuffer9721/A 0.3498 ns (at most 0.32)

The ten pins are one net, net9556, on which the INVx1_ASAP7_75t_R
rebuffer9719 drives seven INVx4 and two INVx2 inverters (26 fF in all). The
net is a branch of the scan_en tree, and the cells were put in by setup repair
after the clock tree.

Cause
-----

The constraints hold scan_en at 0 in functional mode and at 1 in shift, so the
flow's timer takes the whole scan_en tree as constant and gives it no slew.
Sign-off's timer does give it one, and checks it against the Liberty limit in
both modes. Only the placement step lifted the case analysis for its design
repair. After that, setup repair at the tree step sized the scan_en tree
without seeing its slew, and the design repair at global route did not see it
either. The wire estimate is not the cause. With the case analysis lifted, the
flow reads this net on its own parasitics as follows.

==========================================  ================
Parasitics                                   rebuffer9720/A
==========================================  ================
Placement estimate (4_groute database)       358.5 ps
Global route estimate                        365.8 ps
Flow extraction (6_final.spef)               355.8 ps
Sign-off extraction, read by the flow        349.9 ps
Sign-off                                     349.8 ps
==========================================  ================

Each estimate is above the extraction, and both extractions are within 6 ps
of each other, so no slew margin at global route is needed.

Fix
---

The global route step now runs design repair a second time after setup
repair, with the case analysis on scan_en lifted, and reads the constraints
again before hold repair. In r12 it found the one slew violation that setup
repair had left::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.

A new step, 7_eco (``make eco``), now follows the final step, and
``make final`` includes it. It reads 6_final.odb and the final step's
extraction at both corners, lifts the case analysis on scan_en, and lists
every pin over its Liberty or SDC slew or capacitance limit at the slow
corner. Each driver of such a pin is first swapped to the next threshold
flavour with the same outline and pins (R to L, then L to SL), which needs no
new routing. Only the pins that are still over then get design repair, with
the unchanged cells locked during detailed placement, the wires of every net
of a changed cell removed, an incremental global route and a detailed route.
The step extracts the block again and fails if any pin is still over a
limit, if a setup or hold slack at either corner goes negative or below the
final step's, if SLVT exceeds 32% of the cells, if the router reports more
markers than the detailed route did, or if a structural check of the final
step fails. Only then does it write final.odb, final.def and final.v. The
routed block before the ECO stays as 6_final.odb, 6_final.def and 6_final.v,
and make merges final.gds again from the new final.def. Its report is
reports/7_eco_electrical.rpt.

The ECO was run on the database of the failing layout as well. One swap
cleared all ten pins::

    pnr: 13:00:14 pins over their limits before the ECO: 10
    pnr: 13:00:14 swapped rebuffer9719 from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L
    pnr: 13:00:14 pins over their limits after 1 threshold swaps: 0

The INVx1 in LVT gives 293.5 ps at rebuffer9720/A, and in SLVT 257.0 ps.
The sizing branch was tried on a copy of the same database in which
rebuffer9719 had been set to INVxp33_ASAP7_75t_R. Nine swaps left 11 pins
over. Design repair then sized rebuffer9719 to INVx1_ASAP7_75t_SL, and two
nets were routed again in about 2 s with the router's 162 notch markers
unchanged and no pin over a limit.

Results
-------

The r12 layout is the flow on the committed RTL and constraints after r11.
The ECO step found no pin over a limit, so its hand-off files hold the
final step's layout. Sign-off's electrical and slack checks
(``--only electrical,slack``) then passed in both modes at all three
corners::

    PASS  electrical   13 of 13 items passed, 455 s
    PASS  slack        42 of 42 items passed, 457 s
    slew/func/SS pass 0 pins over; worst g_port[0].u_port.g_comparator[0].g_present.u_comparator.g_bank[4].u_gate.u_icg/SE 0.2345 ns (at most 0.32)
    hold/func/FF pass 0.009706 ns (at least 0), g_port[2].u_port.g_comparator[7].g_present.u_comparator.g_word[7].stored[8]$_DFF_P_/QN to g_port[2].u_port.g_comparator[7].g_present.u_comparator.g_word[5].stored[8]$_DFF_P_/SI

=====================================  ==============  ==============
Figure                                 Before          r12
=====================================  ==============  ==============
Cells (placed, no fill or taps)        66,047          65,826
Standard-cell area                     12,328 um2      12,308 um2
SLVT share                             6.0%            6.0%
Pins over the slew limit at SS         10              0
Worst slew at SS (sign-off)            0.3498 ns       0.2345 ns
Setup WNS, flow (SS)                   +33.1 ps        +32.9 ps
Hold WNS, flow (both corners)          +7.7 ps         +8.4 ps
Setup WNS, sign-off (func, SS)         +38.9 ps        +36.3 ps
Hold WNS, sign-off (func, FF)          +9.8 ps         +9.7 ps
Setup WNS, sign-off (shift, SS)        +234.3 ps       +233.3 ps
Router markers (notch)                 162             162
=====================================  ==============  ==============

The flow's hold figure for r12 is the ECO step's, which reads the constraints
with the extracted wires in place, as sign-off does. The final step reads them
before extraction, and gave +5.4 ps on the same layout.

What was not checked
--------------------

Sign-off ran only its electrical and slack checks on r12. A later rebuild
from a changed ring node in the working tree, with the ECO step again
finding nothing to fix, passed the flow gate, the rule report (0, 0 and 0
violations) and the floorplan check. Sign-off has not been run on that
rebuild.
