Run r11: GDS, DRC and LVS
=========================

The first whole sign-off run found no build/pnr/final.gds, so DRC and LVS
could not run. The merge was a target of the hand-off views only. From r9 on,
make final runs it as well (about 12 s).

The decks on the GDS of r10 then passed LVS and failed DRC on one rule::

    fail rule/M4.S.2: 476 of 'Min. horizontal spacing between M4 : 40nm' at (259.85, 15.04)
    in foraker_ela, (259.85, 18.49) in foraker_ela, (259.87, 18.49) in foraker_ela and 473 more;
    stock blocks have none

Every marker lay on the pin edge of an SRAM (x = 76.7, 88.8, 122.5, 134.6 um
and so on). The merge wrote the macro's LEF pins into its cell and copied them
onto the drawing layers. Those pins include the macro's M4 supply stripes,
which end 0.024 um short of the signal pins on the same track, so the
abstract itself broke the 0.040 um end-to-end spacing. The merge now leaves
the macro cell empty. Sign-off then takes the macro as a black box, draws its
LEF pins itself, and does not count markers inside them. The block's own pin
shapes are still copied onto their metal.

Final run
---------

r11 is the layout flow on the RTL and constraints of its time, in which the
asynchronous ports have a zero delay on clk_la, from a fresh synthesis
(55,046 cells). Slacks are from the final step on extracted parasitics.

==================================  ==========  ==========
Figure                              r10         r11
==================================  ==========  ==========
Cells (placed, no fill or taps)     64,824      66,157
Standard-cell area                  12,009 um2  12,210 um2
Utilization over the L              ..          59.1%
Setup WNS (SS)                      +18.5 ps    +24.3 ps
Setup TNS (SS)                      0           0
Hold WNS (both corners)             +8.4 ps     +4.9 ps
Router markers                      162         162
Rule 1, 2 and 3 violations          ..          0, 0, 0
Ports without a buffer              0           0
DRC rules beyond stock              1           0
LVS                                 pass        pass
==================================  ==========  ==========

The worst setup path runs from scan_in[5] through its new port buffer to the
first flop of its chain, a falling-edge register. The worst hold paths are
observation inputs at the fast corner::

    scan_in[5] -> g_capture[6].u_capture.sram_wd[45] (falling edge)         +24.3 ps
    obs2_data[20] -> g_port[2].u_port.sample_data[20] (hold, fast)          +4.9 ps

The die grew with the netlist to 393.12 by 196.56 um. The floorplan check
passed, and the flow gate found nothing but the 162 notch markers of r10::

    flow_gate: FAIL router DRC violations: 162, not in the pending list

Sign-off's electrical and slack checks on r11 passed in both modes at the
three corners, with every port buffered::

    electrical port_buffers pass 0 ports meet logic with no buffer or pad between
    slack setup/func/SS pass 0.028733 ns (at least 0), scan_in[5] to g_capture[6].u_capture.sram_wd[45]$_DFF_N_/SI
    slack hold/func/FF pass 0.004538 ns (at least 0), obs1_data[45] to g_port[1].u_port.sample_data[45]$_DFF_P_/D

Its setup slack at SS is 4 ps better than the flow's, and its hold slack at
FF 0.4 ps worse, so the flow's hold margin of 10 ps leaves little in hand at
the observation inputs.

Decks
-----

The decks were run on r11 with sign-off's drc and lvs checks alone::

    PASS  lvs          7 of 7 items passed, 212 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
    PASS  drc          3 of 3 items passed, 537 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
            note: 97200 markers lie in 15 rules that stock blocks break too, and are not judged

Each DRC run covers a fifth of the die, drawn by sign-off. A second draw of
160 windows (seed 2) also passed, with 98,637 markers in stock rules. The
windows that neither draw took have not been checked. LVS has no device extraction on this kit: it traces the
metal and vias to every pin, supplies included.
