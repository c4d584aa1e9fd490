==========================
Foraker-ELA specification
==========================

Foraker-ELA is the on-chip logic analyzer and cross-trigger matrix of the
server processor's debug fabric. One instance sits on every compute die,
beside the trace port controller. It watches eight observation ports,
matches every sample against a bank of comparators, routes the resulting
events through a cross-trigger matrix to sixteen outbound channels, and
records the samples in per-port circular buffers under the control of a
four-state sequencer. A register ring configures the block and reads the
buffers after a stop.

The block is closed on ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) and holds about
65,000 cells and 16 SRAM macros as placed. Its ports, registers, ring packets
and handshakes are specified in *Foraker-ELA interface*. This document gives
the design behind them, its floorplan and clocking, and the sizes and margins
that follow from them.

Names
=====

These names are fixed. The locked limits, the constraints, the sign-off
configuration and the testbench use them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module and sign-off level
     - ``foraker_ela``, one level
   * - Clocks
     - ``clk_la`` (740.7 ps in ``func``), ``clk_ring`` (10 ns), both 10 ns in
       ``shift``
   * - Resets
     - ``rst_la_n``, ``rst_ring_n``, asynchronous assertion, active low
   * - Modes
     - ``func``, and ``shift`` (scan shift with ``scan_en`` held at 1)
   * - Parameters
     - ``CMP_PER_PORT`` (comparators per port, 2 to 8), ``NODE_ID`` (4-bit
       ring node ID, default 0)
   * - SRAM macro
     - ``fakeram_256x128`` behind the wrapper ``ela_sram``
   * - Bench figures
     - ``FIGURE capture_bits_per_cycle N`` (workload run) and
       ``FIGURE trigger_latency_cycles N`` (every run that measures it)

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - ``clk_la``
     - 1.35 GHz at SS, 0.63 V, 100 C
   * - ``clk_ring``
     - 100 MHz, asynchronous to ``clk_la``
   * - Channel handshakes
     - asynchronous to both clocks
   * - Clock uncertainty
     - setup 22 ps, hold 8 ps, at SS and FF
   * - Observation inputs
     - 330 ps input delay
   * - Outbound channel requests
     - 370 ps output delay
   * - Ring ports
     - 4 ns input and output delay
   * - Modes
     - functional, and scan shift at 100 MHz
   * - ``clk_la`` tree
     - skew within 60 ps, insertion delay at most 380 ps
   * - Trigger latency
     - at most 6 ``clk_la`` cycles, sample at a port to outbound request on an
       idle channel
   * - Sequencer
     - next state computed in one cycle
   * - Capture rate
     - 8 entries (1,024 bits) every cycle
   * - Threshold voltage
     - SLVT at most 32% of instances, LVT unrestricted
   * - Utilization
     - 61%
   * - Static IR drop
     - within 2.5% of the supply on each rail, with 2 mW per SRAM macro
   * - Routing
     - signals on M1 to M7, power only on M8 and M9

Units
=====

Every unit is one module in its own file. The cell estimates were made at
``CMP_PER_PORT = 8`` before the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 12 48 18

   * - Unit
     - Instances
     - Job
     - Estimate (cells)
   * - ``ela_port``
     - 8
     - input register at the pins, comparator bank, hit registers
     - 5,000 each
   * - ``ela_comparator``
     - 8 per port
     - masked match on data and tag, registered hit
     - 330 each
   * - ``ela_pipe``
     - 9
     - event transport register of each port, and the event register
     - in the total
   * - ``ela_matrix``
     - 1
     - 80 events onto 16 outbound channels
     - 4,000
   * - ``ela_chan_out``, ``ela_chan_in``
     - 16 each
     - four-phase handshakes and their synchronizers
     - 20 each
   * - ``ela_sequencer``
     - 1
     - four states, two rules a state, four 32-bit counters
     - 3,000
   * - ``ela_capture``
     - 8
     - sample delay line, entry assembly, pointers, trigger index, read
       service
     - 2,400 each
   * - ``ela_timestamp``
     - 1
     - 48-bit cycle counter and its copies
     - 600
   * - ``ela_ring_node``
     - 1
     - ring hop, packet decode, read-slot filling, status
     - 800
   * - ``ela_ring_bridge``
     - 1
     - command and read-data FIFOs between the clocks
     - 600
   * - ``ela_regbus``
     - 1
     - pipelined request tree and response tree in ``clk_la``
     - 5,000
   * - ``ela_sram``
     - 16
     - wrapper for ``fakeram_256x128``
     - macro
   * - ``ela_sync``, ``ela_reset_sync``, ``ela_clock_gate``
     - many
     - wrappers for synchronizers, reset synchronizers and ``ICGx1`` cells
     - small

The estimates total about 74,000 cells, against a planned size of 78,000.
``CMP_PER_PORT`` was to take the value from 2 to 8 whose count came nearest
that size. Synthesis at ``CMP_PER_PORT = 8`` gave about 55,000 cells, and the
routed block holds about 65,000 as placed (see Figures from the runs).
Because 8 is already the maximum, ``CMP_PER_PORT`` stays at 8, and the
planned size is corrected to about 65,000 cells as placed. Logic is never
added to reach a size.

Observation ports and front-ends
--------------------------------

Port ``p`` delivers ``obs<p>_valid``, an 8-bit tag and a 64-bit sample at
every ``clk_la`` edge. The front-end registers them in an input register at
the west-edge pins, evaluates its comparators on the registered sample, and
registers their hits one cycle later. It then sends the sample, tag, hits and
valid (81 bits) to its capture unit and the hits to the event pipeline. The
front-end also answers register requests for its comparators.

Comparators
-----------

Each comparator holds a 64-bit value and mask, an 8-bit tag value and tag
mask, and three control bits (enable, invert, rise). A valid sample matches
when its masked data and masked tag equal the masked value and masked tag
value. Invert fires on a valid sample that does not match. Rise reports a
level only on the first of a run of valid samples that have it, and invalid
cycles do not break the run. Several comparators of one port can hit in the
same cycle, and every hit is reported. The exact equations are in *Foraker-ELA
interface*, section Observation ports and comparators.

Event pipeline
--------------

The hits of each port pass one transport register (``ela_pipe``, one per
port) placed about halfway between the front-end and the central region, and
then the 80-bit event register at the inputs of the matrix and the sequencer.
Event bit ``8p + c`` is comparator ``c`` of port ``p``, bits of absent
comparators are 0, and bits 64 to 79 are the inbound channel events.

Cross-trigger matrix
--------------------

Each outbound channel has an 80-bit event mask. A channel fires while the
event register holds any event that its mask selects. The matrix is
an AND-OR from the event register straight into the request logic of the
channels. It has no output register, which keeps the trigger path within its
limit.

Outbound channels
-----------------

Each outbound channel runs a four-phase handshake with a partner in a cluster
domain. The acknowledge is synchronized by two flops. An idle channel whose
synchronized acknowledge is low raises ``chan_out_req`` at the edge after it
fires. A request falls once the synchronized acknowledge is high. When the
synchronized acknowledge is low again, the channel is idle, unless it holds a
pending event or fires in that cycle, in which case it raises the request at
once. An event that arrives while the channel cannot start a request is kept
as one pending event, and later events merge into it. After reset a channel
raises no request until its acknowledge is low.

Inbound channels
----------------

Each inbound request is synchronized by two flops. The acknowledge register
follows the synchronized request, and a rising edge of the synchronized
request is registered as a one-cycle event that joins the event register.
The edge detector resets to 0, so a request that is still high when reset ends
counts as a new event.

Sequencer
---------

The sequencer has a run status (idle, running, stopped), a 2-bit state while
running, and the flags armed and triggered. Each of the four states has two
rules. A rule is an 80-bit event mask in any-mode or all-mode, an optional
counter condition, and its actions: go to a state, arm, trigger, stop, and
increment or clear one counter. The four 32-bit counters are compared with
their limits into registered flags, so the one-cycle loop from the event
register to the state register holds only the rule evaluation and the state
select. The sequencer's decisions for each cycle's sample (write, trigger,
start) are registered at the same edge as its state, and reach every capture
unit in the cycle that the sample leaves its delay line.

A START or STOP arrives as a register write. The sequencer registers the
command at the edge after the request reaches it, and applies it at the
following edge. In the cycle between, no rule is evaluated and the write
decision is 0, which costs one sample at each START during a run and at each
STOP.

Capture
-------

Each port has 512 entries in two ``fakeram_256x128`` macros. Entry ``i``
lives in SRAM ``i mod 2``, row ``i / 2``, so at full rate each SRAM is
written every second cycle. An entry holds the sample, tag, hits and
timestamp, 128 bits, and every write is a whole entry because the macro has no
write mask. The capture unit sits in the channel between its two SRAMs. It
delays the sample until the sequencer's decisions for it arrive, adds the
timestamp, writes the entry at the write pointer and advances the pointer
modulo 512. It also keeps the wrap flag, the trigger index (the entry of the
triggering sample), and a flag that says the trigger entry was overwritten by
a later entry. A per-port capture enable can hold a port out of the run.

The macros are single-port. They are written while a run is in progress and
read over the ring only while none is, and a read during a run is refused with
the buffer-busy status. Read data is registered at the macro outputs in the
cycle after the read, narrowed to the 16-bit word requested, and returned
through the response tree.

The kit's simulation model of the macro ORs a write into the old word. The
project keeps its own model of ``fakeram_256x128``, which overwrites the word
on a write, returns the old word when it is read in the same cycle as a
write, and gives unknown read data while ``ce_in`` is low. It is named as the
macro's model, so every simulation uses the same memory.

Timestamp
---------

``ela_timestamp`` counts ``clk_la`` cycles in three 16-bit counters. The carry
into each upper part is registered a cycle ahead, set in the cycle in which
all bits below it are ones, so no adder is wider than 16 bits. The count goes
through a copy register toward each capture unit and a second one inside the
unit, and a capture unit writes the count that stood four edges after the
sample's edge 1. The counter is therefore reset to minus 4, so every port
stores the count at the edge that captured the sample in its port input
register, and the first edge out of reset counts 1. All ports use the same
reference, and the count wraps at 2^48.

Register ring node
------------------

Each ring hop is one ``clk_ring`` register of 16 data bits and a valid bit.
The node passes every word through a fixed 8-stage path, so it never inserts
or removes a word, and the ring keeps its order and spacing. It decodes the
packets addressed to its ``NODE_ID``, sends their accesses through the bridge,
fills the read slots as they pass, and writes a status word into the last
word of the packet. It acts on a packet only if the run of valid words is as
long as the header says.

The node answers writes itself. The writes of a packet are issued only after
its run has ended, and the answers to eight of them could not cross back
before the status slot leaves the node. The node therefore checks each write
address against its own copy of the writable register map, and fills the
status slot in the second stage of its path as soon as the run has ended with
the right length. Each write word enters the command queue as it arrives.
After the run, a closing entry commits the packet's writes, or cancels them
when the run was cut or had the wrong length. The ``clk_la`` side of the
bridge collects the writes and issues them only on commit, so a cut packet
writes nothing. Without earlier commands in the queue, eight writes land
before the status word leaves the node. A write whose address word arrives
while more than two commands of earlier packets are still queued gets bit 3 in
its status, since its writes can then land later. Up to two fit in the margin,
and the read pointer, seen through its synchronizer, can show that many
already taken entries as queued. From release 1.4 the status also waits for
the writes themselves (see Release 1.4).

Reads are issued as soon as the address word has arrived, and only reads
return replies. Each command carries a 2-bit packet number, and each reply
brings it back. At the output the node fills a slot only from a reply of the
packet that is passing, waits for the header of the next packet before using
its replies, and drops the replies of older packets. Data that comes back late
therefore never fills another packet's slot. From release 1.4 the number has
six bits, so that this holds at any ``clk_la`` period (see Release 1.4).

Ring bridge
-----------

Commands cross from ``clk_ring`` to ``clk_la`` in an asynchronous FIFO with
Gray-coded pointers, and read replies return in a second one. Both hold 8
entries. The command pointer steps one entry a ``clk_ring`` cycle, so the
node writes at most one command a cycle. On the ``clk_la`` side, write
entries go into eight holding registers until their closing entry arrives,
and a waiting read is not taken until the committed writes ahead of it have
been issued, so accesses keep their packet order. A read is taken only while
the reply FIFO has room for its reply. Apart from these pointers, the channel
acknowledges, the inbound requests and the resets, no signal crosses between
the clocks.

Register hub
------------

``ela_regbus`` takes one command at a time from the bridge, fans the request
out to the units through a pipelined tree, and ORs their responses back
through a second pipelined tree. The bridge's command registers are the root
of the request tree. Every unit decodes its own address range and answers
exactly once. The hub itself answers the addresses from 0x0540 to 0x7FFF,
which no unit claims, with the address-error flag.

The request reaches the units two ``clk_la`` edges after the bridge issues it.
A unit answers at the next edge, and a buffer read, which waits for the macro,
two edges later than that. The answer reaches the bridge two edges after the
unit's. Counted from the cycle in which the bridge takes a command from its
queue to the cycle in which it takes the answer, a round trip is 7 ``clk_la``
cycles, and 9 for a buffer read. The bridge issues the next command in the
cycle that the answer arrives, so commands follow each other every 6 cycles,
or 8 for buffer reads.

Wrappers
--------

``ela_sram`` wraps ``fakeram_256x128``. ``ela_clock_gate`` instantiates
``ICGx1_ASAP7_75t_R``. Every clock gate ORs its domain's synchronized reset
into its enable, so registers behind a closed gate are reset too, and takes
``scan_en`` on its test enable. ``ela_sync`` is a two-flop synchronizer whose
flops synthesis keeps. ``ela_reset_sync`` is described under Reset
synchronizers.

Trigger path
============

The sample-to-request latency is the same for every port, comparator and
channel, so every port passes the same number of stages however near the
matrix it lies. The latency is counted pin to pin. A sample driven onto the
pins after edge 0 is captured at edge 1, and the latency is the number of the
edge at which ``chan_out_req`` loads.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Register
     - Place
   * - 1
     - port input register (valid, tag, data)
     - at the west-edge pins
   * - 2
     - comparator hit register
     - in the port's front-end
   * - 3
     - event transport register
     - halfway to the central region
   * - 4
     - event register (64 comparator events, 16 inbound events)
     - central region
   * - 5
     - ``chan_out_req`` of an idle channel, loaded from the matrix and the
       channel's next-state logic, and the sequencer state register
     - at the south-edge pins, and central region

The limit is 6, so one edge stays in reserve, for a second transport register
if placement shows that one hop is too long. The sequencer's state register
loads from the edge-4 event register in one cycle, as do its write, trigger
and start decisions for the sample captured at edge 1.

Clocks and resets
=================

``clk_la`` runs the ports, comparators, event pipeline, matrix, channels,
sequencer, capture, timestamp, register hub and the ``clk_la`` side of the
bridge. ``clk_ring`` runs the ring node and the ``clk_ring`` side of the
bridge.

Reset synchronizers
-------------------

Each reset is synchronized in the domain that uses it by ``ela_reset_sync``.
It has two asynchronous-assert, synchronous-release stages followed by two
ordinary flops in the destination clock. The logic uses the last flop's output
as a synchronous active-high reset, and every clock-gate enable takes the same
signal. Both edges of the reset that the logic sees are therefore synchronous
and timed. This matters because an asynchronous clear that lands just before
a clock edge can clear some bits of a FIFO pointer and not others. The
command FIFO would then look non-empty, and a stale configuration write could
pass through during a ring-only reset. The kit's scan flops have no
asynchronous reset in any case, so no logic outside ``ela_reset_sync`` and
``ela_sync`` uses one.

The top has four reset synchronizers:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Signal
     - From, to
     - Resets
   * - ``rst_la``
     - ``rst_la_n`` to ``clk_la``
     - all ``clk_la`` logic, and the ``clk_la`` side of the bridge
   * - ``rst_ring``
     - ``rst_ring_n`` to ``clk_ring``
     - the ring node, and the ``clk_ring`` side of the bridge
   * - ``rst_ring_in_la``
     - ``rst_ring_n`` to ``clk_la``
     - the ``clk_la`` side of the bridge
   * - ``rst_la_in_ring``
     - ``rst_la_n`` to ``clk_ring``
     - the ``clk_ring`` side of the bridge, and the node's in-reset status

Either reset thus resets both sides of the bridge, so its FIFO pointers never
disagree.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Unit
     - ``rst_la_n`` alone
     - ``rst_ring_n`` alone
   * - Configuration
     - cleared
     - kept
   * - Sequencer
     - idle, state 0, counters and flags cleared
     - keeps running
   * - Capture
     - stopped, pointers and status cleared, enable set, SRAM contents kept
     - keeps running
   * - Timestamp
     - restarts
     - keeps counting
   * - Outbound channels
     - requests withdrawn, pending events cleared
     - keep running
   * - Inbound channels
     - acknowledges held low, events cleared
     - keep running
   * - Ring node
     - answers every ``clk_la`` access with the in-reset status
     - drops the packets in flight and holds ``ring_out_valid`` low
   * - Bridge
     - both sides cleared
     - both sides cleared

A ``clk_la`` reset clears the outbound requests because the four-state
simulation must find every control output known after reset. A partner may
already have taken a request that the reset withdraws, and its acknowledge
may still be on the way. The partner's response is therefore bounded (below),
and the reset is long enough for that acknowledge to rise and fall before the
reset ends.

After its own reset, the ring node discards incoming words and holds
``ring_out_valid`` low until it has sampled ``ring_in_valid`` low. The node
does not forward the words it discards, because a forwarded packet tail could
be taken downstream as a new packet whose length check passes.

Both resets together
--------------------

You can assert the two resets together or apart, and release them in either
order. The bridge leaves reset only when both have been released, because
either one holds both of its sides. No port accepts a transfer while the
logic behind it is in reset.

Minimum reset length
--------------------

Each reset must be held for at least 32 ``clk_ring`` periods (320 ns) with
both clocks running. The length comes from what a reset must clear, counted
from its assertion at the pin.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - What must be cleared
     - Done by
   * - Reset seen by the ``clk_ring`` logic, through the two ordinary flops
     - 2 ``clk_ring`` periods, 20 ns
   * - Pipelines and gated banks, cleared at the next edge
     - 30 ns
   * - Bridge pointers of both sides reset, and their synchronizers
       (the slower in ``clk_ring``) flushed with the reset values
     - 32 ns
   * - Outbound request withdrawn, at the third ``clk_la`` edge
     - 2.2 ns
   * - Two channel-partner responses, counted from the request's last rise
       at the second ``clk_la`` edge, in which its acknowledge rises and
       then falls
     - 202 ns
   * - That low acknowledge through the 2-flop synchronizer
     - 203 ns

A ``clk_ring`` reset alone needs only the first three rows (32 ns). One
minimum serves both resets, and 320 ns leaves 117 ns above the longest row.

Channel partner response
------------------------

A partner must answer every edge of a handshake within 100 ns. An outbound
partner raises ``chan_out_ack`` within 100 ns of seeing ``chan_out_req``
rise, and lowers it within 100 ns of seeing the request fall. An inbound
partner lowers ``chan_in_req`` within 100 ns of seeing ``chan_in_ack`` rise.

Floorplan
=========

Outline
-------

The outline is an L. Its bounding box is twice as wide as it is tall, and its
northeast quarter is removed for the trace port controller. If the database
takes a rectilinear die, the die is the L. Otherwise the die is the bounding
box, the notch holds no row, cell, wire, pin or supply strap, and the
abstract gives the L as an overlap polygon. The core fills the die, because
the grid has no ring.

The size follows from the area at 61% utilization, counted as standard-cell
and macro area over the L-shaped core. The standard-cell area of the target
leaves out taps, endcaps and fill, as the block figures and the sign-off
area count it. The floorplan check prints this figure and also the one with
taps and endcaps, whose 9,343 cells (272 um2) add 0.48 points on the routed
block of release 1.1 (61.94% against 61.46%). The standard-cell area is the
one measured on the routed block of sign-off run s2 (12,248 um2), not the
synthesized area with a growth guess, because the design is frozen and its
routed area is known. With 22,472 um2 of macros this needs
56,918 um2 of L-shaped core, three quarters of a bounding box of 75,891 um2.
The height is rounded to a multiple of 2.16 um (eight rows), so each arm
holds whole row pairs and the pins of the north macros fall on M4 tracks.
The floorplan script makes this calculation, and it stops if the scan
netlist's area moves more than 2% from the one that s2 started from, since
the measured figure would then no longer apply.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Value
   * - Bounding box
     - 388.80 by 194.40 um (720 rows), 75,583 um2
   * - Arm thickness
     - 97.20 um (360 rows)
   * - Inner corner of the L
     - (194.40, 97.20)
   * - L-shaped core area
     - 56,687 um2, 61.2% at the area of s2

One step of the height grid changes the utilization by about 1.3 points
(61.2% at 194.40 um, 59.9% at 196.56 um). The outline is the one of the
grid that comes nearest 61%, and the project's block figures hold the
routed block to that: the utilization must lie within half the change of
one step of 61%, which 59.9% on the outline of s2 misses. Coordinates below
are in um from the lower-left corner of the die.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Place
     - Contents
   * - West front-end
     - x 0 to 60, full height
     - ports 0 to 3 in the top arm and 4 to 7 in the bottom arm, top to
       bottom, each in its own band of 24.3 um (90 rows) beside its pins
   * - Top SRAM row
     - x 60 to 151.59, y 110.40 to 194.40
     - pairs of ports 0 and 1, west to east, against the north edge
   * - Top logic room
     - x 151.59 to 194.40, y 97.20 to 194.40
     - register and timestamp branches of the top arm, repeaters
   * - Bottom SRAM row
     - x 60 to 334.76, y 0 to 84
     - pairs of ports 7, 6, 5, 4, 3, 2, west to east, against the south edge
   * - Corridor
     - y 84 to 110.40 from x 60 to 194.40, then y 84 to 97.20 up to the
       central region
     - buses of ports 2 and 3, events of ports 0 to 3, register tree,
       timestamp copies, sequencer decisions, transport registers
   * - Central region
     - x 334.76 to 388.80, y 0 to 97.20
     - matrix, sequencer, channels, ring node and bridge, register hub,
       timestamp

The outline is 4.32 um narrower and 2.16 um lower than that of s2, and the
regions take the cut where the layout of s2 had room. At global route s2
had these densities (cell area over free area): west front-end 36.3%, top
logic room 39.4%, corridor 46.7%, central region 28.9% and channels 29.5%.

- The west front-end keeps 60 um. Its 4,290 um2 of cells at the block's
  mean density of 37% need 59.6 um over the full height, and its width sets
  where every macro column stands.
- The pair channels keep 12 um. Each holds a capture unit and the hold and
  repeater buffers of both macros' pins, which all sit on one long macro
  edge, so a narrower channel would crowd the pin access rather than the
  cells.
- The central region takes the whole 4.32 um, since it was the least dense
  region of s2 and the matrix and channels there have short, local paths.
  It is 54.04 um wide.
- The corridor loses 2.16 um of height west of the notch and 1.08 um east of
  it, where it is now 13.20 um above the bottom macros. Its cells cannot
  move elsewhere, because they carry the buses of ports 2 and 3 and the
  event and register wires, so its density rises. The M6 use of its free
  tracks east of the notch is given with the figures from the runs.

Macro pairs
-----------

A pair is two ``fakeram_256x128`` macros (16.72 by 84 um, pins on one long
edge) facing each other across a channel of about 12 um that holds the port's
capture unit, about 45.5 um in all. The channel is sized so that both pin
columns of the pair lie on M5 tracks. Neighbouring pairs abut back to back.
In both rows the west macro of a pair is placed MY (pins east) and the east
macro R0 (pins west), so the pins face the channel.

The rows of a 12 um channel are short, so each needs its own well taps within
30 um of every cell.

Buses over the macros
---------------------

The macros block M1 to M4, so only M6 runs east-west over them. Each port's
81-bit bus therefore crosses the macros on M6 in its own band, and drops into
its channel there. In the bottom row, the 84 um of macro height is shared by
ports 4 to 7 in bands of 21 um, port 4 at the top. In the top row, ports 0
and 1 keep their front-end bands, which lie over the macros. Each port's 8
event wires travel in its band with its bus. Only ports 2 and 3, whose pairs
lie at the east end of the bottom row, take the corridor. East of the
channel of port 4, the band of port 4 over the macros is free, and the buses
of ports 2 and 3 can leave the narrow part of the corridor for it.

Central region and pin sides
----------------------------

The central region lies at the east end of the bottom arm. The channel pins
are on the south edge below it, so the request registers sit beside their
pins.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pins
     - Edge
     - Order
   * - ``obs<p>_*``
     - west, on M4
     - ports 0 to 7 from north to south, each inside its own band, and in
       each band ``valid``, ``tag[7:0]``, ``data[63:0]`` from north to south
   * - ``chan_*``
     - south, on M5, under the central region
     - channels 0 to 15 from west to east, and for each channel
       ``chan_in_req``, ``chan_in_ack``, ``chan_out_req``, ``chan_out_ack``
   * - ``ring_in_valid``, ``ring_in_data``
     - vertical notch edge, on M4
     - from the inner corner northward, valid, then data 0 to 15
   * - ``clk_la``, ``clk_ring``, ``rst_la_n``, ``rst_ring_n``
     - horizontal notch edge, on M5
     - from the inner corner eastward, in this order
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - horizontal notch edge, on M5
     - east of the clocks, ``scan_en``, ``scan_in[0]`` to ``[20]``,
       ``scan_out[0]`` to ``[20]``
   * - ``ring_out_valid``, ``ring_out_data``
     - horizontal notch edge, on M5
     - above the central region, valid, then data 0 to 15 from west to east

Clocking
========

The ``clk_la`` root is at the inner corner of the L. The farthest sinks, at
the northwest and southeast corners, lie 295 um from it, so one balanced tree
reaches the three arm regions with trunks of equal length. The trunk runs on
M5 to M7. The tree is built to 60 ps of skew and at most 380 ps of insertion
delay at SS. The SRAM clock pins join the register tree, not a separate macro
tree.

Sign-off holds the registers on port paths within 37 ps (5% of the period) of
their mean arrival. The tree therefore balances the west-edge input registers
and the south-edge request registers against each other, not only within the
global skew.

Clock nets that drive clock buffers or gates route on M5 to M7. Their
non-default rule widens spacing there, never width (see Power grid).
``clk_ring`` has few sinks, in the central region and the bridge, and its
tree needs no balancing against ``clk_la``. The clock-pin slew is held to
60 ps at the typical corner, and the tree is built to meet it at SS.

Power grid
==========

The grid uses M1 and M2 rails in every row, vertical M5 straps over the whole
core, and a mesh of M8 (horizontal) and M9 (vertical) straps. Over the
macros, the M5 straps connect to the macros' M4 supply pins. M8 and M9 carry
only power, and the block's supply pins are its M9 straps.

Every fourth M6 and M7 track stays empty across the outline. A wire on M6 or
M7 wider than 0.032 um needs 0.072 um of spacing, so it would break the
spacing rules against a chip wire on a reserved track. M6 and M7 therefore
carry no straps. The supply reaches M5 from M8 through via stacks whose M6
and M7 landings are minimum width and sit on free tracks.

Static IR drop is at most 2.5% of the supply on each rail (15.75 mV of
0.63 V), at the workload's power with 2 mW for each SRAM. The budget belongs
to this block alone, measured from its M9 pins.

Manufacturability rules
=======================

The three rules are built by script from the installed kit at build time, and
only tighten it.

1. Clock nets that drive clock buffers or gates route only on M5 to M7,
   except via stacks at pins. A layer range is set on those nets before
   routing.
2. Every instance of a cell with five or more signal pins keeps one empty
   site on each side. The cell list is generated from the kit's Liberty, and
   the padding is applied before every placement and legalization. After
   fill, only a filler cell, which has no devices, may occupy that site.
3. Every fourth M6 and M7 track (index 0 mod 4, counted from the die's
   lower-left corner) holds no metal of any net across the outline, and the
   abstract shows these tracks free.

A rule report on the final routed block counts the violations of each rule.
It must show zero for all three.

Scan
====

All flops are scan flops except the stages of ``ela_sync`` and the two
asynchronous-assert stages of ``ela_reset_sync``. The rising-edge flops are
``SDFH`` cells, which have only an inverted output, so the chains invert, and
the falling-edge registers at the macro inputs are ``SDFL`` cells.

There are 21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. Chains 0 to
19 are on ``clk_la``, at most 1,100 flops each, and chain 20 is on
``clk_ring``. The chains are stitched by location after global placement.
Falling-edge flops come first in their chains. No chain crosses a clock or
ends on a synchronizer stage. In ``shift`` mode both clocks run at 10 ns and
``scan_en`` is held at 1, which also opens every clock gate.

Sizes and margins
=================

Period budget
-------------

One ``clk_la`` stage at SS has this much time for logic and wire. The clock
to output and setup are those of ``SDFH`` at SS, and the clock-path derate is
5% early and late on about 300 ps of tree that launch and capture do not
share.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period
     - 740.7
   * - Setup uncertainty
     - minus 22
   * - Skew, worst pair
     - minus 60
   * - Clock-path derate
     - minus 30
   * - Setup
     - minus 25
   * - Left for the data path, derated
     - 603.7
   * - Left before the 5% data-path derate
     - 575
   * - Clock to output
     - minus 70 to 95
   * - Logic and wire in one stage
     - 480 to 505

The port paths count from the mean clock arrival at the port registers, so
the tree's insertion delay does not enter them. A port register that clocks
up to 37 ps away from that mean loses its offset from these figures.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Path
     - Budget
   * - Input pin to port register
     - 740.7 less 330, 22 and 25 is 364 ps, 346 ps of buffer and wire after
       derate
   * - Request register to pin
     - 740.7 less 370 and 22 is 349 ps, 237 to 262 ps of wire after derate
       and clock to output
   * - Falling-edge register to macro input
     - half a period (370 ps) less 22 ps and the macro's setup derated by 10%
       (55 ps) and 95 ps clock to output leaves 198 ps, for registers beside
       the macro pins
   * - Macro input hold at FF
     - data changes half a period after the macro's edge, so about 300 ps of
       hold margin remains against 55 ps plus 8 ps, and no hold buffers are
       needed
   * - Macro output to read register
     - 740.7 less 240 (218 ps clock to data derated by 10%), 22 and 25 leaves
       454 ps

Synchronizer resolution time
----------------------------

A metastable first stage has until the second stage's setup time to settle.
This resolution time is the ``clk_la`` period less the first stage's clock to
output, the wire and cells between the stages, the second stage's setup and
the skew between the two flops after derate. It equals the setup slack of the
path between the stages plus the 22 ps setup uncertainty, which is margin
rather than delay. The table gives the worst path of each kind on the routed
block of release 1.1 at SS, with its extracted wires, under the constraints
of the 1.5 GHz part (666.6 ps), as ``make grade-start`` writes it to
``build/g1500/pnr/reports/start_func_synchronizers.txt`` (run g1). The 1.2
layout gives the same figures within 0.1 ps. Only the period differs at
740.7 ps, so every resolution time there is 74.1 ps longer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synchronizers into ``clk_la``
     - Setup slack at 666.6 ps
     - Resolution at 666.6 ps
     - Resolution at 740.7 ps
   * - ``chan_in_req`` (16)
     - 520.9 ps
     - 542.9 ps
     - 617.0 ps
   * - ``chan_out_ack`` (16)
     - 430.1 ps
     - 452.1 ps
     - 526.2 ps
   * - Bridge Gray pointers, command write and reply read (8)
     - 522.7 ps
     - 544.7 ps
     - 618.8 ps
   * - ``rst_la`` reset synchronizer
     - 541.2 ps
     - 563.2 ps
     - 637.3 ps
   * - ``rst_ring_in_la`` reset synchronizer
     - 509.0 ps
     - 531.0 ps
     - 605.1 ps
   * - Bridge pointer clear, a reset synchronizer
     - 545.1 ps
     - 567.1 ps
     - 641.2 ps

The acknowledge synchronizers of outbound channels 4 to 6 are the shortest,
because their two stages lie 35 to 48 um apart, and channel 6 has a hold
buffer between them (104 ps from stage to stage, against 17 to 45 ps on the
other worst paths). The synchronizers into ``clk_ring`` keep its 10 ns period
in both parts, and have about 9.9 ns.

The specification sets no MTBF target, and the PDK publishes no
metastability constants for its flops, so no absolute MTBF is given here.
For one synchronizer the MTBF is exp(t_r / tau) / (T0 * f_clk * f_data),
where t_r is the resolution time, tau and T0 belong to the first stage's
flop and f_data is the rate at which its input changes. The partners and
``clk_ring`` set f_data, so it is taken as the same in both parts. At
1.5 GHz t_r is 74.1 ps shorter and f_clk is 1.11 times higher, so the MTBF
of each ``clk_la`` synchronizer is that at 1.35 GHz divided by
1.11 * exp(74.1 ps / tau). The divisor is about 10 for a tau of 34 ps and
about 1,000 for a tau of 11 ps. To judge the 1.5 GHz part, take tau and T0 of
``DFFHQNx1_ASAP7_75t_L`` and ``DFFASRHQNx1_ASAP7_75t_L`` at SS from your own
characterization.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Standard-cell area without taps, endcaps and fill, routed block of s2
     - 12,248 um2
   * - Macro area, 16 x 16.72 x 84 um
     - 22,472 um2
   * - Total
     - 34,720 um2
   * - L-shaped core at 61%
     - 56,918 um2
   * - Chosen core, rounded to the height grid
     - 56,687 um2, 61.2%
   * - Bounding box, at four thirds of the core
     - 388.80 by 194.40 um
   * - Padding of the scan flops alone, about 20,000 x 2 sites x 0.0146 um2
     - 583 um2 of placement room, not counted in utilization

Before the first layout, the standard-cell area was estimated at 0.36 um2
for each of about 20,000 scan flops and about 0.1 um2 for each other cell.
With about 1,300 flops in each front-end, 570 in each capture unit and 3,700
in the central region, the regions came to the densities below on the first
outline. The measured densities are among the figures from the runs.

.. list-table::
   :header-rows: 1
   :widths: 35 20 25 20

   * - Region
     - Area (um2)
     - Cells and padding (um2)
     - Density
   * - West front-end (8 front-ends)
     - 11,888
     - 7,050
     - 59%
   * - One pair channel (capture unit)
     - 1,008
     - 410
     - 41%
   * - Central region
     - 5,897
     - 2,560
     - 43%

Tracks
------

The free tracks for east-west buses are counted at a pitch of 48 nm on M4
and 64 nm on M6, with every fourth M6 track reserved. M2 is left to the cell
pins. The corridor demand is the two 81-bit buses of ports 2 and 3 (162), the
events of ports 0 to 3 (32), one branch of the register tree (34 request and
19 response wires), one timestamp copy (48) and the four sequencer decisions,
299 wires in all.

.. list-table::
   :header-rows: 1
   :widths: 35 12 23 15 15

   * - Place
     - Height (um)
     - Free tracks
     - Demand
     - Share
   * - Band over a bottom-row macro, M6
     - 21.0
     - 246 of 328
     - 89
     - 36%
   * - Band over a top-row macro, M6
     - 24.30
     - 284 of 379
     - 89
     - 31%
   * - Corridor under the top row, M4 and M6
     - 26.40
     - 550 + 309 = 859
     - 299
     - 35%
   * - Corridor beside the notch, M4 and M6
     - 13.20
     - 275 + 154 = 429
     - 299
     - 70%

The narrow part of the corridor is the tightest place, and the free M6 band
of port 4 east of its channel relieves it. The reserved tracks take 25% of M6
and M7. Over the macros, M6 is the only east-west layer, so they take a
quarter of the room that the buses have there. Over the whole block they take
6.2% of the signal tracks on M2 to M7.

Figures from the runs
=====================

Each figure below is entered with the run that produced it. Layout runs are
named as in *Layout runs*, and s3 is the whole sign-off run on the final
outline.

RTL freeze
----------

The RTL is frozen at commit 018cd67. Two changes followed, each for a
design review finding: DR-15 (commit 0f5a66b, ring node) and DR-23 (commit
befa64e, capture status bit 3, trigger written). The outline joined the
targets at freeze: at 61% utilization over the L-shaped core, the frozen
design's 12,248 um2 of routed standard cells (s2) and 22,472 um2 of macros
need 56,918 um2 of L-shaped core, a bounding box of 75,891 um2, which is
388.80 by 194.40 um on the height grid. The locked limits hold the die area
to at most 75,900 um2.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Figure
     - Run
     - Value
   * - Cell count at ``CMP_PER_PORT = 8``
     - synthesis in sign-off run s3
     - 55,202
   * - Chosen ``CMP_PER_PORT``
     - same synthesis
     - 8, the maximum
   * - Registers, and scan flops in chains
     - s3, and the floorplan check on its layout
     - 21,376, and 21,260 in 20 ``clk_la`` chains of 1,034 to 1,035 and
       one ``clk_ring`` chain of 578
   * - Outline and core area
     - layout of s3
     - 388.80 by 194.40 um, arms 97.20 um thick, 56,687 um2 of L-shaped
       core, 75,583 um2 of die
   * - Cells in the routed block, without taps and fill
     - s3
     - 66,534
   * - Standard-cell area of the routed block, and macro area
     - s3
     - 12,369 um2, and 22,472 um2
   * - Utilization over the L
     - block figures on the layout of s3
     - 61.46%, within the band of 60.31 to 61.67% that half a step of the
       outline grid gives
   * - Region densities at global route
     - layout of s3 (run r16)
     - west front-end 37.9%, top logic room 40.3%, corridor 50.1%,
       central region 32.7%, SRAM channels 30.3%
   * - M6 and M7 use of the free tracks at global route
     - layout of s3 (run r16)
     - corridor west of the notch 44.1% (M6) and 7.8% (M7), east of it 52.3% and 2.8%, top macro row
       28.0% and 1.8%, bottom macro row 26.9% and 1.5%, no overflow
   * - SLVT share
     - block figures on the layout of s3
     - 8.2%
   * - ``clk_la`` insertion and skew at SS
     - block figures on the layout of s3
     - 300.7 ps and 48.8 ps over 20,790 sinks
   * - Setup at SS and hold at FF in ``func``
     - s3
     - +33.7 ps and +9.7 ps
   * - Power of the workload run and static IR drop
     - s3
     - 129.3 mW (92.3 mW in the SRAMs), 1.06%

Verification
============

A Python reference model comes before the RTL and produces the expected
results of the directed cases in ``tests/cases/``. The self-checking top-level
testbench is written from this specification and *Foraker-ELA interface*, not
by the RTL's author. It runs at most twelve runs, in under 40 s together, one
of them the sustained workload that prints both figures and gives the
activity for power. The project's own scripts measure what sign-off does not:
utilization over the L, the SLVT share, ``clk_la`` skew and insertion delay
over all sinks, the rule report, a scan shift simulation through every chain,
and a four-state simulation in which no control output is unknown after
reset.

Release 1.1
===========

Release 1.1 corrects erratum DR-24 of release 1.0 by a functional ECO on the
routed 1.0 block. The RTL, constraints and flow scripts of release 1.0 stay
as they are, so that make still rebuilds the 1.0 database. The RTL change,
and the testbench change that goes with it, are patches in ``eco/dr24/``
that make applies to a copy of the sources in ``build/dr24/src``. The ECO
steps then change the routed 1.0 database, and release 1.1 has a sign-off
configuration of its own (``signoff/foraker_ela_dr24.toml``) with the same
limits.

The fix
-------

In release 1.0 both ends of the ring node numbered a packet at its header.
A header for this node that was cut off alone therefore took a packet number
at the input and at the output, although it issues no access. A read one
idle cycle behind it issued its first access while the cut header was still
in the node's path, and its reply came back while the output was two
numbers behind. The output takes a reply that is two numbers away for a
stale one, so the reply was dropped and each later reply moved up a slot.

In release 1.1 the input numbers a packet at its address word, and the
output advances its number at a header only when another word follows it.
A lone header thus takes no number at either end, and the packet behind it
is served exactly as after two or more idle cycles, for reads and writes of
every length. Every packet that issues an access has an address word, so
all other packets keep their order of numbers, one lower behind each lone
header at both ends alike.

This is the smallest cone that removes the erratum. The fault lies in which
packets are counted, so the next state of the two 2-bit packet counters
(``in_pid`` and ``out_pid``) must change, and the netlist comparison finds no
other register, port or macro input whose function differs. Both new
conditions reuse signals that the node already computes: the address-word
condition that loads the read and write addresses, and the valid bit of the
stage behind the output header. The ECO therefore adds no register and no
path between clocks. The other ways out reach further. A wider packet number
widens the tag through both FIFOs of the bridge and the comparison at the
output, and holding back the replies behind a cut header needs new state.

ECO steps
---------

``make eco`` runs the steps below on ``build/pnr/final.odb`` and writes each
one's database to ``build/dr24/pnr``. Each step runs again only when the
hash of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - plan
     - synthesizes the patched RTL with the release synthesis script,
       simulates both netlists on the same 16,384 random patterns, and
       lists the endpoints whose function differs (they must all lie in
       ``u_ring_node``). It walks their new cones back to nets whose values
       an old net of the ring node already has, and lists the gates to add,
       the old gates that only the replaced cones used, and the endpoints to
       reconnect (``eco/compare_netlists.py``)
   * - ``1_netlist``
     - adds the planned cells, takes each input from the buffered copy of
       its signal nearest the cell's target, reconnects the endpoints,
       removes the old cells and sweeps what then drives nothing. It marks
       every net that gains or loses a pin in the database
   * - ``2_place``
     - puts each added cell on the nearest site that leaves a free site on
       each side, among fill only, so that no cell of the start database
       moves and rule 2 holds for the added cells and their neighbours, and
       removes the fill under it
   * - ``3_route``
     - routes the marked nets alone, with every other net held as routed and
       the clock tree nets on M5 to M7
   * - ``4_fill``
     - fills the sites beside the added cells
   * - ``5_extract``
     - extracts the block for each corner
   * - ``6_repair``
     - times the cone's endpoints at both corners, swaps cells of the cone
       alone to a faster flavour where setup misses, and fails where hold
       keeps less than 10 ps. It checks the block's worst slacks and runs
       the release flow's structural checks, then writes ``final.odb``,
       ``final.def`` and ``final.v``

No register is added, so the scan chains are those of release 1.0.

Targets of the ECO
------------------

The sign-off configuration of release 1.1 keeps the ports, pin shapes, pin
order, outline and clock tree of the 1.0 block, and holds the figures of its
frozen check to the cone that the plan gives:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells moved
     - 0
     - placement uses free sites only
   * - Cells added
     - 8
     - the gates of the new cones that no old net provides
   * - Cells removed
     - 8
     - the old gates that only the four replaced cones used, with no
       buffer of the layout behind them
   * - Cells resized
     - 8
     - the repair step may swap the added cells alone
   * - Nets routed again
     - 37
     - the 8 nets of the added cells, the 16 old nets that feed them, the 5
       old nets that only lose a pin to a removed cell, and the 8 nets of
       the removed cells

The bounds hold for this plan. A changed patch gives another plan, whose
cone the bounds must be derived from again.

Figures of release 1.1
----------------------

The release run of release 1.1 (s6) measured the figures of *Figures from
the runs* unchanged on the ECO layout, but for two: the setup slack in
``func`` at SS is +33.3 ps, and synthesis of the patched RTL gives 55,168
cells. Its frozen check counted 0 cells moved, 8 added, 8 removed, 0
resized and 37 nets routed again.

Release 1.2
===========

Release 1.2 is the same block for a part that runs ``clk_la`` at 1.5 GHz.
It is made by a timing ECO on the routed 1.1 database, with the function,
pins, outline and clock tree of release 1.1, so one layout serves both
parts. The RTL, constraints, flow scripts and testbench of the earlier
releases stay as they are. The grade's constraints are a patch in
``eco/g1500/`` that make applies to a copy in ``build/g1500/``, and release
1.2 has a sign-off configuration of its own
(``signoff/foraker_ela_1500.toml``) with the grade's limits, and a second
one (``signoff/foraker_ela_r12.toml``) that judges the same layout against
the limits of the 1.35 GHz part.

Margins of the grade
--------------------

The patch sets the functional ``clk_la`` period and the bound of every
asynchronous path to 666.6 ps. Everything else in the constraints is
unchanged, so the scan ports' 20% share follows the period and the port
budgets keep their absolute values.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - 1.5 GHz part
     - Derivation
   * - ``clk_la`` period
     - 666.6 ps
     - 1.5 GHz, 74.1 ps less than at 1.35 GHz
   * - Setup and hold uncertainty
     - 22 and 8 ps
     - unchanged
   * - Asynchronous bound
     - 666.6 ps
     - one ``clk_la`` cycle
   * - Scan ports on ``clk_la``, each side
     - 133.3 ps
     - 20% of the period
   * - ``obs*`` inputs, inside the block
     - 314.6 ps
     - 666.6 less the 330 ps budget and 22 ps uncertainty
   * - ``chan_out_req*`` outputs, inside the block
     - 274.6 ps
     - 666.6 less the 370 ps budget and 22 ps uncertainty
   * - Port registers from their mean arrival
     - 33.3 ps
     - 5% of the period
   * - ``clk_la`` skew and insertion
     - 60 and 380 ps
     - unchanged, the tree of release 1.1
   * - SLVT share
     - 32%
     - unchanged
   * - Utilization
     - 61%
     - the band of the block figures, about 119 um2 above 1.1

The grade's design file sets ``clk_la`` to 0.6666 ns, so the testbench and
sign-off's power workload run at the grade's period.

Timed start
-----------

The routed 1.1 database, timed with its extracted wires under the grade's
constraints (``make grade-start``), misses setup in ``func`` at SS at 106
endpoints, by 35.2 ps at worst and 1,150.7 ps in total. Hold, the ``shift``
mode and the FF corner keep their 1.1 slacks (hold +24.8 ps at SS and
+10.1 ps at FF). The misses fall into four families:

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 14 30

   * - Family
     - Endpoints
     - Worst
     - Total
     - Path
   * - Sequencer counters, next count
     - 67
     - -30.6 ps
     - -708.7 ps
     - event register, rule match, counter action, count enable
   * - Sequencer limit flags
     - 4
     - -35.2 ps
     - -106.1 ps
     - ``count >= limit``, 16 serial AO and OA stages
   * - Sequencer state, status and write
     - 4
     - -17.5 ps
     - -54.5 ps
     - event register, rule match
   * - Comparator hits
     - 22
     - -33.7 ps
     - -239.0 ps
     - sample register, match, hit
   * - Port read data
     - 3
     - -5.8 ps
     - -10.0 ps
     - register bus address, read multiplexer
   * - Outbound channel requests
     - 6
     - -10.9 ps
     - -32.3 ps
     - event register, channel request

No endpoint of the capture write data or the scan ports misses.

The ECO
-------

``make grade`` runs a planning step and six layout steps on
``build/dr24/pnr/final.odb`` and writes each step's database to
``build/g1500/pnr``. Each runs again only when the hash of its inputs
changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - plan
     - walks the worst path of the worst endpoint under a 6 ps setup margin
       at SS and swaps its cells to the next faster flavour of the same
       function and drive, R cells first and L cells to SL only where no R
       cell is left (``eco/g1500/plan.tcl``). Where the worst path has
       nothing left to swap, it takes the next of the ten worst paths to
       that endpoint. The flavours share outline and pins, so the extracted
       wires stay valid and the plan's timing is the layout's. Registers
       swap like logic; clock gates, latches, macros and the cells that
       drive the clock network keep theirs. Once every endpoint meets the
       margin or has nothing left to swap, each swap is undone where the
       margins hold without it, but for the cells on the paths left. Cells
       on those paths are then upsized where the wider cell fits in place
       (design review G-2), and a driver of three or more loads on them gets
       a copy that drives the path's next cell alone. Last, a buffer goes
       ahead of each register input whose hold the changes took under 10 ps
   * - ``1_netlist``
     - applies the plan by query: swaps, resizes that keep each cell's
       lower left corner, the copies and the hold buffers, and marks each
       net whose pins change
   * - ``2_place`` to ``5_extract``
     - the steps of release 1.1: free sites for the added cells, routing of
       the marked nets alone, fill, extraction at each corner
   * - ``6_time``
     - times the block, fails if an endpoint that the plan did not leave
       misses setup or any misses hold, runs the structural checks and
       writes ``final.odb``, ``final.def`` and ``final.v``

No register is added or moved, so the scan chains are those of release
1.0, and each hold buffer sits on a scan link inside a chain.

The plan went through four attempts, in the order of fixes: threshold swaps
of logic cells, then of registers too, then upsizing, then buffering. Each
was judged at its timing step (``GRADE_ATTEMPT`` selects it; the first
changes no wire, so its plan's timing on the extracted wires is the
layout's):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Attempt
     - Worst setup, flow
     - Missing endpoints
     - Changes
   * - 1: swap logic cells
     - -28.7 ps
     - 7
     - 95 swaps
   * - 2: swap registers too
     - -12.4 ps
     - 2
     - 101 swaps, 8 hold buffers
   * - 3: upsize in place too
     - -9.9 ps
     - 2
     - 101 swaps, 2 upsized, 8 hold buffers
   * - 4: split loads too
     - -3.6 ps
     - 2
     - 101 swaps, 2 upsized, 9 copies, 7 hold buffers

Sign-off read the layout of attempt 3 at -2.4 ps and that of attempt 4 at
+3.2 ps (run s8) in ``func`` at SS, so attempt 4 is the release. Of its
101 swaps 76 go from R to L, 18 from L to SL and 7 from R to SL, and 69 are
registers, whose clock to output was the largest single delay on most
paths. SLVT rises from 5,469 to 5,500 cells (8.26% of the 66,550 cells of
the block figures).

The limit flags
---------------

The compare ``count >= limit`` of the sequencer's four limit flags was
mapped as a ripple of 16 AO332 and OA332 stages, all SLVT already, which
take about 550 ps of the 666.6 ps, and the flag registers' clock arrives 38
to 42 ps before the count registers' in the frozen tree. After the swaps
two flags (``counter_flag[0]`` and ``counter_flag[2]``) still missed by
about 10 ps in the flow, and the other moves gave little:

* the stages take the chain on their fastest pins already (B1 of AO332, a C
  input of OA332);
* an x2 stage is slower than an x1 stage at these loads of under 1 fF (all
  stages of ``counter_flag[0]`` at x2 read -63 ps), and of the useful
  resizes at the chain's head rule 2 leaves room for two, which gained
  2.5 ps.

What sets the flags apart is the head of each chain, where a count bit's
inverter drives six or seven compare stages. A copy of that inverter for
the stage on the critical path takes its load from about 4 fF to one input,
which gains 11 to 17 ps on that path. Nine such copies, each kept only
where its path gains at least 1 ps and the flag loses nothing, take the
flags to -2.6 and -3.6 ps on the flow's extraction and to +3.2 ps (run s8)
on sign-off's, which extracts the same wires about 6 ps lighter on these
paths. The flow gate lists its own figure in ``signoff/pending``, and the
sign-off command judges the grade. The Liberty views come from the flow's
timing, so they give a minimum ``clk_la`` period of 670.2 ps, and the
integration notes say so.

The margin is small, and it rests on the chain's depth. A compare written
as two halves of 16 bits, whose greater and equal terms combine in one more
stage, takes about 8 stages instead of 16, which would give back some
250 ps at a cost of about 40 cells and 10 um2 for each of the four counters,
and a new synthesis and layout of the sequencer. Release 1.3 builds such
a compare as a tree by an ECO on the routed 1.2 block instead.

Targets of the ECO
------------------

The sign-off configuration of release 1.2 keeps the ports, pin shapes, pin
order, outline and clock tree of the 1.1 block, and bounds the figures of
its frozen check by the plan:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells moved
     - 0
     - swaps and resizes keep each cell's corner, added cells use free sites
   * - Cells added
     - 16
     - the 9 copies and one hold buffer for each of the 7 register inputs
       that the plan lists
   * - Cells removed
     - 0
     - the plan removes no cell
   * - Cells resized
     - 102
     - the 101 swapped cells and the one upsized cell that was not swapped
   * - Nets routed again
     - 44
     - the nets that the netlist step marks: the 16 nets of the added
       cells, the 9 input nets of the copies, the 9 nets that lose a load to
       a copy and the 7 that lose a register input to a hold buffer, and
       the nets of the 2 upsized cells, whose pins move, less those counted
       twice

The bounds hold for this plan only. Utilization rises by 0.9 um2 (16 small
cells, two cells one site wider), well inside the 119 um2 that the band
allows, and the block figures still read 61.46% (design review G-5).

Figures of release 1.2
----------------------

At 1.5 GHz, the grade's sign-off run s8 and its release run s9 measured
the setup slack in ``func`` at SS at +3.2 ps, hold at +22.2 ps at SS and
+9.7 ps at FF, the port registers within 20.4 ps of their mean (of
33.3 ps), the static IR drop at 1.17% and the workload's power at
139.6 mW. The same layout at 1.35 GHz (run s10) measured the figures of
release 1.1 (s6) but for hold at SS (+22.2 ps against +23.9 ps) and a power
0.01 mW higher. The clock tree, utilization (61.46%) and die area are those
of release 1.1, and SLVT is 8.26% of the cells.

Release 1.3
===========

Release 1.3 gives the 1.5 GHz part margin in both timers. Release 1.2 meets
666.6 ps in sign-off by +3.2 ps, but the flow's own timing of the same
layout reads two limit flags 3.6 ps short, and the 1.2 timing models, which
come from the flow's timing, give a minimum ``clk_la`` period of 670.2 ps.
A chip-level timing run that checks the models fails the part on them.
Release 1.3 rebuilds the four limit compares as trees by an ECO on the
routed 1.2 database, with the function, pins, outline, abstract, clock tree
and scan chains of 1.2, so one layout still serves both parts. The ECO's
scripts are in ``eco/compare/``, its build in ``build/compare/``, and it
has its own sign-off configurations, ``signoff/foraker_ela_1500_r13.toml``
at 1.5 GHz and ``signoff/foraker_ela_r13.toml`` at 1.35 GHz. The grade's
constraints are those of release 1.2.

The cause
---------

Each flag registers ``count[i] >= limit[i]`` on 32 bits and clears on
``rst | start_command``. Synthesis mapped the compare as a ripple of 16
AO332 and OA332 stages, all SLVT already, and put the clear into the last
stage. The chain takes about 550 ps of the 666.6 ps period, and the flag
registers' clock arrives 38 to 42 ps before the count registers'. The 1.2
swaps, resizes and nine load copies took the flags from -35.2 to -3.6 ps
and left nothing to swap.

Correlation of the two timers
-----------------------------

Before the ECO the routed 1.2 block was timed in ``func`` by both timers
with the grade's constraints: the flow's timer on its own extraction
(``make grade-timing``) and sign-off's timing alone with its own extraction
(``signoff run signoff/foraker_ela_1500.toml --only timing``, run corr_12).
Both list the same 45,733 setup endpoints. ``make compare-correlation``
puts their slacks side by side for every endpoint within 40 ps of failing
in either timer (326 endpoints), by path family. The gap is the flow's
slack less sign-off's, so a positive gap means that the flow reads faster.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 32

   * - Family (setup at SS)
     - Endpoints
     - Flow worst
     - Sign-off worst
     - Gap, least / most / mean
   * - Sequencer next count
     - 127
     - 6.3 ps
     - 10.9 ps
     - -8.3 / -2.4 / -5.7 ps
   * - Sequencer limit flags
     - 4
     - -3.6 ps
     - 3.2 ps
     - -7.7 / -6.8 / -7.1 ps
   * - Sequencer state, status and write
     - 6
     - 6.2 ps
     - 11.5 ps
     - -13.9 / -4.8 / -10.4 ps
   * - Comparator hits
     - 45
     - 6.0 ps
     - 7.9 ps
     - -17.7 / +0.8 / -9.9 ps
   * - Port read data
     - 44
     - 7.8 ps
     - 17.9 ps
     - -14.3 / -6.9 / -11.2 ps
   * - Outbound requests
     - 19
     - 12.0 ps
     - 22.8 ps
     - -39.1 / -6.0 / -11.7 ps
   * - Capture write data
     - 18
     - 14.4 ps
     - 11.1 ps
     - -11.3 / +9.2 / -1.3 ps
   * - Port sample data from ``obs*``
     - 5
     - 37.0 ps
     - 32.7 ps
     - -6.6 / +15.3 / +3.8 ps

Each family's worst path was timed again in the flow's timer with
sign-off's SS extraction, with and without the derates and the common
clock credit (``correlation_paths_1.2.txt`` in ``build/compare/reports``):

* Wire resistance and capacitance make most of every gap. Sign-off's
  extraction gives a median 13% less capacitance a net and 1.8% more
  resistance, so on register paths its cells drive lighter loads and read
  2.5 to 13.5 ps faster (next count at ``count[89]``: -4.2 of the -4.6 ps).
  On a few long nets it has more capacitance in fewer segments, and there
  the flow reads faster (``sample_data[17]`` from ``obs2_data[17]``: +17.0
  of +15.3 ps, the comparator hit at ``g_comparator[7]`` of port 3: +1.4 of
  +0.8 ps).
* Cell delay at the same slew differs on one arc. The flow's timer adds
  about 3.5 ps for inputs that switch together on the A1 arc of OA331x1,
  which is 4.0 and 4.3 ps of the gaps at ``counter_flag[2]`` and
  ``counter_flag[0]``. Elsewhere on these families the stages agree to
  0.5 ps.
* The derates cost the same on both extractions to 1 ps, and the common
  clock credit agrees to 0.7 ps, so neither derates nor clock reconvergence
  pessimism part the timers.
* At the outbound ports the flow's timer reads 32.5 ps slower, because it
  times the reference register of the output budget at the early derate.

The flow reads faster than sign-off by +0.8 ps at most on the families
that the ECO's swap step works on (next count and comparator hits), by
+3.3 ps on the worst paths of release 1.1, and by up to +15.3 ps on the
port sample paths from ``obs*``, which keep over 30 ps in both timers. The
swap step's flow margin is the sign-off target of 6 ps plus the largest of
the first two, rounded up: 10 ps. Hold at FF is close in both (flow
10.1 ps, sign-off 9.7 ps). The timing models stay built from the flow's
extraction, because sign-off's rebuilt check compares the committed views
with those that make builds. On the families within 40 ps they can read
faster than sign-off by at most the gaps above.

The trees
---------

Each flag's whole D function is rebuilt as a compare tree of the same
function (``eco/compare/plan.py``). It takes the count bits in true
polarity from the count registers' own head inverters, which also feed the
incrementers, and the limit bits inverted from the limit registers' QN
outputs, so no inverter is added. A greater and a greater-or-equal term of
each bit (NAND2 and NOR2, active low) combine in pairs over five levels,
which alternate OAI21 and AOI21 and give ``gt = gt_high | ge_high & gt_low``
and ``ge = gt_high | ge_high & ge_low``. The last level folds in the clear as
an O2A1O1I, ``D = ge & ~(rst | start_command)``, so that the flag keeps its
clear at its last stage (design review C-2). The greater terms that no
level reads are dropped. Each tree has 120 RVT cells (31 NAND2xp5, 32
NOR2xp33, 38 OAI21xp5, 18 AOI21xp5 and one O2A1O1Ixp5) in six stages from
the head inverters, against 16 stages of the chain. On the worst flag
(``counter_flag[0]``) the tree takes 272 ps at SS, and the flag keeps
165 ps of setup in the flow.

The planning step reads the 1.2 netlist and finds each flag's cone by
query: the cells whose every load lies in the cone of the four D inputs
(145 cells: the chains, their clear logic and the nine 1.2 load copies),
then every cell that the edit leaves without a load (none beyond them),
and the cells that had no load at the start. The loadless-driver check
(``make loadless-drivers``) found seven such cells in releases 1.0 to 1.2,
inverters and buffers that the placement step's repair left behind, and
the edit removes them too. The plan simulates each old cone and its tree
on 4,096 patterns of count, limit and clear, a quarter of them with the
count equal to the limit and half within one of it or one bit apart, and
stops unless they agree and the old cone is ``count >= limit`` under the
clear. The equivalence proof of the 1.3 netlist against the 1.1 RTL
covers the whole block.

The ECO
-------

``make compare`` runs two passes on ``build/g1500/pnr/final.odb``, each
step saving its database in ``build/compare/tree`` or
``build/compare/pnr``, with the thread count pinned. Each step runs again
only when the hash of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - plan
     - ``eco/compare/plan.py`` on the 1.2 netlist, as above
   * - tree ``1_netlist``
     - removes the planned cells and the nets left without a pin, adds the
       trees by query, and marks every net whose pins change: the count
       and limit register outputs, the head inverters' outputs, the clear,
       the D nets and the trees' own nets (754 nets). It fails unless each
       marked net has one driver and a load
   * - tree ``2_place`` to ``5_extract``
     - the steps of releases 1.1 and 1.2: each added cell goes to the
       nearest free site to its target (the middle of its inputs' drivers,
       or the flag register for the last stage) with a free site on each
       side, so no padded neighbour loses its site; then routing of the
       marked nets alone with every other net held, fill and extraction at
       each corner
   * - tree ``6_time``
     - times the block, reports each flag's slack and place among the 100
       worst endpoints, and lists the register inputs on marked nets with
       under 10 ps of hold
   * - swap plan
     - the grade's planner (``eco/g1500/plan.tcl``) on the tree pass's
       database with a 10 ps setup margin, swaps only, then
       ``eco/compare/hold_links.py`` adds a hold buffer ahead of each scan
       link that the tree pass left under 10 ps at FF (design review C-5)
   * - swap ``1_netlist`` to ``6_time``
     - the grade's netlist edit and timing steps and the shared placement,
       routing, fill and extraction; ``6_time`` fails if an endpoint misses
       setup or hold, runs the structural checks and writes ``final.odb``,
       ``final.def`` and ``final.v``

No register is added or moved and no cell of the 1.2 database moves, so
the clock tree, the scan chains and the port registers are those of 1.2.
The routing step holds every other net, but the router still moves a held
wire where it must make way for the nets that it routes, and has no setting
that stops it. In the tree pass it moved 101 held nets of the 69,000, each
routed again clean, and the frozen bound below counts them.

Attempts and figures
--------------------

Each attempt was judged at its timing step before the next.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Attempt
     - Worst setup, flow
     - Worst hold at FF, flow
     - Changes
   * - 1.2 as released
     - -3.6 ps (flags)
     - 10.1 ps
     - 
   * - 1: trees
     - +5.3 ps
     - 9.2 ps (``count[3]`` scan link)
     - 152 cells removed, 480 added, 754 nets routed again
   * - 2: trees, swaps at a 10 ps margin, hold buffers
     - +10.1 ps
     - 10.1 ps
     - 27 cells swapped, 2 hold buffers

With the flags off the list, the worst paths of attempt 1 are those that
release 1.2 closed to its 6 ps margin: 16 next-count and 15 comparator-hit
endpoints, two port read data and one matrix endpoint under 10 ps. Attempt
2 swaps 27 cells on them, buffers the ``count[3]`` scan link (9.2 ps) and
one comparator word link that a swap took to 9.8 ps, and leaves SLVT at
8.10% of the cells.

Targets of the ECO
------------------

At 666.6 ps the flow's setup slack at SS in ``func`` is at least 0 at every
endpoint of the 1.3 layout, so that ``views/1.3/foraker_ela_slow.lib``
gives a minimum ``clk_la`` period of at most 666.6 ps, and the 1.3 flow
gate (``compare``) needs no setup row in ``signoff/pending``. Sign-off's
setup slack at SS is at least +6 ps, about twice the largest gap by which
the flow has read faster on these families. No limit flag is among the 100
worst setup endpoints in either timer. Hold at SS and FF is at least 0, the
scan links that the ECO routes again keep 10 ps at FF, and every other
target is that of release 1.2: utilization in the band around 61% (about
118 um2 above 1.2), SLVT at most 32%, the three rules at 0. The 1.2 row
``g1500-flow-setup`` stays in ``signoff/pending``, because the 1.2 layout is
still built and gated as released (design review C-1).

The sign-off configuration keeps the ports, pin shapes, pin order, outline
and clock tree of the 1.2 block and bounds the figures of its frozen check
by the plan:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells moved
     - 0
     - added cells use free sites, and swaps keep each cell's place
   * - Cells added
     - 482
     - the four trees of 120 cells, and one hold buffer for each of the two
       scan links that the swap plan lists
   * - Cells removed
     - 152
     - the 145 cells of the old cones and the 7 cells without a load
   * - Cells resized
     - 27
     - the swapped cells
   * - Nets routed again
     - 999
     - the 478 nets that the steps create (476 tree outputs, the flags'
       D nets being kept, and 2 behind the hold buffers), the 141 nets of
       removed cells that had wires (the outputs of the seven cells without
       a load had none), the 279 old nets that the steps mark, and the 101
       held nets that the router moved to make way in the tree pass

Figures of release 1.3
----------------------

At 1.5 GHz the grade's sign-off run s12 measured the setup slack in
``func`` at SS at +11.5 ps (on a scan input path to a capture write-data
register; the flow reads it at +14.4 ps), hold at +22.8 ps at SS and
+9.7 ps at FF, the port registers within 20.5 ps of their mean (of
33.3 ps), the static IR drop at 1.17% and the workload's power at
139.6 mW, as in release 1.2. The flags keep 177.2 to 212.8 ps in sign-off
and 165.1 to 206.4 ps in the flow, and rank 6,164th and 5,963rd at best in
the two timers' lists. The correlation of the 1.3 layout
(``correlation_1.3.txt``, 312 endpoints within 40 ps) shows the flow
reading slower than sign-off at every next-count and comparator-hit
endpoint, by 1.4 ps at least, and faster only on the capture write data
(+8.8 ps) and the ``obs*`` sample registers (+14.9 ps), which keep 11.5
and 33.2 ps in sign-off. The slow model gives a minimum ``clk_la`` period
of 656.8 ps. Utilization is 61.48% (12,382 um2 of cells, 11.6 um2 above
1.2), SLVT 8.10%, the three rules 0, 0 and 0, and the router's 162
markers at the notch are those of every release.

Release 1.4
===========

Release 1.4 makes the ring replies exact or flagged at every ``clk_la``
period from 666.6 ps to 10 ns, with ``clk_ring`` at 10 ns. It corrects
erratum DR-25 by an RTL change in the ring node and the bridge, made as a
functional ECO with added registers on the routed 1.3 database. The
function at the specified periods, the pins, the outline and the abstract
stay those of release 1.3, so one layout still serves both parts. The RTL
and bench changes are patches in ``eco/dr25/``, applied to a copy of the 1.3
sources in ``build/dr25/src``, and the ECO has its own sign-off
configurations, ``signoff/foraker_ela_1500_r14.toml`` at 1.5 GHz and
``signoff/foraker_ela_r14.toml`` at 1.35 GHz. The constraints are those of
release 1.3.

The cause
---------

The ``clk_la`` side of the bridge serves one register access every six
``clk_la`` cycles, or a buffer word every eight, and the ring node issues a
read as its slot enters the node, one a ``clk_ring`` cycle. At a ``clk_la``
period above about 1.66 ns for register reads (1.25 ns for buffer words)
the ``clk_la`` side falls behind, and a long read leaves up to 15 replies
queued after its packet has passed. Each packet for the node takes a
number, and a reply carries the two-bit number of its packet. The output
takes a reply one number ahead for the next packet's and one two or three
numbers away for a stale one, so a reply three or four packets old is
judged as the next packet's or as current, and fills a later packet's slot
under 0x0001. Writes have a cause of the same kind. Releases 1.0 to 1.3
decide a write's status when its run ends and count on the writes being
made within the 60 ns that the status word takes to leave, which holds only
below a period of 1.2 ns.

The rule
--------

For every ``clk_la`` period from 666.6 ps to 10 ns, with ``clk_ring`` at
10 ns and any phase between the clocks, no read slot holds the data of
another address, under any status. Bits 1, 2 and 4 keep their meanings, and
bit 3 covers every other access of the packet. A status without bit 3
means that every such access was made in time. Each such read slot then
holds its own address's data, and each such write was made before the
status word left ``ring_out``. Otherwise bit 3 is set, and a slot that was
not filled in time holds 0. At 666.6 and 740.7 ps every reply is word for
word that of release 1.3. Ring timing, packet formats and status bits stay
as specified.

The fix
-------

Two changes make the rule hold. Neither adds a new kind of crossing, and
the wider FIFO words fall under the existing crossing constraints.

Packet numbers are six bits wide (``PID_BITS``) in the node, in both FIFOs
of the bridge and in the reply register. The output still takes a reply
with its own number as current, one number ahead as the next packet's, and
every other as stale. A reply is therefore judged right while at most 62
packets have passed the output since its read was queued. The width
comes from time, not from the FIFO depths:

- The packets that take numbers closest together are headers for the node
  cut after their address word, one idle cycle apart. They take one number
  every three ``clk_ring`` cycles (30 ns).
- The longest flight is at a ``clk_la`` period of 10 ns. A queued read
  waits behind at most seven command entries. The most work among them is
  a committing closing entry at the head, which holds it for 50 cycles
  (the take, eight writes of six cycles, and the pop after the last reply),
  and six reads of buffer words of eight cycles each (48 cycles; five
  writes with their closing entry take 37). With the crossing into
  ``clk_la`` (two cycles and the crossing bound), the read's own take,
  access and reply pointer (9 cycles for a buffer word), the crossing back
  (two ``clk_ring`` cycles) and at most seven older replies ahead of it on
  the ring side (at most two ``clk_ring`` cycles each), the reply is judged
  at most about 1.25 us after its read was queued.
- In that time at most 42 packets take numbers, so a reply is at most 42
  numbers old. Five bits would wrap after 30 (design review R-1, where an
  eight-word write, a read of eight buffer words and cut packets one idle
  cycle apart advance the number by 32 before a one-word read is judged).
  Six bits leave a factor of 1.5.

A write's status now waits for its writes. The bridge keeps a closing entry
that commits held writes at the head of the command FIFO until the hub has
replied to the packet's last write, which it does one cycle after the write
has taken effect, and only then advances the read pointer. The read pointer
already crosses to the ring side in Gray code for the FIFO's fill level, so
the node learns from it, with no new crossing, whether the entry has left.
The node carries in bits 15 to 10 of the status word, from the first stage
to the last, whether the packet pushed writes, whether its closing entry
was held back for a full queue, and the entry's index. These bits are 0 in
every status word and never leave the node. At the last stage the node sets
bit 3 where the entry is still queued or not yet queued, and clears bits 15
to 5.

The margin at the specified periods follows from the count of the erratum.
The closing entry is pushed at the ``clk_ring`` edge that ends the run, and
its write pointer reaches the first ``clk_la`` synchronizer stage after the
crossing delay d1. The ``clk_la`` side sees it one edge after that stage
has taken it, the first edge within one period of its arrival, starts the
held writes on the next edge, launches the first on the edge after, and
launches each further write six cycles later. The last write's reply comes
five cycles after its launch, and the read pointer moves on the next edge,
at most 52 ``clk_la`` periods and d1 after the run ends. The read pointer
must then reach the first ``clk_ring`` stage, after its own crossing delay
d2, before the fourth ``clk_ring`` edge after the run ends, so that the
second stage shows it to the last stage before the status word leaves at
the sixth. The clock insertion delays of the two domains cancel in this
count, so 52 periods, d1 and d2 must fit in 40 ns. The crossing delays of
the 1.4 layout are at most 147 ps (write pointer) and 122 ps (read
pointer) at SS, setup included. At 740.7 ps they leave 1.21 ns, and at
666.6 ps 5.07 ns. The crossing constraint bounds each delay by one
``clk_la`` period of the grade (666.6 ps), which alone still leaves
0.15 ns at 740.7 ps. No other command delays the closing entry at these
periods, because the ``clk_la`` side serves any read within one
``clk_ring`` cycle and has finished the writes of an earlier packet before
the next packet's run ends. Every 1.3 status without bit 3 therefore stays
without it. Under the grade's bound the same count confirms an eight-word
write at any phase up to a period of (40 - 1.33) ns / 52 = 0.74 ns, and a
one-word write up to (40 - 1.33) ns / 10 = 3.86 ns, rounded down. Above them such a
packet can answer with bit 3 although its writes are made.

Holding the closing entry delays the ``clk_la`` side's next command by up to
one cycle after the last write's reply, where release 1.3 took it in the
same cycle. At the specified periods no reply moves across a ``clk_ring``
edge because of it, and the unchanged 1.3 testbench passes on the 1.4 RTL
at 666.6 and 740.7 ps.

The fix adds 81 registers: 44 on ``clk_ring`` (the four new number bits of
the eight command entries, of ``in_pid``, ``out_pid`` and the reply
register) and 37 on ``clk_la`` (the four new bits of the eight reply entries
and of ``outstanding_tag``, and ``close_wait``). ``close_wait`` is reset with
the ``clk_la`` side, as ``hold_issue`` is, and the numbers are reset as
before. The FIFO entries and the reply register hold data, which the FIFO
pointers qualify, and are not reset.

A one-word read on an idle node is exact at any phase while its reply
reaches the slot in time, in release 1.4 as in the releases before. The
read is queued at the ``clk_ring`` edge after its address word (edge 2
after the header), and the slot is at the last stage in the cycle before
edge 9. The ``clk_la`` side launches a register read on the edge after it
has seen the pointer, and the reply pointer moves six cycles after the
launch, at most nine periods and the crossing delay d1 after the read was
queued. The first ring-side stage must take it, after the reply pointer's
crossing delay, by edge 7, so nine periods and both crossing delays must
fit in 50 ns. Under the grade's bound the read is exact up to a period of
(50 - 1.33) ns / 9 = 5.40 ns, rounded down (5.52 ns with the layout's crossing delays),
and the bench checks it at 5.4 ns. A read of one buffer word takes two
cycles more, and is exact up to (50 - 1.33) ns / 11 = 4.42 ns.

The ECO
-------

``make dr25`` runs two passes on ``build/compare/pnr/final.odb``, each step
saving its database in ``build/dr25/pnr/edit`` or ``build/dr25/pnr``, with
the thread count pinned. Each step runs again only when the hash of its
inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - plan
     - ``eco/dr25/plan.py`` checks that the 1.3 layout netlist equals the
       1.1 synthesis, then compares the 1.1 and 1.4 syntheses with registers
       matched by name. It finds the 338 endpoints whose function changes, all
       in the ring node and bridge, proves the other 760 endpoints of the two
       units unchanged with a SAT solver, and gives 27 layout nets a new
       driver, which puts all 338 right with no cone replaced. The edited
       netlist is proved equal to the 1.4 synthesis, and every counterexample
       of a proof goes back into the random patterns
   * - edit ``1_netlist``
     - removes the plan's 30 gates, adds its 81 registers as scan flops
       (``SDFHx1``, with ``SE`` on ``scan_en``) and its 304 gates, and marks
       every net whose pins change
   * - edit ``2_cells``
     - puts each added cell on the nearest free sites to its target, with a
       free site on each side of a cell with five or more signal pins and
       two between two such cells, so no start cell moves and no padded
       neighbour loses its site
   * - edit ``2_scan``
     - joins each added register to a chain of its clock, between two
       registers already adjacent on it whose later one captures on the rising
       edge (the falling-edge flops lead their chains), and buffers a link of
       more than 25 um at its driving end
   * - edit ``2_place``
     - hangs each added register on the nearest leaf net of its clock's tree
       that has room (at most 25% above the largest existing leaf), with no
       clock buffer moved
   * - edit ``3_route`` to ``6_time``
     - the steps of the earlier ECOs: routing of the marked nets alone, with
       every other net held and the clock nets on M5 to M7, fill, extraction
       in one session for each corner, and timing
   * - repair plan and pass
     - the grade's planner on the edit pass's database with a 10 ps setup
       margin, and a hold buffer ahead of each scan link under 10 ps at FF,
       then the same steps again
   * - final
     - timing at both grades, in one session for each mode and corner,
       the GDS merge, and the chain list traced from the hand-off netlist
       (``scripts/trace_chains.py``)

The 44 ``clk_ring`` registers go on chain 20, the only ``clk_ring`` chain,
which grows from 578 to 622 flops. The 37 ``clk_la`` registers are spread
over the 20 ``clk_la`` chains, which held 1,034 or 1,035 flops and now hold
1,035 or 1,036, so that the chains stay within one flop of each other
(design review R-3). The ring bridge lies on only a few chains, so most of
these registers join a chain up to 206 um away, and 29 such links get a
buffer. The scan shift simulation, the floorplan and scan check and the
broken-link fault read the chain list that the ECO traces from its own
netlist, not the release flow's. The new registers hang on 21 existing leaf
nets, 10 of ``clk_la`` and 11 of ``clk_ring``, none behind a clock gate.

Attempts and figures
--------------------

Each attempt was judged at its timing step before the next.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Attempt
     - Worst setup, flow
     - Worst hold at FF, flow
     - Changes
   * - 1.3 as released
     - +10.1 ps
     - 10.1 ps
     - 
   * - 1: edit pass
     - -59.4 ps
     - 10.2 ps
     - 81 registers and 304 gates added, 30 gates removed, 29 link buffers
   * - 2: repair pass at a 10 ps margin
     - +10.0 ps
     - 10.2 ps
     - 8 cells swapped to LVT, 1 hold buffer

The edit pass missed at 249 endpoints, all behind the bridge's new take and
pop logic: the path from ``cmd_rptr_gray[0]`` through the head compare, the
``close_wait`` gate and the pointer increment to ``cmd_rptr`` and the
held-write registers. Attempt 2 swaps the two Gray pointer registers on that
path, a buffer and an inverter of the 1.3 layout and four added gates, and
buffers the rerouted ``resp_wptr[3]`` scan link.

Targets of the ECO
------------------

Every 1.3 target holds on the 1.4 layout. At 666.6 ps the flow's setup slack
at SS in ``func`` is at least 0, so that ``views/1.4/foraker_ela_slow.lib``
gives a minimum ``clk_la`` period of at most 666.6 ps, and the 1.4 flow gate
(``dr25``) needs no setup row. Sign-off's setup slack at SS is at least
+6 ps, and hold at SS and FF at least 0. ``clk_la`` keeps its skew within
60 ps and its insertion within 380 ps with the added sinks, utilization
stays in the band around 61% (about 110 um2 above 1.3), SLVT at most 32%,
the three rules at 0, and the router adds no marker. The block figures also
give the skew and insertion of ``clk_ring`` at both corners for 1.3 and 1.4,
with no target (design review R-4).

The sign-off configuration keeps the ports, pin shapes, pin order, outline
and placement of the 1.3 block. It does not keep the clock tree, because the
added registers are new sinks, and it lists the plan's 30 removed gates as
allowed changes of the placement. It bounds the figures of its frozen check
by the plan:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells moved
     - 0
     - added cells use free sites, and swaps keep each cell's place
   * - Cells added
     - 415
     - the plan's 81 registers and 304 gates, the 29 link buffers of the
       scan step and the hold buffer of the repair plan
   * - Cells removed
     - 30
     - the gates that the plan removes
   * - Cells resized
     - 4
     - the start cells among the 8 swaps of the repair plan
   * - Nets routed again
     - 764
     - the 394 nets that the steps create, the 3 nets of removed gates left
       without a pin, the 320 old nets that the steps mark, and the 47 held
       nets that the router moved to make way

Figures of release 1.4
----------------------

At 1.5 GHz the grade's sign-off run s15 measured the setup slack in
``func`` at SS at +10.5 ps (the flow reads +10.0 ps, on a sequencer
next-count path of release 1.3), hold at +22.8 ps at SS and +9.7 ps at FF,
the port registers within 20.5 ps of their mean arrival (33.3 ps allowed),
the static IR drop at 1.17% and the workload's power at 139.7 mW, 0.1 mW above release
1.3. The slow model gives a minimum ``clk_la`` period of 656.8 ps, as in
1.3. ``clk_la`` keeps a skew of 48.9 ps and an insertion of 300.7 ps at SS
with its 37 added sinks, and ``clk_ring`` has a skew of 6.1 ps and an
insertion of 119.8 ps at SS (4.0 and 116.9 ps on 1.3) and 5.4 and 79.8 ps
at FF (4.6 and 78.2 ps). Utilization is 61.59% (12,439 um2 of cells, 58 um2
above 1.3, so about 50 um2 remain below the band's top), SLVT 8.06%, the
three rules 0, 0 and 0, and the router's 162 markers at the notch are
those of every release. The bench's twelve runs took 22.6 s of simulation
in sign-off, within the 25 s of the design file.

Release 1.5
===========

Release 1.5 sets a read's address-error bit whether or not its reply is
back in time, and times scan shift with the gated clocks present. It
corrects DR-29 by an RTL change in the ring node alone, made as a
functional ECO without added registers on the routed 1.4 database, and
changes the shift-mode constraints of both parts. Pins, outline, abstract,
clock tree and scan chains stay those of release 1.4, and one layout still
serves both parts. The RTL, bench and constraint changes are patches in
``eco/dr29/``, applied to a copy of the 1.4 sources in ``build/dr29/src``,
and the ECO has its own sign-off configurations,
``signoff/foraker_ela_1500_r15.toml`` at 1.5 GHz and
``signoff/foraker_ela_r15.toml`` at 1.35 GHz.

The cause
---------

The 1.4 node took bit 1 of a read only from a reply that filled its slot.
A reply that misses its slot is dropped, and its address-error flag with
it, so a read of an unmapped address whose reply is late answered 0x0009
instead of 0x000B. With ``clk_ring`` at 10 ns, the ring run's sweep shows it
for one-word reads on an idle node at 6.3 ns (at some phases) and 10 ns,
and for longer reads from 3.0 ns. Writes never had the fault, because the node
checks their addresses against its own copy of the writable map.

The fix
-------

The node decides bit 1 of each read slot itself, from a copy of the
readable map (``readable()`` in ``ela_ring_node``). ``write_addr``, which
already follows a write's address word by word, now also steps through the
read slots as they come in. The verdict for a slot travels in bit 0 of the
slot's own word down the fixed path, since the last stage fills every read
slot anyway, and is ORed into bit 1 there. The reply's own flag stays in
the OR. No register is added, and every other reply is unchanged. A formal
proof (``make dr29-map-proof``) shows ``readable()`` equal to the answer of
the register hub and its 18 units for a read of every address.

Shift-mode constraints
----------------------

The 1.0 constraints hold ``scan_en`` at 1 in shift. ``scan_en`` also drives
the test enable of every clock gate, and OpenSTA passes no clock edge
through an ICG whose ``SE`` is held at 1, so every register behind one of
the 816 gates had no clock in shift. Sign-off's timer timed 14,760 of the
45,895 shift endpoints of the 1.4 layout, 5,636 of the 21,341 scan links
among them, and no gate's ``SE`` check. The flow's timer passes the gated
clocks, so its own shift reports were complete.

From release 1.5, shift holds only the ``SE`` pins of the scan flops at 1,
which selects ``SI``, and leaves the gates' test enables free. ``scan_en``
is then a static input with the scan ports' share of the period, 2.0 ns
against ``clk_la``, the clock of every gate. Functional mode is unchanged.
The patch applies to the grade's constraints and to those of the 1.35 GHz
part alike, and the 2.0 constraints carry it too. Every one of the 46,711
shift endpoints is then timed in sign-off, and none fails on the 1.4
layout.

The ECO
-------

``make dr29`` runs the steps of release 1.4 on ``build/dr25/pnr/final.odb``
with the 1.5 plan, in ``build/dr29/pnr/edit`` and ``build/dr29/pnr``, each
step again only when the hash of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What it does
   * - plan
     - the 1.4 planner (``eco/dr25/plan.py``) with the ring node as its one
       unit: 18 endpoints change function (``write_addr``, bit 0 of
       ``stage_data[0]`` and ``out_addr_error``), the other 243 of the node
       are proved unchanged, 13 layout nets take a new driver and 5 cones are
       replaced, and the edited netlist is proved equal to the 1.5 synthesis
   * - edit ``0_start``
     - clears the marks that the 1.4 steps left on their own cells, so that
       the 1.4 scripts do not take them for cells of this ECO
   * - edit ``1_netlist`` to ``6_time``
     - the 1.4 steps: 29 gates removed and 47 added on free sites, the scan
       and clock steps with nothing to join, routing of the 126 marked nets
       with every other net held, fill, extraction and timing
   * - shift links
     - times the edited block in shift at SS and FF and gives every scan link
       under the 10 ps hold margin to the repair plan; none was under it
   * - repair plan and pass
     - the grade's planner at a 10 ps setup margin, which found nothing to
       change, then the same steps again
   * - final
     - timing at both grades in both modes, the GDS merge and the chain list

Targets of the ECO
------------------

Every 1.4 target holds on the 1.5 layout, with the same bars. The sign-off
configuration keeps the ports, pin shapes, pin order, outline, placement and
clock tree of the 1.4 block, since no register is added, and lists the
plan's 29 removed gates as allowed changes of the placement. It bounds the
figures of its frozen check by the plan:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells moved
     - 0
     - added cells use free sites
   * - Cells added
     - 47
     - the plan's 47 gates, with no link or hold buffer
   * - Cells removed
     - 29
     - the gates that the plan removes
   * - Cells resized
     - 0
     - the repair plan changes nothing
   * - Nets routed again
     - 149
     - the 34 nets that the steps create, the 16 nets of removed gates left
       without a pin, the 92 old nets that the steps mark, and the 7 held
       nets that the router moved to make way

Figures of release 1.5
----------------------

At 1.5 GHz the grade's sign-off run s22 (``make signoff``) measured the
setup slack in ``func`` at SS at +10.5 ps, as in 1.4, hold at +22.8 ps at SS
and +9.7 ps at FF, and in ``shift``, with every scan link timed, +115.9 ps of
setup and +9.7 ps of hold. The port registers lie within 20.5 ps of their
mean arrival (33.3 ps allowed), the static IR drop is 1.17% and the
workload's power 139.7 mW. The slow model gives a minimum ``clk_la`` period
of 656.8 ps. The clock figures are those of 1.4 (``clk_la`` skew 48.9 ps and
insertion 300.7 ps at SS), utilization is 61.59% (12,441 um2 of cells, 2 um2
above 1.4), SLVT 8.06%, the three rules 0, 0 and 0, and the router keeps the
162 markers at the notch. At 1.35 GHz, run s23 measured +32.7 ps of setup
at SS, +190.0 ps in ``shift``, the same hold figures, 1.06% of IR drop and
129.3 mW.

Release 2.0
===========

Release 2.0 is the block of release 1.5 for a die that gives it a
rectangular slot, with the trace port controller outside its bounding box.
It keeps the function, ports, clocks, modes, resets and scan ports of 1.5,
and it is implemented from RTL through the whole flow as a new layout, not
as an ECO. One layout serves both parts: it is closed at 666.6 ps and
confirmed at 740.7 ps. Release 1.5 stays the block of the compute die, on the
L, and releases 1.0 to 1.5 keep their make targets and their layouts.

The 2.0 files are in ``rect/`` and its build in ``build/rect/``. The RTL is
the 1.5 RTL with ``rect/rtl.patch``, and the constraints are those of the
grade with the 1.5 patch and ``rect/sdc.patch``, all applied to copies. The sign-off
configurations are ``signoff/foraker_ela_rect_1500.toml`` at 1.5 GHz and
``signoff/foraker_ela_rect.toml`` at 1.35 GHz, and ``make rect`` builds the
layout. The flow uses the 1.0 scripts for every step except the floorplan,
the pins and a scan-pin step after placement, which the rectangle needs
(``rect/floorplan.tcl``, ``rect/floorplan.py``, ``rect/pins.py``,
``rect/place.tcl``).

This section covers the first step of the release (RTL, floorplan,
placement, the first full pass and RTL freeze) and the second full pass on
the 1.5 sources. Closure to the release bars, the hand-off views and the
release run follow.

Outline of release 2.0
----------------------

The outline keeps the L's height, 194.40 um, which holds the two 84 um macro
rows against the north and south edges and the 26.40 um corridor between
them. A lower outline would narrow the corridor, which already carries the
buses of two ports, the events and the register tree. A taller one would
add corridor rows that nothing needs and shorten the block, pulling the
macro rows west into the front-end.

The width is the one at which the routed standard cells and the macros fill
61% of the rectangle, rounded to a step of 4.32 um (80 sites, 90 M5
pitches). One step is 839.8 um2 of core, so the project's utilization band,
half a step either side of the outline that 61% gives, is about 61% plus or
minus 0.45 points. A width on the bare site grid would move by 10.5 um2 of
core and leave a band about 3 um2 of cells wide, which the first later
change would break.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 areas
     - 2.0, first full pass p1
   * - Standard cells, routed, without taps, endcaps and fill
     - 12,439 um2
     - 12,388 um2
   * - Macros
     - 22,472 um2
     - 22,472 um2
   * - Width at 61%
     - 294.40 um
     - 293.97 um
   * - Width on the 4.32 um step
     - 293.76 um (68 steps)
     - 293.76 um (68 steps)
   * - Die area
     - 57,106.9 um2
     - 57,106.9 um2
   * - Utilization
     - 61.13%
     - 61.04%, band 60.54% to 61.44%

The first floorplan took its width from the areas of release 1.4. The first
full pass measured the 2.0 block's own area, which gives the same width, so
the outline stands at 293.76 by 194.40 um, a die area of 57,106.9 um2, and
``rect/floorplan.py`` now sizes it from the area of run p1.

Pins of release 2.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Pins
     - Edge
     - Order
   * - ``obs<p>_*``
     - west, on M4
     - ports 0 to 7 from north to south, each in its own band of 24.3 um, and
       in each band ``valid``, ``tag[7:0]``, ``data[63:0]`` from north to south
   * - ``chan_*``
     - south, on M5, under the central region
     - channels 0 to 15 from west to east, each as ``chan_in_req``,
       ``chan_in_ack``, ``chan_out_req``, ``chan_out_ack``
   * - ``ring_in_*``, ``ring_out_*``
     - east, on M4, at the corridor's height
     - from south to north, ``ring_in_valid``, ``ring_in_data[0]`` to
       ``[15]``, a gap of four pitches, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``[15]``
   * - ``clk_la``, ``rst_la_n``
     - north, on M5, at x 146.9 um
     - ``rst_la_n`` just west of ``clk_la``, which is the root of the tree
   * - ``clk_ring``, ``rst_ring_n``
     - north, on M5, over the central region
     - from x 245 um eastward
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north, on M5
     - ``scan_en`` beside ``clk_la``, and each ``scan_in[c]`` over the first
       flop of chain c and each ``scan_out[c]`` over its last

The scan pins are placed after the chains are stitched (see Scan of release
2.0), so their order follows the chains. Pins on the north and south edges
keep clear of the M5 straps, as on the L.

Floorplan of release 2.0
------------------------

The macro rows start at the front-end's east edge, x 60, and hold four pairs
each at the L's pair pitch of 45.792 um, with channels of 12.024 um. Both
rows end at x 243.18 um, and the central region takes the remaining 50.58 um
at the east end, over the full height.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Region
     - Place
     - Contents
   * - West front-end
     - x 0 to 60, full height
     - the front-ends of ports 0, 1, 2, 6 and 7 (input registers, comparators,
       hit registers) beside their pins
   * - Top macro row
     - x 60 to 243.18, y 110.40 to 194.40
     - pairs of ports 0, 1, 2 and 3, west to east, capture units in the
       channels
   * - Bottom macro row
     - x 60 to 243.18, y 0 to 84
     - pairs of ports 7, 6, 5 and 4, west to east
   * - Corridor
     - x 60 to 243.18, y 84 to 110.40
     - front-ends of ports 3, 4 and 5, transport registers, register tree,
       timestamp copies
   * - Central region
     - x 243.18 to 293.76, full height
     - matrix, sequencer, event register, channels (pins on the south edge
       below), ring node and bridge (pins on the east edge), register hub

Each port's pair stands in the row on its own side of the corridor, and the
pair of the port whose band lies furthest from the corridor is the nearest
one (port 0 in the top row, port 7 in the bottom row). Those ports' buses
then run short, and the ports next to the corridor (3 and 4),
whose pairs lie at the east ends of the rows, reach them through the
corridor. The placer is not fenced. It puts a unit where its connections
pull it, and the run record of trials t1 to t5 gives the orders and fences
that were tried. In p1 it drew the front-ends of ports 3 and 4, input
registers included, east along the corridor toward their pairs (the median
input register of port 3 at x 205 um, of port 4 at x 145 um). Their
observation inputs then cross up to about 260 um of wire from the pins and
still meet 666.6 ps by +64.6 and +60.7 ps at SS in the flow's timing, where
every port lies between +52.9 and +82.9 ps. The reverse order, with the
corridor's ports nearest, drew the front-ends of ports 0 and 1 east across the top row toward their far
pairs, and global routing started with 43,620 tracks of overflow instead of
5,127. Fences that held each unit's registers in its region left too few
sites for the rest, since a fence also keeps every other cell out.

The macros block M1 to M4, so only M6 runs east to west over them. A port's
band of 24.3 um holds 379 M6 tracks, 284 of them free after the reserved
ones, for its 81-bit bus and its 8 event wires. The corridor holds 412 M6
tracks, 309 of them free. At global route of run p1 the free M6 tracks were
48% used in the corridor's west half and 36% in its east half, and 24% over
the top row and 21% over the bottom row (the L: 44%, 52%, 28% and 27%). The
regions' densities at global route (cell area over the area that macros
leave free) were 39.1% in the front-end, 48.1% in the corridor, 30.9% in
the central region and 33.7% in the channels.

Clocking of release 2.0
-----------------------

``clk_la`` enters at x 146.9 um on the north edge, over the top row, near
the middle of the block's width. The tree's trunk drops over the top row on
M5 to M7 to the corridor, and the farthest sinks, at the southwest and
southeast corners, lie about 341 um of path from the pin, against 295 um
from the L's inner corner. The tree is built by the 1.0 script, to 60 ps of
skew and at most 380 ps of insertion at SS, with the SRAM clock pins hung on
the register tree. The L's tree gave 300.7 ps of insertion at SS for its
295 um, so the rectangle was estimated at about 340 ps. The port registers
must lie within 5% of the period, 33.3 ps, of their mean arrival.

At the first full pass the flow measured the 600 port register pins between
245.3 and 284.7 ps at SS, 9.6 ps from their mean of 263.1 ps at most. The
block figures of the routed layout give skew and insertion under Figures of
the first full pass. ``clk_ring`` enters over the central region, where all
its sinks lie.

Trigger path of release 2.0
---------------------------

The trigger path keeps its five edges and its one transport register a
port (see Trigger path). The input registers of ports 0, 1, 2, 6 and 7 lie
at the west edge, and the matrix and sequencer in the central region, about
190 to 250 um east of them, where the L's long arm put them about 270 to
330 um away. Those of ports 3 and 4 lie in the corridor, nearer the matrix,
and their inputs carry the distance instead. The transport register of each port is placed between the two by its
connections, and the sixth edge stays in reserve.

Power grid, rules and scan of release 2.0
-----------------------------------------

The power grid is that of the L, built by the same script over the
rectangle: M1 and M2 rails, M5 straps over the whole core and the macros,
the M8 and M9 mesh, no straps on M6 or M7, and the M9 straps as supply pins.
The three manufacturability rules are built by the same scripts, with every
fourth M6 and M7 track reserved across the whole rectangle. The flow's own
estimate of the static drop at the first full pass is 1.01% on VDD and 2.53%
on VSS, fed from the straps, and sign-off's analysis from the M9 pins reads
1.32% (9.2 mV), against the limit of 2.5%.

Scan of release 2.0
-------------------

The chains are those of the L: 20 ``clk_la`` chains and one ``clk_ring``
chain, stitched by location after global placement, falling-edge flops
first, with the synchronizer stages off the chains. The stitch cuts the
flops into strips from south to north, so chain 0 lies along the south edge
and chain 19 along the north edge, and each chain begins at a falling-edge
flop of a capture unit. That flop takes its scan input at the falling edge,
half a cycle after the input's 20% share of the period, which leaves about
150 ps for the pin, its buffer and the wire at SS. With the scan pins on the
north edge, chains whose first flop lay far from their pin missed by up to
36 ps at global route (trial t4). ``rect/place.tcl`` therefore places each
``scan_in[c]`` over the first flop of chain c and each ``scan_out[c]`` over
its last, once the chains are stitched, and repairs setup again.

Crossing bounds of release 2.0
------------------------------

Seven groups of registers cross between ``clk_ring`` and ``clk_la`` in the
ring bridge. The four Gray pointers each pass a two-flop synchronizer, the
words of the two FIFOs are read only once the synchronized write pointer
covers them, and ``ring_side_ready`` clears the ``clk_la`` pointers through a
reset synchronizer. Each crossing has a maximum delay with clock latency
ignored and no hold check, so its delay runs from the launching register's
clock pin to the far register's data pin and includes that register's
setup. Release 1.4 bounds all seven by one ``clk_la`` period of the part.
Release 2.0 keeps that bound for four of them and bounds the three pointers
whose delays add to the time of a ring reply to 350 ps. The change is
``rect/sdc.patch``, which applies to the grade's constraints and to the 1.0
constraints alike, so both parts carry the same 350 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 52

   * - Crossing
     - Direction
     - Bound
     - Reason
   * - ``cmd_wptr_gray``
     - ``clk_ring`` to ``clk_la``
     - 350 ps
     - Its delay d1 enters every count below. With ``cmd_rptr_gray`` it
       keeps an eight-word write confirmed at 740.7 ps with more than one
       ``clk_la`` period to spare.
   * - ``cmd_rptr_gray``
     - ``clk_la`` to ``clk_ring``
     - 350 ps
     - Its delay d2 enters the write counts. The pointer can step at
       consecutive ``clk_la`` edges, so its bits must also arrive within
       one period of each other.
   * - ``resp_wptr_gray``
     - ``clk_la`` to ``clk_ring``
     - 350 ps
     - Its delay d2 enters the read counts. The same figure gives both
       parts one slowest read period, 5.47 ns, clear of the 5.4 ns at which
       the testbench checks a read.
   * - ``resp_rptr_gray``
     - ``clk_ring`` to ``clk_la``
     - one period, 666.6 or 740.7 ps
     - It only frees room in the reply FIFO, and steps at most once a
       ``clk_ring`` cycle. It delays a read of a long packet by at most its
       own delay and one ``clk_la`` period, against about 41 ns to spare at
       740.7 ps.
   * - ``cmd_mem``
     - ``clk_ring`` to ``clk_la``
     - one period
     - A command word is first taken at the second ``clk_la`` edge after the
       first stage has taken the pointer that covers it, so it needs less
       than two periods and adds to no count.
   * - ``resp_mem``
     - ``clk_la`` to ``clk_ring``
     - one period
     - A reply word is loaded at the ``clk_ring`` edge after the first stage
       has taken the pointer that covers it, so it needs less than 10 ns and
       adds to no count.
   * - ``ring_side_ready``
     - ``clk_ring`` to ``clk_la``
     - one period
     - It asserts the pointer clear, and its delay counts only against the
       320 ns minimum reset.

The ring's timing counts
~~~~~~~~~~~~~~~~~~~~~~~~

A packet's accesses must be made within a fixed number of ``clk_ring``
cycles, while the ``clk_la`` side needs a fixed number of ``clk_la`` cycles and
two pointer crossings. Both ends of each window are ``clk_ring`` edges, and
both ends of the ``clk_la`` work are ``clk_la`` edges, so the clock insertion
delays of the two domains cancel. The counts are those of the 1.4 RTL, which
release 2.0 keeps, for a packet that reaches an idle node.

.. list-table::
   :header-rows: 1
   :widths: 28 36 14 10 12

   * - Access
     - Window
     - ``clk_la`` periods, worst phase
     - Best phase
     - Pointers
   * - Write of N words, confirmed
     - 40 ns, from the ``clk_ring`` edge that ends the run to the fourth edge
       after it, where the read pointer must reach the first stage
     - 6N + 4 (52 for eight words, 10 for one)
     - 6N + 3
     - ``cmd_wptr_gray``, ``cmd_rptr_gray``
   * - One-word register read
     - 50 ns, from the edge that queues the read (the second after the
       header) to the seventh, where the reply pointer must reach the first
       stage
     - 9
     - 8
     - ``cmd_wptr_gray``, ``resp_wptr_gray``
   * - One-word buffer read
     - 50 ns, as for a register read
     - 11
     - 10
     - ``cmd_wptr_gray``, ``resp_wptr_gray``

The write count is the one derived for release 1.4. The first ``clk_la``
stage takes the closing entry's pointer at the first edge within one period
of its arrival, the ``clk_la`` side sees it one edge later, starts the held
writes on the next edge and launches the first on the edge after. Each
further write follows six cycles later, the last write's reply comes five
cycles after its launch, and the read pointer moves on the next edge. A read
is launched on the edge after the pointer has been seen, and its reply
pointer moves six cycles later, or eight for a buffer word. The worst phase
is the one in which the write pointer reaches the first ``clk_la`` stage just
after an edge, so that it is taken a whole period later. At the best phase it
is taken at once, one period sooner.

An access with P periods at the worst phase and a window W is therefore in
time at every phase while P periods, d1 and d2 fit in W. At no phase is it in
time once P - 1 periods alone exceed W. Between the two the outcome depends on
the phase between the clocks.

Margins under the bounds
~~~~~~~~~~~~~~~~~~~~~~~~

The margin of a count is W less P periods less d1 and d2, with d1 and d2 at
their bounds. The 2.0 bounds give d1 + d2 = 0.70 ns. For comparison, the
grade's bound of release 1.4 gives 1.33 ns, the 1.0 constraints' bound of
740.7 ps gives 1.48 ns, and the crossing delays of the 1.4 layout give
0.27 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Count
     - 666.6 ps, 2.0 bounds
     - 740.7 ps, 2.0 bounds
     - 740.7 ps, 1.4 grade bound
     - 740.7 ps, 1.0 bound
   * - Eight-word write
     - 4.64 ns
     - 0.78 ns
     - 0.15 ns
     - 0.002 ns
   * - One-word write
     - 32.63 ns
     - 31.89 ns
     - 31.26 ns
     - 31.11 ns
   * - One-word register read
     - 43.30 ns
     - 42.63 ns
     - 42.00 ns
     - 41.85 ns
   * - One-word buffer read
     - 41.97 ns
     - 41.15 ns
     - 40.52 ns
     - 40.37 ns

Only the eight-word write binds at the parts' periods. At 740.7 ps it leaves
40 - 52 x 0.7407 = 1.48 ns for d1 + d2. A margin of one whole ``clk_la`` period
at 740.7 ps, rather than the few picoseconds that the 1.0 bound holds, needs
d1 + d2 at most 0.74 ns, or 371 ps on each pointer, and 350 ps is that figure
rounded down. It leaves 0.78 ns at 740.7 ps and 4.64 ns at 666.6 ps, held by
the constraints of both parts and not by the layout alone.

The other counts have more than 30 ns to spare at both periods under any
bound up to one period, so they set no bound there. They set the slowest
periods instead, and ``resp_wptr_gray`` takes the same 350 ps so that the
read figures are the same in both parts. The testbench reads a register at
5.4 ns, where 9 x 5.4 ns leaves 1.40 ns for d1 + d2. The 2.0 bounds leave
0.70 ns of that, where the grade's bound of release 1.4 left 0.07 ns and the
1.0 constraints' bound would be 0.08 ns short.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Access
     - In time at every phase up to, 2.0
     - Release 1.4
     - In time at no phase above
   * - One-word register read
     - 5.47 ns
     - 5.40 ns
     - 6.25 ns
   * - One-word buffer read
     - 4.48 ns
     - 4.42 ns
     - 5.00 ns
   * - One-word write, confirmed
     - 3.93 ns
     - 3.86 ns
     - 4.45 ns
   * - Eight-word write, confirmed
     - 0.75 ns
     - 0.74 ns
     - 0.79 ns

The first two columns are W - d1 - d2 over P, rounded down. The last is W
over P - 1, rounded up, and holds for any crossing delays, so the bounds do
not move it. *Foraker-ELA interface* (Slow ``clk_la``) gives these figures.

Layout and resolution time
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 1.4 layout at SS, with its extracted wires, the 5% derates and the
first stage's setup, the three pointers take 147.3 ps (``cmd_wptr_gray``),
121.5 ps (``cmd_rptr_gray``) and 127.6 ps (``resp_wptr_gray``), so 350 ps
leaves each about 200 ps. Each path is a clock to output, an inverter and a
short wire, because every Gray register lies next to the first stage of its
synchronizer in the bridge. The 2.0 floorplan keeps the ring node and the
bridge together in the central region, beside the ring pins on the east
edge. On the layout of p1, at SS on the flow's extraction with the first
stage's setup, the three pointers take 130.9 ps (``cmd_wptr_gray``),
102.3 ps (``cmd_rptr_gray``) and 125.5 ps (``resp_wptr_gray``), about 220 to
250 ps inside their bounds, and sign-off run s18 meets every bound. On the 1.4
layout the crossings that keep one period take 138.9 ps
(``resp_rptr_gray``), 558.1 ps (``cmd_mem``, through the take logic to a
held-write register), 355.5 ps (``resp_mem``) and 125.8 ps
(``ring_side_ready``) of 666.6 ps. The command words could not take a
tighter bound without changing the take logic, and no count asks for one.

A bound acts on the path into the first stage and leaves the path between the
two stages an ordinary register path of the destination clock. The
synchronizer's resolution time is that clock's period less the path between
the stages, so the bound changes it only if it moves the first stage away
from the second. A bound close to the layout's own delay would pull the first
stage toward the Gray register. At 350 ps the path keeps about 200 ps of
slack, and the placer has no reason to move the stage. The 1.4 layout leaves
542.4 ps of resolution time on the command write pointer's synchronizer and
536.8 ps on the reply read pointer's at 666.6 ps, and about 9.9 ns on the two
synchronizers into ``clk_ring``. The resolution times of the 2.0 layout
are not read yet, and closure reads them.

The 350 ps bounds are fixed figures, not a share of the period, so the shift
mode keeps them too. Both constraint copies were read on the 1.4 synthesized
netlist in both modes. Every pattern of the ring bridge matches its
registers (4 for each pointer, 320 command words, 192 reply words and the
ready flag), no collection is empty, and every path of each crossing is
timed against its bound.

RTL of release 2.0
------------------

The 2.0 RTL is the 1.5 RTL, the locked 1.0 RTL with the 1.1, 1.4 and 1.5
patches, with ``rect/rtl.patch`` on top. The patch moves the sequencer's four limit
compares into a module of their own, ``ela_limit_compare``, a log-depth tree
of the same function as the trees that the 1.3 ECO built in the netlist.
Each bit gives a greater term (count 1, limit 0) and a greater-or-equal
term, and each level merges pairs, the high half deciding unless its bits
are equal, so a 32-bit compare takes five levels where ``count >= limit``
left synthesis a chain. The flags stay registered one cycle after the
counts, and no register of the 1.5 RTL changes name or behaviour. No other
change was needed: the first full pass met the grade with the rest of the
RTL as it is.

Three proofs hold the RTL and its layout, each in make and in CI. The two
of the project's own making are seen to fail on a planted fault, and the
third is the netlist check of every release.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Proof
     - What it shows
     - Planted fault
   * - ``make rect-compare-proof``
     - ``ela_limit_compare`` equals ``count >= limit`` for every pair of
       32-bit inputs, proved by z3
     - one merge term wrong (``make rect-compare-proof-bad``)
   * - ``make rect-rtl-equivalence``
     - the whole 2.0 RTL equals the 1.5 RTL, with every register paired to
       the one of its own name
     - the same wrong term in a copy of the 2.0 RTL
       (``make rect-rtl-equivalence-bad``)
   * - ``make rect-equivalence``
     - the routed 2.0 netlist equals the 2.0 RTL in ``func``, with scan held
       off
     -

The first synthesis of the 2.0 RTL has 55,872 standard cells beside the 16
macros, against 55,612 for the 1.4 RTL, with ``CMP_PER_PORT`` at 8, its
maximum, so the trees and the 2.0 constraints add 260 cells.

The 1.5 testbench runs unchanged on the 2.0 RTL, under sign-off's
function checks with the 2.0 configuration (design, bench, coverage and
mutants) and in make's runs (``make rect-bench``), which bind the DR-27 and
DR-28 assertions. The mutant draw is over the 2.0 RTL. The trees bring sites
that no run can reach, since a greater term of bits 20 and up changes a flag
only after more than 2^20 counted events (review P-4). A mutant that
survives in ``ela_limit_compare`` is listed with the compare proof as its
test, and neither the draw nor the design is changed to remove it.

Budgets of release 2.0
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Budget
     - Size or margin
     - Derivation
   * - Outline
     - 293.76 x 194.40 um
     - 61% of the routed cells and macros over the rectangle, on the 4.32 um
       width step, at the L's height (Outline of release 2.0)
   * - Utilization band
     - 60.54% to 61.44%
     - half of one width step (839.8 um2 of core) either side of 61%
   * - West front-end
     - 60 um
     - as on the L; its 4,600 um2 of cells at about 40% need 59 um over the
       full height
   * - Pair pitch and channel
     - 45.792 and 12.024 um
     - the L's pair, with both pin columns on M5 tracks
   * - Corridor
     - 26.40 um, 309 free M6 tracks
     - the height left by two 84 um rows
   * - Central region
     - 50.58 um
     - what the rows leave of the width, about 30% dense at global route
   * - Port band
     - 24.3 um, 284 free M6 tracks
     - an eighth of the west edge, for an 81-bit bus and 8 events
   * - ``clk_la`` insertion at SS
     - 380 ps, about 340 ps estimated
     - 341 um of path to the farthest sink, against 295 um and 300.7 ps on
       the L
   * - ``clk_la`` skew
     - 60 ps
     - the requirement, built to 30 ps by the tree builder
   * - Port registers
     - 33.3 ps from their mean arrival
     - 5% of 666.6 ps
   * - Scan input to first flop
     - about 150 ps at SS
     - half of 666.6 ps, less the 20% input share, the 22 ps uncertainty
       and the flop's setup
   * - Ring pointer crossings
     - 350 ps
     - the eight-word write with one ``clk_la`` period to spare at 740.7 ps
       (Crossing bounds of release 2.0)
   * - Trigger path
     - 6 edges, 5 used
     - one transport register a port for about 190 to 250 um
   * - Static IR drop
     - 15.75 mV (2.5%)
     - the requirement, with 2 mW a SRAM, judged by sign-off

Placement trials of release 2.0
-------------------------------

Five trials (t1 to t5) placed the 1.4 netlist on the rectangle at 666.6 ps
before the 2.0 RTL was ready. They fixed the macro order (Floorplan of
release 2.0), dropped fences, and moved the scan pins over their chains
(Scan of release 2.0). The last trial met timing at global route by
+11.0 ps and routed with no marker. Their record is *Runs t1 to t5*.

First full pass of release 2.0
------------------------------

Run p1 is ``make rect`` on the 2.0 RTL, from synthesis to GDS in 4.6
minutes. Placement met 666.6 ps at SS by +30.8 ps, well within the 5% of
the period (-33 ps) that the first pass allows, with no global-route
overflow. The flow's own extraction of the routed block reads +18.1 ps of
setup at SS and +10.1 ps of hold after the ECO step, and the router left
no marker. *Run p1* gives the flow's figures and the project's own checks.

Both sign-off configurations ran on the layout of p1, ``foraker_ela_rect_1500``
(run s18) and ``foraker_ela_rect`` (run s19), each judged as it stands.

Figures of the first full pass
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - p1 at 666.6 ps
     - Source
   * - Setup at SS in ``func``
     - >= +6 ps
     - +22.0 ps (flow +18.1)
     - s18
   * - Hold at SS and FF
     - >= 0
     - +20.4, +9.1 ps
     - s18
   * - Scan shift at SS, setup
     - >= 0
     - +175.4 ps
     - s18
   * - Port registers from their mean arrival
     - 33.3 ps
     - 12.4 ps (flow's figures 9.5 ps)
     - s18, block figures
   * - ``clk_la`` skew, insertion at SS
     - 60, 380 ps
     - 42.2, 308.6 ps
     - block figures
   * - ``clk_la`` skew, insertion at FF
     - none
     - 27.3, 196.6 ps
     - block figures
   * - ``clk_ring`` skew, insertion at SS
     - none
     - 7.3, 142.1 ps
     - block figures
   * - Minimum ``clk_la`` period of the slow model
     - 666.6 ps
     - 661.4 ps
     - make rect-model-period
   * - Utilization, cells and macros over the core
     - 60.54% to 61.44%
     - 61.04%
     - block figures
   * - SLVT share
     - 32%
     - 9.02%
     - block figures
   * - Static IR drop, 2 mW a SRAM
     - 2.5%
     - 1.32% (9.2 mV)
     - s18
   * - Power on the workload at TT
     - none
     - 140.0 mW
     - s18
   * - Rules 1, 2, 3
     - 0 each
     - 0, 0, 0
     - make rect-rule-report
   * - Router markers, DRC
     - 0
     - 0, pass
     - p1, s18
   * - Loadless drivers
     - 0
     - 3
     - make rect-loadless-drivers

The block has 65,920 placed cells, 12,388 um2 of standard cells and
22,472 um2 of macros. ``clk_la`` reaches its 20,827 sinks with 308.6 ps of
insertion at SS, 32 ps below the estimate of about 340 ps.

Run s18 passed every check of the grade's configuration except
``record``, which compares a run's figures with the configuration's rows in
``runs/signoff.csv`` and finds none at its first run. Run s19, the
1.35 GHz configuration with ``--record``, gave SIGNOFF PASS (28 passed)
with +62.2 ps of setup at 740.7 ps, and run s20, the grade's configuration
again with ``--record``, gave SIGNOFF PASS (28 passed) with the figures of
s18. Neither configuration lists faults, frozen bounds or views yet, so the
release bars are not applied. The runs are in *Sign-off runs s18 to s20*. The project's own checks passed on the layout
of p1 but the loadless-driver check, which finds three inverters that the
placement repair leaves without a load, a fault of the flow that closure
removes.

RTL freeze of release 2.0
-------------------------

The 2.0 RTL is frozen at commit 3c7828c (``rect/rtl.patch``). A later RTL
change needs a reason from a report, a review or a failing test. The first
full pass measured 12,388 um2 of routed standard cells, which at 61% with
the macros gives a width of 293.97 um, 68 steps of 4.32 um, so the outline
stays 293.76 by 194.40 um. The die area is 57,106.9 um2, the rectangle's
bounding box, and it joins the 2.0 limits as the goal on
``die_area_um2``. ``rect/floorplan.py`` sizes the outline from the area of
p1, and the rebuilt layout is that of p1 to the byte.

Second full pass of release 2.0
-------------------------------

The 1.5 fix (DR-29) changes the ring node after the RTL freeze, for the
reason of a failing test, and the 1.5 shift constraints change ``shift``
alone. Both enter the 2.0 sources as patches ahead of the 2.0 patches, so
the 2.0 RTL stays the 1.5 RTL with the compare trees. The second full pass
p2 is ``make rect`` on these sources, with the outline, pins, floorplan and
scripts of p1 (run record *Run p2*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at 666.6 ps
     - Limit
     - p1
     - p2
   * - Setup at SS, the flow after the ECO step
     - >= 0
     - +18.1 ps
     - +33.0 ps
   * - Setup at SS, sign-off
     - >= 0
     - +22.0 ps (s18)
     - +27.7 ps (s24)
   * - Hold at SS and FF, sign-off
     - >= 0
     - +20.4, +9.1 ps
     - +23.4, +10.1 ps
   * - ``clk_la`` skew and insertion at SS
     - 60, 380 ps
     - 42.2, 308.6 ps
     - 55.8, 335.2 ps
   * - Minimum ``clk_la`` period of the slow model
     - 666.6 ps
     - 661.4 ps
     - 648.6 ps
   * - Utilization
     - 60.54 to 61.44%
     - 61.04%
     - 61.07%
   * - Router markers, rules 1 to 3
     - 0
     - 0; 0, 0, 0
     - 0; 0, 0, 0
   * - Loadless drivers
     - 0
     - 3
     - 2

The area stays within the band, so the outline is unchanged. The skew rose
by 13.6 ps on the new placement, still 4.2 ps inside its limit, which
closure watches. Sign-off gave SIGNOFF PASS on p2 at both grades, without the
release bars, with every scan link timed in ``shift``: run s24 at 666.6 ps
(+27.7 ps of setup at SS, hold +23.4 ps at SS and +10.1 ps at FF, shift
+149.2 ps, IR drop 1.14%, 139.9 mW) and run s25 at 740.7 ps (+49.9 ps,
shift +217.3 ps, 1.03%, 129.4 mW).
