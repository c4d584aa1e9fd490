Run p1: first full pass of release 2.0
======================================

Run p1 is ``make rect`` on the 2.0 RTL: synthesis under the 2.0
constraints (55,872 cells), the rectangular floorplan of 293.76 by
194.40 um, placement with the scan pins moved over their chains, the clock
tree, global and detailed routing, the final step, the electrical ECO step
and the GDS, at 666.6 ps with the 1.0 scripts for every step but the
floorplan, the pins and the scan-pin step. The whole run took 4.6 minutes
at 6 threads. Run again from the same files, it gave the same DEF
(SHA-256 4984cccecd97...).

.. image:: p1_rect.png

Flow figures
------------

Slacks are at SS in ``func`` on the flow's estimates up to global route and
on its own extraction after detailed route, with scan flops, clock gates,
5% OCV and 22 ps of setup uncertainty in.

=============  ========  ========  ========  ===========
Step           WNS ps    TNS ps    Hold ps   Area um2
=============  ========  ========  ========  ===========
Placement      +30.8     0         +5.7      11,629
Clock tree     +3.5      0         +10.0     12,194
Global route   +13.9     0         +10.0     12,387
Final          +18.1     0         +1.8      12,387
ECO step       +18.1     0         +10.1     12,388
=============  ========  ========  ========  ===========

Global route began with 3,385 tracks of overflow (1.1% of the die above
what detailed routing can fill, the tightest spot at the north end of the
first channel) and ended with none. The detailed router left no marker, so
the L's 162 markers at the notch do not arise on the rectangle. The worst
setup path after the ECO step is a sequencer next-count path::

    u_sequencer.count[96] -> u_sequencer.count[127]           +18.1 ps
    g_capture[6].u_capture.sram_wd[24] -> u_sram_even (fall)  +25.9 ps

Densities at global route (cell area over the room the macros leave) and
M6 use of the free tracks:

=================  =======  ==========  ======
Region             Density  Layer       Use
=================  =======  ==========  ======
West front-end     39.1%    ..          ..
Corridor           48.1%    M6 west     48.2%
..                 ..       M6 east     35.6%
Central region     30.9%    ..          ..
Channels           33.7%    ..          ..
Top macro row      ..       M6          24.2%
Bottom macro row   ..       M6          20.5%
=================  =======  ==========  ======

The congestion map after global route:

.. image:: p1_rect_congestion.png

Own checks
----------

The project's own checks ran on the layout of p1 target by target, with
``make -k`` after the first failure. ``make rect-own-checks`` fails as a
whole, at the loadless-driver check. A first start also stopped at the
reserved-track DRC, whose 1.0 script finds the L from the die's corners and
refuses a rectangle; ``rect/reserved_track_drc.tcl`` now lays the wires
across the rectangle.

- Four-state reset simulation, RTL and routed netlist: PASS, no unknown
  control output in 3,314 checks each.
- Scan shift through all 21 chains of the routed netlist: PASS. The chains
  traced from the netlist equal the stitch's list.
- Rule report: 0, 0 and 0 violations of the three rules, and each count
  rises by one with a planted fault.
- Reserved-track DRC: no marker as routed, none added by a wire on every
  reserved M6 and M7 track (1,908 wires), and 23,727 added when the same
  wires lie one track over.
- Floorplan and scan check on the placed database: PASS (59.71% placed,
  outline on the width step, pins, macros, padding, chains, layers), and
  the rectangular test cases pass and fail as planted.
- Block figures: every figure meets its target. Utilization 61.04% in the
  band of 60.54% to 61.44%, SLVT 9.02%, ``clk_la`` skew 42.2 ps and
  insertion 308.6 ps at SS (27.3 and 196.6 ps at FF), port registers
  within 9.5 ps of their mean arrival (33.3 ps allowed), ``clk_ring`` skew
  7.3 ps and insertion 142.1 ps at SS. With a seventeenth SRAM planted in
  a copy, they fail ``utilization_pct`` at 63.50% (``make
  rect-block-figures-bad``).
- Loadless drivers: FAIL. Three inverters of the placement and timing
  repair drive nets without a load (``_074290_``, ``rebuffer2841``,
  ``rebuffer3793``), as seven did on the 1.0 layout. Closure removes them.
- Minimum ``clk_la`` period of the slow model written from this layout:
  661.4 ps, within 666.6 ps.
- Flow gate ``rect``: pass, reading only its own rows, and it fails the
  same reports with a planted router violation.
- Equivalence of the routed netlist with the 2.0 RTL, scan held off
  (``make rect-equivalence``): equivalent.
- Early sign-off on the placed database (``make rect-early``): the lock,
  taps, constraints, clocks and exceptions pass.
