=============================
Foraker-ELA integration notes
=============================

``foraker_ela`` is a hardened block, placed once on every compute die beside
the trace port controller, in the notch of its L-shaped outline. These notes
give what you need to place it, connect it and hand it off at chip level.
The ports, registers, ring packets and handshakes are specified in
*Foraker-ELA interface*, and the design in *Foraker-ELA specification*.

Outline and pins
================

The outline is an L whose bounding box is twice as wide as it is tall, with
the northeast quarter removed. The trace port controller goes in that
quarter. If the chip database takes a rectilinear block, the block is the L.
Otherwise the abstract gives the bounding box with the L as an overlap
polygon, and the notch holds no metal of the block. The first estimate of the
bounding box is given in *Foraker-ELA specification*, section Outline. The
LEF abstract of the final layout is the reference.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge
     - Pins
   * - West
     - ``obs0_*`` to ``obs7_*``, port 0 at the north end
   * - South, east part
     - ``chan_out_req``, ``chan_out_ack``, ``chan_in_req``, ``chan_in_ack``,
       the four pins of each channel together, channel 0 at the west end
   * - Vertical notch edge
     - ``ring_in_valid``, ``ring_in_data``
   * - Horizontal notch edge
     - ``clk_la``, ``clk_ring``, ``rst_la_n``, ``rst_ring_n`` next to the
       inner corner, then the scan pins, then ``ring_out_valid`` and
       ``ring_out_data`` at the east end

The pin order within each edge is given in *Foraker-ELA specification*,
section Central region and pin sides. Signal pins are on M4 (west and vertical
notch edges) and M5 (south and horizontal notch edges). The observation ports
face the fabric's debug mux, and the channels face the cluster domains.

Routes over the block
=====================

Every fourth M6 and M7 track (index 0 mod 4, counted from the lower-left
corner of the block's bounding box) is kept free across the whole outline,
and the abstract shows these tracks free. The chip may route its own debug
and trace wires there at minimum width (0.032 um). A wider wire on these
tracks breaks the spacing rules against the block's wires. Every other track
on M1 to M7 is blocked, and M8 and M9 carry only the block's supply.

Supply
======

``VDD`` and ``VSS`` are pins on the block's M9 straps, 1.6 um wide, one strap
of each net every 21.6 um. The chip grid must connect to every strap. The
block's own static IR drop is at most 2.5% of the supply on each rail,
measured from these pins at the workload's power with 2 mW for each SRAM
macro. The chip's drop down to the pins adds to it, so the chip budget must
leave room for the block's share.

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
     - 10 ns in ``shift``
   * - ``clk_ring``
     - 10 ns
     - asynchronous to ``clk_la``, the same in both modes

Both clock pins are near the inner corner, where the ``clk_la`` tree has its
root. The block's insertion delay is at most 380 ps at SS, and the timing
models include it. The observation inputs and ``chan_out_req`` are timed
against the mean arrival of ``clk_la`` at the block's port registers. Your
``clk_la`` source must therefore be balanced against that arrival, so that the
debug mux's registers and the block's port registers see the same edge. The
block needs both clocks running during reset.

Resets
======

``rst_la_n`` and ``rst_ring_n`` are active low and can be asserted
asynchronously. Each must stay low for at least 32 ``clk_ring`` periods
(320 ns), with both clocks running. The block synchronizes the release
itself, so you can release them at any time and in either order. At power-up,
assert both with the clocks running. After ``rst_ring_n`` the block can drop a
packet that starts within 6 ``clk_ring`` cycles of the release, and after
``rst_la_n`` it can answer such a packet with the in-reset status. The ring
master should therefore wait that long before its first packet.

Register ring
=============

The block is one node of the daisy-chained register ring. Its node ID is the
4-bit top parameter ``NODE_ID``, which is fixed when the block is synthesized.
The hand-off views are built with the default, 0, and a ring that needs
another ID for this block needs the views rebuilt with that value. Every node
on a ring must have its own ID. The node passes every word with a fixed
latency of 8 ``clk_ring`` cycles, and never inserts or removes a word except
after its own reset. The ring ports have 4 ns of input and output delay
against ``clk_ring``.

Channels
========

Each of the 16 outbound and 16 inbound channels is a four-phase handshake,
asynchronous to both clocks. The block synchronizes ``chan_out_ack`` and
``chan_in_req`` with two flops, and drives ``chan_out_req`` and
``chan_in_ack`` from registers, so they never glitch. The partner in the
cluster domain must synchronize them on its side.

The partner must answer each edge of a handshake within 100 ns. This bound is
what makes a reset safe. A ``clk_la`` reset withdraws a request that the
partner may already have taken, and the reset length covers that partner's
acknowledge rising and falling. A partner that can be slower than 100 ns can
lose or merge an event across a reset.

The observation inputs have 330 ps of input delay and ``chan_out_req`` has
370 ps of output delay against ``clk_la``. Every input is timed with a
``BUFx2_ASAP7_75t_R`` as its driver, and every output with a 5 fF load.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Use
   * - ``scan_en``
     - 0 in ``func``, held at 1 in ``shift``
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - chains 0 to 19, on ``clk_la``
   * - ``scan_in[20]``, ``scan_out[20]``
     - chain 20, on ``clk_ring``

The block has two modes. In ``func`` the clocks run at their functional
periods and ``scan_en`` is 0. In ``shift`` both clocks run at 10 ns
(100 MHz) and ``scan_en`` is held at 1, which also opens every clock gate.
The chains invert at every flop, and falling-edge flops come first in their
chains. The chain lengths come from the stitching and are listed in
*Foraker-ELA specification*, section Figures from the runs. After a scan
load, assert both resets before functional use.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - View
     - Content
     - Make target
   * - GDS
     - final layout, standard cells and SRAM macros merged
     - pending
   * - LEF abstract
     - L outline, pins, blockages with the reserved tracks free, M9 supply
       pins
     - pending
   * - Liberty, SS and FF
     - timing models of the block at both corners
     - pending
   * - Netlist
     - final Verilog netlist with scan chains
     - pending
   * - SPEF
     - extracted parasitics of the final layout
     - pending
   * - SDC
     - constraints of ``func`` and ``shift``
     - pending

The rule report of the final routed block comes with these views and shows
zero violations of each of the three manufacturability rules.
