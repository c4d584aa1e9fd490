=============================
Foraker-ELA integration notes
=============================

``foraker_ela`` is a hardened block, placed once on every compute die beside
the trace port controller, which fills the notch of its L-shaped outline.
These notes give what you need to place it, connect it, time it and hand it
off at chip level. The ports, registers, ring packets and handshakes are
specified in *Foraker-ELA interface*, and the design in *Foraker-ELA
specification*. Every figure below comes from the routed block of run s4
and from the views built from it, and the run is named where it matters.

Outline and pins
================

The LEF abstract is the reference for the outline. It gives a bounding box
of 388.80 by 194.40 um (``SIZE 388.800 BY 194.400``, class ``BLOCK``). The
northeast quarter, from (194.40, 97.20) to (388.80, 194.40), is the notch.
The kit's technology LEF defines no overlap layer, so the abstract draws the
L with its obstructions, which cover both arms on M1 to M7 and leave the
notch empty. Place the trace port controller in the notch. The abstract
holds 729 signal pins and the two supply pins.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Edge
     - Layer
     - Pins
     - Order
   * - West
     - M4
     - 584
     - ``obs0_*`` to ``obs7_*`` from north to south, each port in its own
       band of 24.3 um, and in each band ``valid``, ``tag[7:0]`` and
       ``data[63:0]`` from north to south
   * - South, below the central region
     - M5
     - 64
     - channels 0 to 15 from west to east, and for each channel
       ``chan_in_req``, ``chan_in_ack``, ``chan_out_req``, ``chan_out_ack``
   * - Vertical notch edge (x = 194.40)
     - M4
     - 17
     - from the inner corner northward, ``ring_in_valid``, then
       ``ring_in_data[0]`` to ``[15]``
   * - Horizontal notch edge (y = 97.20)
     - M5
     - 64
     - from the inner corner eastward, ``clk_la``, ``clk_ring``,
       ``rst_la_n``, ``rst_ring_n``, ``scan_en``, ``scan_in[0]`` to
       ``[20]``, ``scan_out[0]`` to ``[20]``, and at the east end
       ``ring_out_valid`` and ``ring_out_data[0]`` to ``[15]``

The observation ports face the fabric's debug mux, the channels face the
cluster domains, and the ring enters and leaves on the notch edges, next to
the trace port controller.

Routes over the block
=====================

Every fourth M6 and M7 track (index 0 mod 4, counted from the lower-left
corner of the bounding box) is kept free across the whole outline, and the
abstract shows these tracks free. You may route the chip's own debug and
trace wires there at minimum width (0.032 um). A wider wire on these tracks
breaks the spacing rules against the block's wires. Every other track on M1
to M7 is blocked, and M8 and M9 carry only the block's supply. The project's
reserved-track DRC puts a minimum-width wire on every reserved track of the
final layout and finds no new violation.

Supply and IR drop
==================

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, one strap of each
net every 21.6 um (262 rectangles of each net in the abstract). Connect the
chip's M9 or the bumps to every strap. Inside the block the M9 straps feed an
M8 mesh (1.0 um at a 10.8 um pitch), M5 straps and the M1 and M2 rails, with
via stacks whose M6 and M7 landings sit on free tracks.

The block's static drop, measured from its M9 pins at the workload's power
with 2 mW for each SRAM, is 1.06% (7.4 mV) of the 0.63 V supply in run s4, against
the specification's 2.5% for each rail. The chip's own drop down to the M9
pins adds to it, so the chip budget must leave room for the block's share.
The figure rests on the SRAM's stated power, not on a model of the macro,
so it is an estimate.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Notes
   * - ``clk_la``
     - 740.7 ps
     - 1.35 GHz, 10 ns in ``shift``
   * - ``clk_la``, 1.5 GHz part
     - 666.6 ps
     - releases 1.2 to 1.5, 10 ns in ``shift``
   * - ``clk_ring``
     - 10 ns
     - asynchronous to ``clk_la``, the same in both modes

Both clock pins are next to the inner corner, where the ``clk_la`` tree has
its root. The block needs both clocks running during reset.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``clk_la`` figure, run s4
     - SS
     - FF
   * - Mean arrival over all registers, the reference of the port budgets
     - 256.0 ps
     - 161.7 ps
   * - Insertion delay, latest register
     - 300.7 ps
     - 189.6 ps
   * - Skew over all 20,790 sinks
     - 48.8 ps
     - 29.9 ps
   * - Port registers (600), mean arrival
     - 277.7 ps
     - 175.7 ps
   * - Port registers, farthest from their mean
     - 18.6 ps
     - 12.5 ps

Balance the chip's ``clk_la`` so that the debug mux's launching registers
and the cluster-side receivers of ``chan_out_req`` see the edge at the
block's mean arrival. The block's port budgets count from that arrival, as
described under Port budgets. The SS and FF figures come from the project's
block figures on the routed layout. ``clk_ring`` has a small tree in the
central region, with a mean arrival of 105.9 ps at SS and 70.7 ps at FF.

Resets
======

``rst_la_n`` and ``rst_ring_n`` are active low and can be asserted
asynchronously. Each must stay low for at least 32 ``clk_ring`` periods
(320 ns), with both clocks running. The block synchronizes the release
itself, so you can release them at any time and in either order. At power-up,
assert both with the clocks running. After ``rst_ring_n`` the block can drop
a packet that starts within 6 ``clk_ring`` cycles of the release, and after
``rst_la_n`` it can answer such a packet with the in-reset status. The ring
master should therefore wait that long before its first packet.

The reset length rests on the channel partners. Each partner must answer
every edge of a handshake within 100 ns. A ``clk_la`` reset withdraws a
request that the partner may already have taken, and 320 ns covers that
partner's acknowledge rising and falling. A partner that can be slower than
100 ns can lose or merge an event across a reset.

Register ring
=============

The block is one node of the daisy-chained register ring. Its node ID is the
4-bit top parameter ``NODE_ID``, which is fixed when the block is
synthesized. The hand-off views are built with the default, 0, and a ring
that needs another ID for this block needs the views rebuilt with that
value. The node passes every word with a fixed latency of 8 ``clk_ring``
cycles, and never inserts or removes a word except after its own reset.
From release 1.4 its replies are exact or flagged by bit 3 at every
``clk_la`` period up to 10 ns, so a slow ``clk_la`` in bring-up or a low-power
state never gives you wrong data under a clean status. From release 1.5 a
read of an unmapped address reports bit 1 also when its reply is late. A
late read slot holds 0 and a late write is not confirmed, though, so the
ring can read the block and confirm its writes only while ``clk_la`` runs
fast enough.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Packet to an idle node
     - Answered at every phase up to
     - Never answered in time above
   * - One-word register read
     - 5.40 ns (5.47 ns in release 2.0)
     - 6.25 ns
   * - One-word buffer read
     - 4.42 ns (4.48 ns in release 2.0)
     - 5.00 ns
   * - Longer reads
     - 1.66 ns, or 1.25 ns for buffer words
     -
   * - One-word write, confirmed
     - 3.86 ns (3.93 ns in release 2.0)
     - 4.45 ns
   * - Eight-word write, confirmed
     - 0.74 ns (0.75 ns in release 2.0)
     - 0.79 ns

Between the two figures the outcome depends on the phase between the clocks,
and a packet sent again can be answered. Above the last figure, sending it
again does not help. Every read slot then holds 0 under bit 3, and a write,
which is still made unless the command queue was full, is never confirmed.
Keep ``clk_la`` at 5.40 ns or faster while the ring master reads the block or
checks its writes by reading them back, and at 1.66 ns or faster for long
reads (1.25 ns for buffer reads). *Foraker-ELA interface* (Slow ``clk_la``)
gives the rule for every packet length. Releases 1.0 to 1.3 answer writes
correctly only below a period of 1.2 ns and reads below 1.25 ns.

Port budgets
============

The constraints give each port a budget against its clock's mean arrival at
the block's registers. The models are built without the SDC's driving cells,
because a timing model counts the clock port's driver into every arc.

.. list-table::
   :header-rows: 1
   :widths: 22 13 30 35

   * - Ports
     - Mode
     - Budget
     - What it assumes of the chip
   * - ``obs*``
     - ``func``
     - 330 ps input delay (max), 0 ps (min), against ``clk_la``
     - the debug mux launches from registers on the same ``clk_la`` edge,
       driven as by a ``BUFx2_ASAP7_75t_R``, and its data changes no
       earlier than the mean arrival
   * - ``chan_out_req``
     - ``func``
     - 370 ps output delay (max), 0 ps (min), against ``clk_la``, 5 fF
     - the cluster side synchronizes the request, so the budget only keeps
       it clean within the cycle
   * - ``ring_in*``, ``ring_out*``
     - both
     - 4 ns input and output delay, 0 ps (min), against ``clk_ring``, 5 fF
     - the neighbouring ring nodes launch and capture on ``clk_ring``
   * - ``scan_in``, ``scan_out``
     - both
     - 20% of the period of the chain's clock on each side
     - the tester drives and samples at the shift clock, 10 ns
   * - ``chan_out_ack``, ``chan_in_req``, ``rst_la_n``, ``rst_ring_n``
     - both
     - no clock budget, the wire to the first synchronizer stage is bounded
       to 740.7 ps (666.6 ps in the 1.5 GHz part)
     - these change at any time
   * - ``chan_in_ack``
     - both
     - no clock budget, the wire from its register is bounded to 740.7 ps
       (666.6 ps in the 1.5 GHz part)
     - the partner synchronizes it

The Liberty models were read as a chip would read them. A wrapper that
instantiates the block was timed in OpenSTA with one model loaded at a time,
``clk_la`` at 740.7 ps and ``clk_ring`` at 10 ns with propagated clocks,
22 ps and 8 ps of setup and hold uncertainty, 20 ps input and clock
transitions, 5 fF on each output and external delays of 0, so that each
figure is a time at the pin from the edge at the block's clock pin. The
budget column adds the mean arrival of the clock to the port budget, as the
chip sees it when it is balanced as above.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Arc, with the worst bit at SS
     - SS model
     - FF model
     - Against the budget, SS and FF
   * - Observation input, latest arrival allowed (setup),
       ``obs5_data[1]``
     - 718.1 ps
     - 721.6 ps
     - arrives by 586.0 and 491.7 ps, 132.1 and 229.9 ps to spare
   * - Observation input, held until (hold), ``obs3_data[30]``
     - 200.7 ps
     - 136.8 ps
     - changes no earlier than 256.0 and 161.7 ps, 55.3 and 24.9 ps to spare
   * - ``chan_out_req[4]``, clock to output, latest
     - 447.2 ps
     - 250.2 ps
     - needed by 604.7 and 510.4 ps, 157.5 and 260.2 ps to spare
   * - ``chan_out_req[15]``, clock to output, earliest
     - 362.2 ps
     - 216.7 ps
     - must hold until 264.0 and 169.7 ps, 98.2 and 47.0 ps to spare
   * - ``ring_in_valid``, latest arrival allowed (setup)
     - 8,799.8 ps
     - 9,431.5 ps
     - arrives by 4,105.9 and 4,070.7 ps, 4,693.9 and 5,360.8 ps to spare
   * - ``ring_in_data[13]``, held until (hold)
     - 53.8 ps
     - 49.5 ps
     - changes no earlier than 105.9 and 70.7 ps, 52.1 and 21.2 ps to spare
   * - ``ring_out_data[0]``, clock to output, latest
     - 617.2 ps
     - 299.7 ps
     - needed by 6,083.9 and 6,048.7 ps, 5,466.7 and 5,749.0 ps to spare
   * - ``ring_out_data[8]``, clock to output, earliest
     - 357.6 ps
     - 202.2 ps
     - must hold until 113.9 and 78.7 ps, 243.7 and 123.5 ps to spare

Every arc meets its budget at both corners. The tightest are the holds of
the observation and ring inputs at FF. The model leaves out exceptions that
name a ``-through`` or ``-to`` point, so it can only be tighter than the
block's own timing. The models carry no OCV, while sign-off times the block
itself with 5% derates. In run s4 it found +9.7 ps as the worst hold at FF,
between two comparator registers, and no observation input among the ten
worst hold paths, whose slacks reach +10.4 ps.
Paths through the SRAMs use the macro's typical-only timing, derated by
10%, so the capture paths are estimates.

Channels
========

Each of the 16 outbound and 16 inbound channels is a four-phase handshake,
asynchronous to both clocks. The block synchronizes ``chan_out_ack`` and
``chan_in_req`` with two flops, and drives ``chan_out_req`` and
``chan_in_ack`` from registers, so they never glitch. The partner in the
cluster domain must synchronize them on its side and answer each edge within
100 ns (see Resets).

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Ports
     - Clock
     - Chains
   * - ``scan_en``
     - none
     - 0 in ``func``, held at 1 in ``shift``
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk_la``
     - chains 0 to 19, 1,034 or 1,035 flops each (9 and 19 have 1,035)
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``clk_ring``
     - chain 20, 578 flops

In ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_en`` is held at
1, which also opens every clock gate. The chains invert at every flop, and
falling-edge flops come first in their chains. The chain files are written
by the flow (``build/pnr/scan_chains.txt``), with each flop's position, edge
and clock. After a scan load, assert both resets before functional use.

Estimates
=========

These figures rest on the SRAM's typical-only model or stated power, and are
estimates: every timing path into or out of ``fakeram_256x128`` (derated by
10% at both corners), the power of the workload run and the IR drop, which
take 2 mW for each SRAM.

Hand-off views
==============

``make views`` builds every view from the final routed database
(``build/pnr/final.odb`` and ``final.def``), and ``make handoff-views`` copies
the abstract and the two timing models into ``views/``, where they are
committed. Each committed view starts with a line that says it is generated
and by which target, and sign-off rebuilds them and compares them with the
committed copies. The GDS, netlist, SPEF and databases are not committed.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Content
     - Make target and file
   * - GDS
     - final layout, standard cells and SRAM macros merged
     - ``make gds``, ``build/pnr/final.gds``
   * - LEF abstract
     - the L by its obstructions, pins on their edges and layers, the
       reserved M6 and M7 tracks free, every other track on M1 to M7
       blocked, M9 supply pins
     - ``make lef``, ``build/views/foraker_ela.lef``, committed as
       ``views/foraker_ela.lef``
   * - Liberty, SS and FF
     - timing models in ``func``, each written in a session with one corner
     - ``make liberty``, ``build/views/foraker_ela_slow.lib`` and
       ``_fast.lib``, committed in ``views/``
   * - Netlist
     - final Verilog netlist with scan chains
     - ``make netlist``, ``build/views/foraker_ela.v``
   * - SPEF, SS and FF
     - extracted parasitics of the final layout (the kit has one set of
       extraction rules, so both come from the same rules)
     - ``make spef``, ``build/views/foraker_ela_slow.spef`` and
       ``_fast.spef``
   * - SDC
     - constraints of ``func`` and ``shift``
     - ``make sdc``, ``build/views/foraker_ela_func.sdc`` and
       ``_shift.sdc``
   * - Rule report
     - the count of each of the three manufacturability rules on the final
       routed block, with the padded cell list from the kit's Liberty
     - ``make rule-report``, ``build/checks/rule_report.md``
   * - Routed database
     - the final block after the ECO stage
     - ``make final``, ``build/pnr/final.odb``

Changes in release 1.1
======================

Release 1.1 corrects erratum DR-24 of the register ring node by a
functional ECO on the routed block of release 1.0: eight cells of the ring
node are replaced by eight others, and 37 nets near them are routed again.
No cell of the 1.0 block moved, and the clock tree, ports and scan chains
are those of 1.0. What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change from release 1.0
   * - Pins, outline, abstract
     - none. ``views/1.1/foraker_ela.lef`` equals ``views/foraker_ela.lef``
       but for its first line.
   * - Timing models
     - ``views/1.1/foraker_ela_slow.lib`` and ``_fast.lib`` differ in the
       arcs of ``ring_in_data`` (up to 18.3 ps at SS and 8.5 ps at FF, against
       a budget of 4 ns), and by no more than 0.4 ps elsewhere. The area
       grows by 0.04 um2.
   * - Ring behaviour
     - a read one idle cycle or more behind a header cut after one word is
       served in full, where release 1.0 answered it with bit 3 and data in
       the wrong slots. *Foraker-ELA interface* (Node behaviour) gives the
       1.1 behaviour and keeps the 1.0 erratum.
   * - Build
     - ``make eco`` builds the 1.1 block in ``build/dr24/pnr`` and its views
       in ``build/dr24/views`` (GDS, LEF, Liberty, netlist, SPEF, SDC), with
       the same targets and names as for 1.0. ``make eco-handoff-views``
       copies the abstract and timing models to ``views/1.1/``.

Use the 1.1 views in place of the 1.0 ones. A chip that kept the 1.0 block
must treat read data under status bit 3 as the erratum says.

Changes in release 1.2
======================

Release 1.2 serves the 1.5 GHz part and the 1.35 GHz part with one layout.
It is the 1.1 block after a timing ECO: 101 cells swapped to a faster
threshold flavour, two upsized in place, and 16 cells added (nine copies of
compare-chain inverters in the sequencer and seven hold buffers on scan
links), with 44 nets routed again. No cell moved, and the function, pins,
outline, clock tree and scan chains are those of release 1.1. What changes
for you:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change from release 1.1
   * - Grade
     - ``clk_la`` at 666.6 ps in ``func`` for the 1.5 GHz part, with the
       asynchronous bound at one such cycle. The port budgets keep their
       values. Release 1.2 is signed off at 1.5 GHz (release run s9, +3.2 ps of setup at SS) and at 1.35 GHz (run s10).
   * - Pins, outline, abstract
     - none. ``views/1.2/foraker_ela.lef`` equals ``views/1.1/foraker_ela.lef``
       but for its first line.
   * - Timing models
     - ``views/1.2/foraker_ela_slow.lib`` and ``_fast.lib`` come from the
       grade's constraints. The setup arcs of the ``obs*`` and
       ``scan_in[14]`` pins whose first registers were swapped shorten by up
       to 14.8 ps at SS (7.2 ps at FF), and their hold arcs lengthen by up to
       11.3 ps at SS (4.5 ps at FF), against budgets of 0 ps minimum input
       delay that the block's own sign-off meets. The area grows by
       0.9 um2. The models give a minimum ``clk_la`` period of 670.2 ps
       (701.8 ps in 1.1), because they come from the flow's own timing,
       which reads two of the sequencer's limit flags 3.6 ps short at
       666.6 ps. Sign-off extracts the same layout and meets 666.6 ps
       (*Foraker-ELA specification*, Release 1.2). A top-level timing run
       that checks the 1.2 models' minimum period had to waive it for
       ``clk_la`` at 666.6 ps with that reference. Release 1.3 removes the
       cause, so use its models.
   * - Power
     - 139.6 mW at 1.5 GHz on the sign-off workload at TT (runs s8 and s9),
       against 129.2 mW of release 1.1 at 1.35 GHz (s6). At 1.35 GHz the 1.2
       block draws 129.2 mW (s10), 0.01 mW more than 1.1, with 2.2 mW of
       leakage. The static IR drop is 1.17% at 1.5 GHz.
   * - Build
     - ``make grade`` builds the 1.2 block in ``build/g1500/pnr`` and its
       views in ``build/g1500/views`` (GDS, LEF, Liberty, netlist, SPEF, SDC
       of each mode). ``make grade-handoff-views`` copies the abstract and
       timing models to ``views/1.2/``.

Use the 1.2 views in place of the 1.1 ones for either part, or better the
1.3 views.

Changes in release 1.3
======================

Release 1.3 gives the 1.5 GHz part margin in the models as well as in
sign-off. It is the 1.2 block after an ECO that rebuilt the sequencer's four
limit compares (``count >= limit`` on 32 bits) as trees of six stages in
place of chains of sixteen, removed the old chains and seven cells without
a load, swapped 27 cells to a faster threshold flavour and added two hold
buffers on scan links: 482 cells added, 152 removed, no cell moved. The
function, pins, outline, abstract, clock tree and scan chains are those of
release 1.2, and one layout still serves both parts. What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change from release 1.2
   * - Grade
     - none: ``clk_la`` at 666.6 ps in ``func`` for the 1.5 GHz part and at
       740.7 ps for the 1.35 GHz part. Release 1.3 is signed off at 1.5 GHz
       (release run s13, +11.5 ps of setup at SS) and at 1.35 GHz (run
       s14).
   * - Pins, outline, abstract
     - none. ``views/1.3/foraker_ela.lef`` equals ``views/1.2/foraker_ela.lef``
       but for its first line.
   * - Timing models
     - ``views/1.3/foraker_ela_slow.lib`` gives a minimum ``clk_la`` period
       of 656.8 ps (670.2 ps in 1.2), and ``_fast.lib`` 436.3 ps, both
       within 666.6 ps, so no waiver is needed (``make compare-model-period``
       reads it from the model). The models come from the flow's timing,
       which reads the worst setup path 10.1 ps inside the period. Sign-off
       reads the layout at +11.5 ps, and on the register paths within 40 ps
       of failing the flow has read up to 0.8 ps faster than sign-off
       (*Foraker-ELA specification*, Release 1.3). Of the 2,852 tables of
       the slow model, 139 change by 0.5 ps or more: setup arcs of ``obs*``
       pins whose first registers were swapped shorten by up to 15.4 ps at
       SS (7.2 ps at FF) and their hold arcs lengthen by up to 12.3 ps
       (4.2 ps), and setup arcs of ``obs1_data[0]`` and ``[22]`` and
       ``obs2_tag[7]``, whose wires the router moved, lengthen by up to
       7.0 ps (4.5 ps), against the 330 ps budget. Clock to output of
       ``ring_out_data`` and ``chan_out_req`` grows by up to 2.7 ps at SS.
       The area grows by 11.6 um2.
   * - Power
     - 139.6 mW at 1.5 GHz on the sign-off workload at TT (runs s12 and
       s13), the same as release 1.2 (s8) to 0.1 mW. At 1.35 GHz the 1.3
       block draws 129.2 mW (s14), as release 1.2 did (s10). The static IR
       drop is 1.17% at 1.5 GHz and 1.06% at 1.35 GHz.
   * - Area
     - 482 small cells added and 152 removed: the standard-cell area grows
       from 12,370 to 12,382 um2 and utilization from 61.46% to 61.48%, in
       the band around 61%. The die is unchanged.
   * - Build
     - ``make compare`` builds the 1.3 block in ``build/compare/pnr`` and its
       views in ``build/compare/views`` (GDS, LEF, Liberty, netlist, SPEF,
       SDC of each mode). ``make compare-handoff-views`` copies the abstract
       and timing models to ``views/1.3/``.

Use the 1.3 views in place of the 1.2 ones for either part, or better the
1.4 views.

Changes in release 1.4
======================

Release 1.4 makes the register ring's replies exact or flagged at every
``clk_la`` period from 666.6 ps to 10 ns, with ``clk_ring`` at 10 ns. It is
the 1.3 block after a functional ECO that widens the ring packet numbers
from two to six bits and lets a write's status wait for its writes. The ECO
adds 81 registers (scan flops), 304 gates, 29 scan-link buffers and a hold
buffer, removes 30 gates and swaps 8 cells, and moves no cell. The pins,
outline and abstract are those of release 1.3, and one layout still serves
both parts. What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change from release 1.3
   * - Function
     - At the specified 666.6 and 740.7 ps every ring reply is word for word
       that of release 1.3. At a slower ``clk_la``, as in bring-up or a
       low-power state, no read slot holds the data of another address, and
       a status without bit 3 means that every access that bits 1, 2 and 4
       do not report was made in time. Slow periods therefore give more
       statuses with bit 3, for writes because the node now waits for them
       (*Foraker-ELA interface*, Node behaviour). Above 6.25 ns no read is
       answered in time and above 4.45 ns no write is confirmed, however
       often it is sent (see Register ring). Releases 1.0 to 1.3 keep
       the bounds of 1.2 ns for writes and 1.66 ns for reads (1.25 ns for
       buffer words) as their erratum.
   * - Grade
     - none: ``clk_la`` at 666.6 ps in ``func`` for the 1.5 GHz part and at
       740.7 ps for the 1.35 GHz part. Release 1.4 is signed off at 1.5 GHz
       (runs s15 and s16, +10.5 ps of setup at SS) and at 1.35 GHz (run
       s17).
   * - Pins, outline, abstract
     - none. ``views/1.4/foraker_ela.lef`` equals ``views/1.3/foraker_ela.lef``
       but for its first line.
   * - Timing models
     - ``views/1.4/foraker_ela_slow.lib`` gives a minimum ``clk_la`` period
       of 656.8 ps and ``_fast.lib`` 436.3 ps, as in 1.3 (``make
       dr25-model-period``). The ``clk_ring`` minimum period grows from
       1,602.7 to 1,646.9 ps at SS (772.4 to 792.9 ps at FF), against the
       10 ns clock. Of the 2,712 arcs of the slow model, 84 change by 0.5 ps
       or more: the setup arc of ``ring_in_valid`` lengthens by up to
       33.4 ps at SS (15.7 ps at FF) to 1,272.7 ps, setup arcs of
       ``ring_in_data`` shorten by up to 3.3 ps, the ``clk_ring`` insertion
       grows by up to 3.1 ps and clock to output of ``ring_out_data`` and
       ``scan_out[20]`` by up to 1.9 ps. Ten tables of ``obs2_data[9]``,
       ``obs3_data[39]`` and ``obs3_data[45]`` move by up to 2.8 ps.
   * - Clocks
     - ``clk_la`` has 37 more sinks (20,827) with the same skew and
       insertion (48.9 and 300.7 ps at SS, 29.9 and 189.7 ps at FF), and
       ``clk_ring`` 44 more (646), with a skew of 6.1 ps and an insertion
       of 119.8 ps at SS (4.0 and 116.9 ps in 1.3), and 5.4 and 79.8 ps at
       FF (4.6 and 78.2 ps). The port registers stay within 20.5 ps of their
       mean arrival in sign-off, against the 33.3 ps allowed.
   * - Scan
     - The 21 chains and their ports are unchanged. ``clk_la`` chains hold
       1,035 or 1,036 flops and chain 20 (``clk_ring``) 622. A chip's scan
       patterns must be generated again from the 1.4 netlist.
   * - Power
     - 139.7 mW at 1.5 GHz on the sign-off workload at TT (run s15), 0.1 mW
       above release 1.3. The static IR drop stays at 1.17%.
   * - Area
     - 415 cells added and 30 removed: the standard-cell area grows from
       12,382 to 12,439 um2 and utilization from 61.48% to 61.59%, in the
       band around 61%. The die is unchanged.
   * - Build
     - ``make dr25`` builds the 1.4 block and its GDS in ``build/dr25/pnr``
       and its views in ``build/dr25/views`` (LEF, Liberty, netlist, SPEF,
       SDC of each mode). ``make dr25-handoff-views`` copies the abstract and
       timing models to ``views/1.4/``.

Use the 1.4 views in place of the 1.3 ones for either part.

Changes in release 1.5
======================

Release 1.5 sets a read's address-error bit whether or not its reply is
back in time, and times scan shift with the gated clocks present. It is the
1.4 block after a functional ECO in the ring node alone, which adds 47
gates, removes 29 and moves no cell, and adds no register. The pins,
outline, abstract, clock tree and scan chains are those of release 1.4, and
one layout still serves both parts. What changes for you:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change from release 1.4
   * - Function
     - A read of an address outside the map answers with bit 1 also when
       its reply is late, 0x000B where release 1.4 answered 0x0009. At the
       specified 666.6 and 740.7 ps every ring reply is word for word that
       of release 1.3, except such a late read, which now carries bit 1.
       Release 1.4 keeps the fault as its erratum (*Foraker-ELA interface*,
       Erratum of release 1.4).
   * - Scan shift timing
     - Shift is now timed with the gated clocks present, so sign-off checks
       every scan link and the clock gates' test enables. The shift SDC
       holds only the scan flops' ``SE`` pins at 1 and gives ``scan_en`` an
       input budget of 20% of the 10 ns shift period against ``clk_la``. A
       chip's shift constraints must do the same, or its timer leaves the
       registers behind the 816 clock gates without a clock.
   * - Grade
     - none. Release 1.5 is signed off at 1.5 GHz (runs s21 and s22, +10.5 ps of
       setup at SS) and at 1.35 GHz (run s23).
   * - Pins, outline, abstract
     - none. ``views/1.5/foraker_ela.lef`` equals ``views/1.4/foraker_ela.lef``
       but for its first line.
   * - Timing models
     - ``views/1.5/foraker_ela_slow.lib`` gives a minimum ``clk_la`` period
       of 656.8 ps, as in 1.4. The setup arcs of ``ring_in_data`` lengthen
       by 257 to 380 ps at SS to at most 803.2 ps (123 to 183 ps at FF, to
       381.6 ps), since each ring word now also feeds the node's map check,
       still below the 1,283.5 ps of ``ring_in_valid`` and well inside the
       6 ns that the ring's input budget leaves. The ``clk_ring`` minimum
       period grows from 1,646.9 to 1,648.3 ps at SS. No other arc changes
       by 0.5 ps or more, of 3,132 tables in each model.
   * - Clocks, scan, area
     - none beyond 47 gates: 12,441 um2 of standard cells and utilization
       61.59%, in the band around 61%. The chains are those of 1.4, but a
       chip's scan patterns must be generated again from the 1.5 netlist,
       since the ring node's logic changed.
   * - Power
     - 139.7 mW at 1.5 GHz on the sign-off workload at TT (run s22), as in release
       1.4. The static IR drop stays at 1.17%.
   * - Build
     - ``make dr29`` builds the 1.5 block and its GDS in ``build/dr29/pnr``
       and its views in ``build/dr29/views``. ``make dr29-handoff-views``
       copies the abstract and timing models to ``views/1.5/``.

Use the 1.5 views in place of the 1.4 ones for either part.
