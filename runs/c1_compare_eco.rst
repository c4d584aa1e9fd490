ECO run c1: compare trees for the limit flags on the routed release 1.2 block
==============================================================================

Run c1 is ``make compare`` on the routed database of release 1.2
(``build/g1500/pnr/final.odb``, the layout of runs s8 and s9, DEF
0c800577...), with the grade's constraints, in two attempts. It rebuilds the
compare ``count[i] >= limit[i]`` of the sequencer's four limit flags as
trees, with the clear in their last stage, and then swaps cells on the
paths that release 1.2 had closed to its 6 ps margin. The figures below come
from the working checkout at commit a41bc55, whose layout (DEF 9b371a15...)
the grade's sign-off run s12 judged. The planning step took 15 s, the twelve
layout steps and the swap plan about two minutes together.

Timed start and correlation
---------------------------

``make grade-timing`` times the 1.2 database in the flow, and sign-off's
timing alone (``signoff run signoff/foraker_ela_1500.toml --only timing
--out build/signoff/corr_12``, run corr_12, 21 minutes) times it with its
own extraction. Both list the same 45,733 setup endpoints. In the flow::

    # mode corner check wns_ps failing_endpoints tns_ps
    func slow setup -3.6 2 -6.2
    func slow hold 22.5 0 0.0
    func fast setup 75.5 0 0.0
    func fast hold 10.1 0 0.0
    shift slow setup 165.6 0 0.0
    shift fast hold 10.1 0 0.0

``make compare-correlation`` gives, for the 326 endpoints within 40 ps of
failing in either timer (gap = flow less sign-off, ps):

======================================  =========  ==========  ==============  =========================
Family                                  Endpoints  Flow worst  Sign-off worst  Gap least / most / mean
======================================  =========  ==========  ==============  =========================
Sequencer next count                    127        6.3         10.9            -8.3 / -2.4 / -5.7
Sequencer limit flags                   4          -3.6        3.2             -7.7 / -6.8 / -7.1
Sequencer state, status and write       6          6.2         11.5            -13.9 / -4.8 / -10.4
Comparator hits                         45         6.0         7.9             -17.7 / +0.8 / -9.9
Port read data                          44         7.8         17.9            -14.3 / -6.9 / -11.2
Outbound requests                       19         12.0        22.8            -39.1 / -6.0 / -11.7
Capture write data                      18         14.4        11.1            -11.3 / +9.2 / -1.3
Comparator, other registers             39         7.2         19.8            -16.5 / -2.0 / -10.1
Matrix                                  16         7.3         16.0            -12.3 / -8.2 / -9.9
Port sample data from ``obs*``          5          37.0        32.7            -6.6 / +15.3 / +3.8
All                                     326        -3.6        3.2             -39.1 / +15.3 / -7.8
======================================  =========  ==========  ==============  =========================

Where the worst path of each family parts (``correlation_paths_1.2.txt``):

===========================  ======  =====  =====  =============================================
Path                         Gap     Wires  Timer  Cause
===========================  ======  =====  =====  =============================================
next count, ``count[89]``    -4.6    -4.2   -0.3   lighter loads on sign-off's wires
flag, ``counter_flag[2]``    -6.8    -2.8   -4.0   wires, and the flow's timer on OA331x1 A1
hit, port 2 comparator 1     -1.9    -1.5   -0.4   wires
hit, port 3 comparator 7     +0.8    +1.4   -0.6   one D wire heavier in sign-off
read data, port 6 bit 14     -10.1   -9.8   -0.3   wires
``chan_out_req[4]``          -39.1   -6.6   -32.5  output budget's reference clock, early in the
                                                   flow and late in sign-off
``sample_data[17]``          +15.3   +17.0  -1.7   a long net with more capacitance in fewer
                                                   segments in sign-off
===========================  ======  =====  =====  =============================================

The derates cost the same on both extractions to 1 ps and the common clock
credit agrees to 0.7 ps. The swap step's margin is the sign-off target of
6 ps plus the largest gap by which the flow read faster on the families it
works on, taken as the 3.3 ps of release 1.1 over the 0.8 ps here, rounded
up to 10 ps.

Cones removed and trees added
-----------------------------

``eco/compare/plan.py`` on ``build/g1500/pnr/final.v``::

    compare plan: 4 limit flags, 128 count and 128 limit registers
    compare plan: old cone: 145 cells, 3 AND2x2_ASAP7_75t_R, 1 AND3x1_ASAP7_75t_R, 3 AO21x1_ASAP7_75t_SL,
      4 AO221x1_ASAP7_75t_SL, ... 31 AO332x1_ASAP7_75t_SL, ... 11 OA331x1_ASAP7_75t_SL, 14 OA332x1_ASAP7_75t_SL
    compare plan: cells without a load at the start: _060008_ INVx1_ASAP7_75t_R, _060035_ INVx1_ASAP7_75t_R,
      _078773_ INVx1_ASAP7_75t_R, rebuffer2432 INVx1_ASAP7_75t_R, rebuffer2479 INVx1_ASAP7_75t_R,
      rebuffer6088 INVx1_ASAP7_75t_R, rebuffer6253 BUFx2_ASAP7_75t_R
    compare plan: flag 0: D net _046080_, clear leaf net4426 active low, tree clear from net9080
    compare plan: flag 0: tree of 120 cells in 6 stages from the count bits, equal to the old cone on 4096
      patterns; 18 AOI21xp5_ASAP7_75t_R, 31 NAND2xp5_ASAP7_75t_R, 32 NOR2xp33_ASAP7_75t_R,
      1 O2A1O1Ixp5_ASAP7_75t_R, 38 OAI21xp5_ASAP7_75t_R
    compare plan: edit: remove 152 cells (145 of the old cones), add 480 cells

The cone of the four D inputs holds the chains, their clear logic (the
clear enters as ``net4426``, active low) and the nine load copies of 1.2;
the head inverters of the count bits also feed the incrementers, so they
stay and drive the trees. The seven cells without a load were left by the
placement step's repair in release 1.0 and found by the loadless-driver
check on releases 1.0, 1.1 and 1.2 alike. On a copy of the netlist with
one AO332 of the chain turned into an OA332 the plan stopped with
``compare plan: FAIL, flag 0: the old cone is not count >= limit under a
clear on net4426``.

Attempts
--------

=====================================  ==========  ==========  ======================================
Attempt                                Setup, SS   Hold, FF    Changes
=====================================  ==========  ==========  ======================================
1.2 as released                        -3.6 ps     10.1 ps
1: trees                               +5.3 ps     9.2 ps      152 removed, 480 added, 754 nets
2: trees, swaps (10 ps), hold buffers  +10.1 ps    10.1 ps     27 swapped, 2 hold buffers
=====================================  ==========  ==========  ======================================

After attempt 1 the flags keep 165.1 to 206.4 ps in the flow and none is
among the 100 worst endpoints (the 100th has 17.8 ps). The worst flag path
(``counter_flag[0]`` from ``count[30]``) runs 113.2 ps through the
register, 57.3 ps through the head inverter and 272.2 ps through the tree's
six stages. The worst endpoints of attempt 1 were those that release 1.2
closed to 6 ps: 16 next-count, 15 comparator-hit, two port read data and
one matrix endpoint under 10 ps, with ``seq_write`` worst at 5.3 ps. The
reroute of ``count[3]``'s output took its scan link to 9.2 ps of hold at
FF. Attempt 2 ran the grade's planner with a 10 ps margin, swaps only: 25
rounds, 100 swaps, of which 73 were undone where the margins held without
them, leaving 27 (18 registers and 9 logic cells, all R to L). It buffered
the ``count[3]`` link (``hold_links.py``) and one comparator word link that
a swap took from 18.0 to 9.8 ps. SLVT stays at 5,418 cells (8.10%), 82
fewer than in 1.2, since the chains were SLVT.

Cells and nets changed
----------------------

``eco/compare_routes.py`` against the 1.2 DEF: 482 logic cells added (480
tree cells, 2 hold buffers) and 704 fill cells, 152 logic cells removed and
847 fill cells, no cell moved, 27 logic cells on another master, 478 nets
added, 148 removed, 380 old nets with other pins or wires. The tree step
marked 754 nets and the swap step 4. Of the 380 old nets, 101 were not
marked: the router moved held wires to make way for the tree's 754 nets,
which it does to sound wires around the nets that it routes, and which no
setting of it turns off. Each was routed again clean (the router's 162
markers at the notch are those of every release). Sign-off's frozen check
counts 999 nets routed again: the 478 new nets, the 141 removed nets that
had wires, and the 380 old nets with new wires.

Sign-off's frozen check (run s12) against the 1.2 DEF::

    PASS  frozen       5 of 5 items passed (ports, pins, pin_order, outline, clock_tree: 0 changes)
    cells_moved 0 (at most 0), cells_added 482 (at most 482), cells_removed 152 (at most 152),
    cells_resized 27 (at most 27), nets_rerouted 999 (at most 999)

.. image:: c1_compare_eco.png
   :width: 600

.. image:: c1_compare_eco_zoom.png
   :width: 400

The first picture shows the whole block and the second the sequencer's
corner: the registers of the counts, limits and flags (black), the removed
cells (grey), the trees (blue), the swapped cells (orange) and the hold
buffers (red). ``make compare-picture`` draws them from the two DEFs.

Worst paths before and after
----------------------------

Setup at SS in ``func``, flow:

=====================================================  =======  =======
Endpoint                                               1.2      1.3
=====================================================  =======  =======
``u_sequencer.counter_flag[2]/D``                      -3.6     +182.7
``u_sequencer.counter_flag[0]/D``                      -2.6     +165.1
``g_port[2]...g_comparator[1]...hit/D``                +6.0     +12.3
``u_sequencer.seq_write/D``                            +6.2     +12.1
``u_sequencer.count[89]/D``                            +6.3     +12.7
``u_sequencer.count[68]/D`` (worst of 1.3)             +7.8     +10.1
``g_port[3]...g_comparator[7]...hit/D``                +9.8     +10.5
=====================================================  =======  =======

In sign-off (s12) the worst setup path at SS is a scan input path in
``func``, ``scan_in[17]`` to the SI pin of ``g_capture[0].u_capture.sram_wd[43]``
(+11.5 ps, +14.4 ps in the flow), the worst next-count endpoint reads
+19.4 ps and the worst comparator hit +14.3 ps. The correlation of the 1.3
layout (``make compare-correlation CORRELATION_RELEASE=1.3
CORRELATION_PNR=build/compare/pnr
CORRELATION_SIGNOFF=build/signoff/foraker_ela_1500_r13``, 312 endpoints
within 40 ps) finds the flow slower than sign-off at every next-count and
comparator-hit endpoint, by 1.4 ps at least, and faster only on the capture
write data (+8.8 ps) and the ``obs*`` sample registers (+14.9 ps). The
flags rank 6,164th to 7,437th in sign-off's list of setup endpoints (the
100th has 29.1 ps) and 5,963rd to 7,333rd in the flow's (the 100th has
20.2 ps).

What failed on the way
----------------------

* The first netlist step stopped on ``ODB-0372``: a removed cell's pin sat
  on a net that the flow holds (``dont_touch``, the scan links). The step
  now lifts the hold on every net that it touches, and the routing step
  holds every other net again.
* The first plan read a bus pin's concatenation (``.wmask({...})`` of the
  SRAMs) as one net and took 1,224 inverters for cells without a load. The
  reader now splits concatenations, and the plan finds the same seven cells
  as the loadless-driver check.
* The router moved 101 held nets in the tree pass, so the frozen bound on
  nets routed again is the 898 nets that the plan creates, removes or
  marks (478, 141 with wires and 279) plus those, 999 in sign-off's count.
* The sign-off bench took 29.1 s in a function run on a loaded machine,
  over the design file's 25 s (``test=latency`` grew from 16.3 to 21.8 us
  of simulated time with the DR-26 steps). The bench check passed, and in
  s12, beside a CI run, the twelve runs took 25.7 s of simulation.
