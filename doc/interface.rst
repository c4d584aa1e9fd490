=======================
Foraker-ELA interface
=======================

``foraker_ela`` watches eight observation ports, raises requests on sixteen
outbound channels, takes events from sixteen inbound channels, and is
configured and read over a register ring. This document gives everything
that you can see at its ports and registers, fully enough to verify the block
from it. The design behind it is described in *Foraker-ELA specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 28 7 8 12 45

   * - Port
     - Dir
     - Width
     - Clock
     - Timing and use
   * - ``clk_la``
     - in
     - 1
     -
     - 740.7 ps (1.35 GHz) in ``func``, or 666.6 ps (1.5 GHz) in the
       1.5 GHz part of releases 1.2 to 1.5, and 10 ns in ``shift``
   * - ``clk_ring``
     - in
     - 1
     -
     - 10 ns, asynchronous to ``clk_la``
   * - ``rst_la_n``, ``rst_ring_n``
     - in
     - 1 each
     - async
     - active low, asserted asynchronously, see Resets
   * - ``obs0_valid`` .. ``obs7_valid``
     - in
     - 1
     - ``clk_la``
     - 330 ps input delay
   * - ``obs0_tag`` .. ``obs7_tag``
     - in
     - 8
     - ``clk_la``
     - 330 ps input delay
   * - ``obs0_data`` .. ``obs7_data``
     - in
     - 64
     - ``clk_la``
     - 330 ps input delay
   * - ``chan_out_req``
     - out
     - 16
     - ``clk_la``
     - 370 ps output delay, driven from a register
   * - ``chan_out_ack``
     - in
     - 16
     - async
     - synchronized by two flops
   * - ``chan_in_req``
     - in
     - 16
     - async
     - synchronized by two flops
   * - ``chan_in_ack``
     - out
     - 16
     - async
     - driven from a register, delay to the pin bounded by one ``clk_la``
       period
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``clk_ring``
     - 4 ns input delay
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``clk_ring``
     - 4 ns output delay
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``, held at 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     -
     - chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, chains 0 to
       19 on ``clk_la`` and 20 on ``clk_ring``

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output as
loaded with 5 fF, in both modes. Observation port ``p`` owns the pins
``obs<p>_*``, and channel ``c`` owns bit ``c`` of each ``chan_*`` bus. The
top parameters are ``CMP_PER_PORT`` (comparators per port, 2 to 8, default 8)
and ``NODE_ID`` (the 4-bit ring node ID, default 0).

Observation ports and comparators
=================================

A port delivers one sample at every ``clk_la`` edge at which its ``valid`` is
high. The tag and data of a cycle with ``valid`` low are ignored. Comparator
``c`` of port ``p`` evaluates each sample as follows, where ``match_raw`` is
the masked compare of data and tag:

.. code-block:: text

   match_raw = ((data & mask) == (value & mask))
             & ((tag & tag_mask) == (tag_value & tag_mask))
   level     = valid & (invert ? !match_raw : match_raw)
   hit       = enable & (rise ? (level & !level_prev) : level)

``level_prev`` is the level of the previous valid sample of that port. Every
valid sample updates it, also while ``enable`` is 0, and a cycle with
``valid`` low does not. Only a ``clk_la`` reset clears it, not a START. A
comparator with ``mask`` and ``tag_mask`` both 0 matches every valid sample.

Several comparators of one port can hit on the same sample. Every hit is
reported, in the event bits and in the entry's hit bits, and none has
priority. Comparator ``c`` of port ``p`` drives event bit ``8p + c``. The
event bits and hit bits of comparators at or above ``CMP_PER_PORT`` are 0.

Cross-trigger matrix and channels
=================================

Events
------

Every ``clk_la`` cycle has an 80-bit event vector. Bits 0 to 63 are the
comparator hits of that cycle's samples, and bits 64 to 79 are the events of
inbound channels 0 to 15. Outbound channel ``k`` fires in a cycle when the
event vector and its 80-bit mask share a set bit.

Outbound channels
-----------------

Each outbound channel runs a four-phase handshake. The channel is idle,
requesting (``chan_out_req`` high, waiting for ``chan_out_ack`` high), or
releasing (``chan_out_req`` low, waiting for ``chan_out_ack`` low). It sees
the acknowledge through its two-flop synchronizer.

- An idle channel whose synchronized acknowledge is low raises
  ``chan_out_req`` when it fires, or when it holds a pending event.
- A channel that fires while it cannot start a request (requesting,
  releasing, or idle with the acknowledge still high) holds one pending
  event. Further events merge into it, so a busy channel raises at most one
  more request, however many events arrive.
- A requesting channel lowers ``chan_out_req`` once its synchronized
  acknowledge is high, and then releases.
- A releasing channel becomes idle once its synchronized acknowledge is low.
  If it holds a pending event, or fires in that cycle, it raises
  ``chan_out_req`` at once instead.
- After reset a channel raises no request until its acknowledge is low.

For example, take a partner that changes ``chan_out_ack`` 20 ``clk_la``
cycles after each edge of ``chan_out_req``, so that the first synchronizer
stage takes the new level 21 edges after the request edge. A request that
rises at edge ``e`` falls at ``e + 23``, and a pending event raises the next
request at ``e + 46``.

The partner raises ``chan_out_ack`` only after ``chan_out_req`` has risen and
lowers it only after ``chan_out_req`` has fallen, each within 100 ns.

Inbound channels
----------------

The partner raises ``chan_in_req`` only while ``chan_in_ack`` is low, holds it
until ``chan_in_ack`` is high, and then lowers it within 100 ns. Outside
reset, ``chan_in_ack`` follows the synchronized request. A rising edge of the
synchronized request is one event on bit ``64 + c`` of the event vector for
one cycle. During a ``clk_la`` reset ``chan_in_ack`` is 0, and a request that
is still high when the reset ends counts as a new event.

Sequencer
=========

The sequencer has a run status (idle, running, stopped), a state from 0 to 3,
and the flags armed and triggered. The status is idle after a ``clk_la``
reset. Rules are evaluated every ``clk_la`` cycle while the status is
running, whether or not any port has a valid sample, except in the cycle in
which a command is applied.

Commands
--------

You write the commands to ``SEQ_CTRL``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Command
     - Effect
   * - START (bit 0)
     - Status running, state 0, armed and triggered cleared, counters and
       their flags cleared, and every capture unit's pointer and status
       cleared. Configuration and capture enables are kept. A START while
       running restarts the run.
   * - STOP (bit 1)
     - Status stopped, from any status, idle included.
   * - both bits
     - START.

A command is applied in one ``clk_la`` cycle, the command cycle, and takes
effect at the edge that ends it. In that cycle no rule is evaluated, so no
counter advances, and no sample is written. The sample of the command cycle
is the one whose decisions fall in it, which its port captured four edges
before the edge that ends the command cycle (see Latencies). A START during a
run, or a STOP, costs that one sample on every port. Samples of earlier
cycles belong to the old run. After a START during a run the last of them can
still be written at the old write pointer, the entries of the old run are
kept, and the writes of the new run start at entry 0 with the samples from
the cycle after the command cycle on. A read of ``SEQ_CTRL`` returns 0 with
the status 0x0001.

Rules
-----

Each state ``s`` has two rules ``r`` (0 and 1), each with an 80-bit event mask
and a 16-bit rule word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - next state
   * - [2]
     - goto
   * - [3]
     - arm
   * - [4]
     - trigger
   * - [5]
     - stop
   * - [6]
     - all-mode
   * - [7]
     - counter condition enable
   * - [9:8]
     - counter condition select
   * - [10]
     - counter increment
   * - [11]
     - counter clear
   * - [13:12]
     - counter action select
   * - [14]
     - reads 0, writes ignored
   * - [15]
     - rule enable

.. code-block:: text

   term  = all_mode ? &(events | ~mask) : |(events & mask)
   fires = running & rule_enable & term
         & (!condition_enable | counter_flag[condition_select])

In all-mode a mask of 0 is always true. Only the two rules of the current
state are evaluated. Their actions combine as follows.

- Goto moves to the next state for the following cycle. When both rules fire
  with goto, rule 0 wins.
- Arm sets armed. Trigger sets armed, and the first trigger of a run sets
  triggered and marks that cycle as the trigger cycle. Later triggers of the
  run have no effect beyond arming. Nothing clears armed or triggered during
  a run. Only a START or a ``clk_la`` reset does.
- Stop sets the status to stopped after this cycle.
- Increment and clear act on the counter that the action select names. When
  a clear and an increment meet on one counter, from one rule or both, the
  clear wins. When both rules increment one counter, it advances by 1.

Counters
--------

The four counters are 32 bits wide and wrap at 2^32. Each has a 32-bit limit.
``counter_flag[i]`` is a register that takes ``count[i] >= limit[i]`` every
cycle. A count that reaches its limit through the rules of cycle ``c``
therefore first satisfies a counter condition in cycle ``c + 2``. START clears
the counts and the flags.

Write decision
--------------

A sample is written to its port's buffer when it is valid, its port's capture
enable is set, the status was running before that cycle's rules, no command
is applied in that cycle, and armed is set after the rules. The sample whose
rule arms or triggers is therefore written, and so is the sample whose rule
stops the run.

Capture
=======

Each port has a circular buffer of 512 entries of 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [127:64]
     - sample data
   * - [63:56]
     - tag
   * - [55:48]
     - hits, bit ``48 + c`` for comparator ``c``
   * - [47:0]
     - timestamp

The timestamp counts ``clk_la`` edges and wraps at 2^48. An entry carries the
count at the edge that captured its sample at the port, the same reference
for every port. After a ``clk_la`` reset the first edge at which a port can
take a sample counts 1. That is the fifth ``clk_la`` edge after ``rst_la_n``
rises, or the sixth when the rise falls within the recovery window of the
first reset stage. The release is synchronized, so that edge is known only
to within one cycle. Compare timestamps with each other rather than with the
reset.

Each written sample takes the entry at the port's write pointer, and the
pointer advances modulo 512. The wrapped flag is set when the pointer wraps
from 511 to 0. In the trigger cycle, every port sets trigger valid and takes
as its trigger index the entry that its sample of that cycle takes, or, if
that sample is not written, the entry that its next written sample will take.
This holds for a port whose capture enable is 0 too, because the enable only
gates writes. Trigger written is set when the entry named by the trigger
index has been written since the trigger cycle, by the sample of that cycle
or by a later one. Trigger overwritten is set when that entry is written for
the second time, counting the writes from the trigger cycle on. With a
written trigger sample this is the 512th write after it, and without one the
513th. START and a ``clk_la`` reset clear both bits. After a wrap the oldest
entry is the one at the write pointer.

The trigger entry holds the port's first sample written from the trigger
cycle on only while trigger written is 1 and trigger overwritten is 0. While
trigger written is 0 the entry holds data from before the trigger, or data
that was never written. The bit matters for a port with no written sample in
the trigger cycle. With no written sample after the trigger, and with exactly
512, such a port can end with the same write pointer, trigger index, wrapped
and trigger valid, and only trigger written tells the two apart.

The buffers can be read over the ring only while the status is not running,
and they cannot be written over the ring. A ``clk_la`` reset clears the
pointers and the capture status but keeps the buffer contents. An entry that
has never been written reads as unknown.

Register map
============

Registers are 16-bit words at 16-bit word addresses. A field wider than 16
bits is split over consecutive addresses, lowest bits at the lowest address.
An address that the map does not list answers with the address-error status,
reads return 0, and writes change nothing. A write to a read-only address
also answers with address error. Every writable register can be read back.
Bits that the tables do not name read 0, and writes to them are ignored.
All registers reset to 0 on a ``clk_la`` reset, except the capture enables,
which reset to 1.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Address
     - Content
     - Access
   * - ``0x0000 + (8p + c) * 16 + w``
     - comparator ``c`` of port ``p`` (see below), address error for ``c``
       at or above ``CMP_PER_PORT``
     - RW
   * - ``0x0400 + 8k + w``
     - mask of outbound channel ``k``, ``w`` 0 to 4 for bits ``16w + 15`` to
       ``16w``, address error for ``w`` 5 to 7
     - RW
   * - ``0x0480``
     - ``SEQ_CTRL``, bit 0 START, bit 1 STOP, other bits ignored
     - W, reads 0
   * - ``0x0481``
     - ``SEQ_STATUS``
     - R
   * - ``0x0488 + 2i + h``
     - limit of counter ``i``, ``h`` 0 for the low half, 1 for the high half
     - RW
   * - ``0x0490 + 2i + h``
     - value of counter ``i``, halves as for the limit
     - R
   * - ``0x04A0 + (2s + r) * 8 + w``
     - rule ``r`` of state ``s``, ``w`` 0 to 4 the event mask, ``w`` 5 the
       rule word, address error for ``w`` 6 and 7
     - RW
   * - ``0x0500 + 8p + w``
     - capture status of port ``p``, see below
     - R, RW
   * - ``0x8000 + 4096p + 8e + w``
     - word ``w`` (bits ``16w + 15`` to ``16w``) of entry ``e`` of port ``p``,
       address error on a write
     - R

Comparator words
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``w``
     - Content
   * - 0 to 3
     - ``value``, bits ``16w + 15`` to ``16w``
   * - 4 to 7
     - ``mask``, bits ``16(w - 4) + 15`` to ``16(w - 4)``
   * - 8
     - ``tag_mask`` in [15:8], ``tag_value`` in [7:0]
   * - 9
     - ``rise`` in [2], ``invert`` in [1], ``enable`` in [0], [15:3] read 0
   * - 10 to 15
     - address error

Sequencer status
----------------

``SEQ_STATUS`` holds the run status in [1:0] (0 idle, 1 running, 2 stopped),
the state in [3:2], armed in [4] and triggered in [5]. Bits 15 to 6 are 0.

Capture status
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - ``w``
     - Content
     - Access
   * - 0
     - write pointer in [8:0]
     - R
   * - 1
     - trigger index in [8:0]
     - R
   * - 2
     - trigger written in [3], trigger overwritten in [2], trigger valid in
       [1], wrapped in [0]
     - R
   * - 3
     - capture enable in [0]
     - RW
   * - 4 to 7
     - address error
     -

Ring packets
============

The ring carries 16-bit words with a valid bit, one word per ``clk_ring``
cycle. A packet is a run of consecutive valid words, followed by at least one
cycle with ``ring_in_valid`` low. The data of a cycle with valid low is
ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - 0
     - header: command in [15:12] (1 write, 2 read), node ID in [11:8], ``N``
       in [7:0] (1 to 255)
   * - 1
     - word address ``A`` of the first access
   * - 2 to ``N + 1``
     - write data for ``A`` to ``A + N - 1``, or read slots
   * - ``N + 2``
     - status slot

A packet is therefore ``N + 3`` words long. The sender fills the read slots
and the status slot with any value, usually 0. Access ``i`` of a packet goes
to address ``A + i`` modulo 2^16.

Node behaviour
--------------

The node passes every word through a fixed path. A word that it samples at
``clk_ring`` edge ``n`` is driven onto ``ring_out`` from edge ``n + 7``, so the
next node samples it at edge ``n + 8``. The node never inserts or removes a
word, so packets keep their order and spacing. The one exception is the time
after its own reset (see Resets).

The node acts on a packet only when the command is 1 or 2, the node ID equals
``NODE_ID``, ``N`` is at least 1, and the run of valid words is exactly
``N + 3`` long. Any other packet passes unchanged. A read slot of a packet
that turns out to be too short or too long may already have been filled, and
no status is written into it.

- A write is answered by the node itself. It checks each write address
  against its own copy of the writable register map and fills the status
  slot as soon as the run has ended with the right length. Each data word
  enters the command queue as it arrives, and a closing entry after the run
  commits the packet's writes, or cancels them if the run was cut or had the
  wrong length. The writes are made in address order and only on commit, so
  a packet that is not acted on writes nothing. When the status has no
  bit 3, every write of the packet has been made before the status word
  leaves ``ring_out``. A word whose address is in error is not written, and
  the other words of the packet are.
- A write with ``N`` above 8 writes nothing. A write that finds the command
  queue full at any of its words writes nothing either. The queue holds 8
  entries, and a write that reaches the node while none of its earlier
  accesses is pending never finds it full.
- A read issues its accesses as the packet arrives, and fills each slot with
  the data of its address as it passes. A slot whose access failed, or whose
  data is not back in time, is filled with 0. Each reply carries the number
  of its packet, so data that comes back late is discarded and never fills
  another packet's slot.
- The status slot of every packet that the node acts on is overwritten with
  the status word. Each error bit is the OR over all accesses of the packet,
  except that bit 2 counts only buffer reads whose replies are back in time.
  The node checks each read address against its own copy of the readable
  map, so bit 1 of a read does not depend on when its reply comes back.

From release 1.4 this behaviour holds at every ``clk_la`` period from 666.6 ps
to 10 ns, with ``clk_ring`` at 10 ns and any phase between the two clocks. No
read slot ever holds the data of another address, under any status. A status
without bit 3 means that every access that bits 1, 2 and 4 do not name was
made in time: each such read slot holds the data of its own address, and each
such write was made before the status word left ``ring_out``. Otherwise bit 3
is set, and a slot that was not filled in time holds 0. At 666.6 and 740.7 ps
every reply is word for word that of release 1.3, except that from release 1.5
a read of an unmapped address whose reply is late carries bit 1 (see Erratum
of release 1.4).

As ``clk_la`` slows, more packets get bit 3, and above 6.25 ns no access is
made in time (see Slow ``clk_la`` below).

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Name
     - Set when
   * - 0
     - done
     - always, in every status word the node writes
   * - 1
     - address error
     - an address is not in the map, is written but read-only, or a write
       has ``N`` above 8
   * - 2
     - buffer busy
     - a buffer word is read while the status is running, and its reply is
       back in time
   * - 3
     - not ready in time
     - a read's data was not back when its slot left the node, a write
       arrived while more than two commands of earlier packets were still
       in the command queue (its writes are still made, possibly after the
       status word has left), a write found the command queue full, or,
       from release 1.4, the node could not confirm before the status word
       left that every write of the packet was made
   * - 4
     - ``clk_la`` in reset
     - the ``clk_la`` domain was in reset, and the packet had no effect

Bits 15 to 5 are 0. Bit 0 is set in every status word, also when an error
bit is set, so the node answers with these words:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Outcome
   * - 0x0001
     - every access was made
   * - 0x0003
     - an address error, and that access was not made. A write with ``N``
       above 8 writes nothing and answers 0x0003, or 0x000B when it arrives
       behind more than two queued commands.
   * - 0x0005
     - a buffer read while the status is running, with data 0
   * - 0x0009
     - not ready in time. For a write that found the command queue full,
       nothing is written and bit 1 is not reported.
   * - 0x0011
     - the ``clk_la`` domain was in reset, and nothing else is reported

Bits 1 to 3 can combine, for example 0x000B for an address error in a
write queued behind earlier commands. At the specified ``clk_la`` periods a
packet with ``N = 1`` that the node receives while none of its earlier
accesses is pending always gets its status without bit 3. At slow periods
it can get bit 3 (see Slow ``clk_la``). A packet sent before the status of an
earlier packet to the same node has returned can find its accesses queued
behind the earlier ones, and can get bit 3. A packet with ``N = 0`` passes
unchanged.

A packet for this node that is cut after its header, or after its address
word, passes unchanged and has no effect. A packet that follows it after one
idle cycle or more is served as it would be after a longer gap, for reads and
writes of every ``N``.

With no idle cycle between them, the two form one run, and the node judges it
by its first header alone (see Ring packets). When the run is not ``N + 3``
words long for that header, it passes with no status word, and nothing of the
second packet is read or written. The slots of a read header that fall inside
the run are still filled as in a read, with the data of that header's
addresses. When the run is exactly ``N + 3`` words long, it is served as the
first header's packet, so the words of the second packet become its slots or
its write data. For example, with 0xA010 to 0xA012 at 0x0010 to 0x0012:

.. code-block:: text

   ring_in    2001 0010 2001 0000 0000 0000
   ring_out   2001 0010 a010 0000 0000 0000

   ring_in    2003 0010 2001 0000 0000 0000
   ring_out   2003 0010 a010 a011 a012 0001

Slow ``clk_la``
~~~~~~~~~~~~~~~

A packet's accesses must be made within a fixed number of ``clk_ring``
cycles, while the ``clk_la`` side needs a fixed number of its own cycles for
them. Slowing ``clk_la`` therefore turns more answers into bit 3, and above
the periods below no answer comes in time at all. The table holds for a
packet that reaches an idle node, with ``clk_ring`` at 10 ns. Up to the
first period the packet is answered in time at every phase between the
clocks. Between that period and the last column the outcome depends on the
phase, which moves from packet to packet, so a packet sent again can be
answered. Above the last column the packet always gets bit 3, however often
you send it. You can change the ``clk_la`` period between 666.6 ps and 10 ns
between packets, while none of this node's accesses is pending, provided the clock
has no glitch. The columns hold for a packet during which the period does
not change.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Packet
     - In time at every phase up to, releases 1.4 and 1.5
     - Release 2.0
     - In time at no phase above
   * - One-word register read
     - 5.40 ns
     - 5.47 ns
     - 6.25 ns
   * - One-word buffer read
     - 4.42 ns
     - 4.48 ns
     - 5.00 ns
   * - One-word write, confirmed
     - 3.86 ns
     - 3.93 ns
     - 4.45 ns
   * - Eight-word write, confirmed
     - 0.74 ns
     - 0.75 ns
     - 0.79 ns

A packet is answered in time, or its writes confirmed, when its status has
no bit 3. A write of ``N`` words is confirmed at every phase while ``6N + 4``
``clk_la`` periods and the two crossing delays of the bridge fit in 40 ns,
and at no phase once ``6N + 3`` periods exceed 40 ns. The crossing delays
are at most 0.70 ns together in release 2.0 and 1.33 ns in releases 1.4 and
1.5, whose ECO changes no net of the bridge. The cycle counts are the same
in these releases, and release 2.0 only bounds the crossings more tightly,
so its figures lie a little above those of releases 1.4 and 1.5. The last column does not depend on the crossings. A read of
several words is answered in full at every phase up to 1.66 ns for
register words and 1.25 ns for buffer words, whatever its length, because
the ``clk_la`` side serves one register word every six cycles, or one buffer
word every eight, while the ring brings one every ``clk_ring`` cycle.

Above the last column, sending a packet again does not help:

- No read is answered in time above 6.25 ns (5.00 ns for a buffer word).
  Every slot then holds 0 under bit 3, so the block cannot be read over the
  ring at such a period.
- No one-word write is confirmed above 4.45 ns, and no eight-word write above
  0.79 ns. Bit 3 does not tell you whether the writes were made, because a
  write that found the command queue full gets the same status. Read the
  register back at a period where reads are answered to see whether it was.

To read the block, or to check a write by reading it back, run ``clk_la`` at
5.40 ns or faster (4.42 ns for a buffer word), or at 1.66 ns or faster for
longer register reads (1.25 ns for buffer words). In release 2.0 the first
two figures are 5.47 and 4.48 ns.

Erratum of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.4 the node takes bit 1 of a read only from a reply that
fills its slot. A read of an address outside the map whose reply is late is
answered without bit 1, as if only its timing had failed. With ``clk_la`` at
10 ns, a one-word read of 0x0482, 0x0540, 0x7FFF or 0x000C on an idle node
answers 0x0009 instead of 0x000B. Longer reads lose the bit at shorter
periods, once their replies fall behind the ring. In these releases, treat a
read status with bit 3 as saying nothing about bit 1. Writes are not
affected, since the node checks their addresses itself.

Erratum of releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.3 the behaviour above holds only for a short enough
``clk_la`` period, with ``clk_ring`` at 10 ns. Both bounds lie well above the
specified 740.7 and 666.6 ps.

The rule that every write of a packet without bit 3 has been made before its
status word leaves ``ring_out`` holds for a ``clk_la`` period shorter than
1.2 ns. The status word leaves six ``clk_ring`` periods (60 ns) after the run
ends. The closing entry crosses to ``clk_la`` in one to two periods, the first
write reaches the register bus two cycles later, each further write follows
six cycles after the one before, and a write has taken effect four cycles
after its bus cycle. The last write of an eight-word packet thus takes effect
up to 50 ``clk_la`` periods after the run ends, which must be less than 60 ns.
These releases decide the status as the run ends and do not wait for the
writes, so a slower ``clk_la`` gives a status without bit 3 for writes that
are made after it has left.

Reads are exact only for a ``clk_la`` period shorter than 1.66 ns for
register words and 1.25 ns for buffer words. A read takes six ``clk_la``
cycles on the register bus, or eight for a buffer word, so at a longer
period the ``clk_la`` side falls behind the ring, and after a long read up
to 15 replies can still be queued. They can outlive the two-bit packet number and fill a
slot of a later packet, under a status of 0x0001. At 3.0 ns, for example, a
read of 255 buffer words followed by four one-word reads one idle cycle
apart returns a buffer word of the long read in the fourth. In these releases
read a register back before you rely on a write to it, and use no read data
taken at a ``clk_la`` period above 1.25 ns.

Erratum of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 differs from the above for a read packet that follows a header
cut after one word after exactly one idle cycle. The reply of the read's
first address is back before the cut header has left the node, and it is
discarded. The read is answered with bit 3 set (0x0009 when nothing else is
reported). With ``N = 1`` its slot holds 0. With a larger ``N`` each later
reply moves up one slot, so slot ``i`` holds the word at ``A + i + 1`` and the
last slot holds 0. Unlike a late reply elsewhere, a slot here can hold the
data of another address. For release 1.0, use no read data under a status
with bit 3, and send the read again. A write in that place is served
normally, and so is a packet behind a packet cut after its address word, or
any packet that follows after two or more idle cycles. For example, with
0xB000 at 0x0400 and 0xA002 at 0x0489, and one idle cycle (``-``) after each
cut header:

.. code-block:: text

   ring_in    2001  -  2001 0400 0000 0000
   ring_out   2001  -  2001 0400 0000 0009

   ring_in    2001  -  2002 0488 0000 0000 0000
   ring_out   2001  -  2002 0488 a002 0000 0009

Latencies
=========

Edges are ``clk_la`` edges unless noted. A sample driven onto the pins after
edge 0 is captured at edge 1. For an asynchronous input, edge ``a`` is the
first edge at which the first synchronizer stage samples the new level, so a
level driven during cycle ``C`` with the stage's setup met gives
``a = C + 1``.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - From
     - To
     - Edge
   * - Sample captured at edge 1, firing channel ``k``
     - ``chan_out_req[k]`` of an idle channel rises
     - 5
   * - Sample captured at edge 1
     - sequencer state and decisions for that sample
     - 5
   * - ``chan_in_req[c]`` rises, sampled at ``a``
     - ``chan_in_ack[c]`` rises, and the one-cycle event is registered
     - ``a + 2``
   * - ``chan_in_req[c]`` rises, sampled at ``a``
     - event bit ``64 + c`` in the event register
     - ``a + 3``
   * - ``chan_in_req[c]`` rises, sampled at ``a``
     - ``chan_out_req`` of an idle channel that selects bit ``64 + c`` rises,
       and the sequencer state and decisions for that event
     - ``a + 4``
   * - ``chan_in_req[c]`` falls, sampled at ``a``
     - ``chan_in_ack[c]`` falls
     - ``a + 2``
   * - ``chan_out_ack[k]`` rises, sampled at ``a``
     - ``chan_out_req[k]`` falls
     - ``a + 2``
   * - ``chan_out_ack[k]`` falls, sampled at ``a``
     - channel ``k`` idle, or a pending event raises ``chan_out_req[k]``
     - ``a + 2``
   * - ``ring_in`` word sampled at ``clk_ring`` edge ``n``
     - same word sampled by the next node
     - ``n + 8``

The trigger latency that the testbench reports (``FIGURE
trigger_latency_cycles``) is the edge at which ``chan_out_req`` loads, counted
this way, and its limit is 6.

Resets
======

Each reset is asserted asynchronously at its pin and released synchronously
inside the block. The logic sees its reset two destination-clock edges after
the pin falls, clears at the third edge, and leaves reset four or five
destination-clock edges after the pin rises (five when the release falls
within the recovery window of the first stage). Each reset must be held low
for at least 32 ``clk_ring`` periods (320 ns), with both clocks running. You
can assert the two resets together or apart, and release them in either
order.

Outputs in reset
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Output
     - ``rst_la_n`` low
     - ``rst_ring_n`` low
   * - ``chan_out_req``
     - 0 from the third ``clk_la`` edge
     - unchanged
   * - ``chan_in_ack``
     - 0 from the third ``clk_la`` edge
     - unchanged
   * - ``ring_out_valid``
     - keeps passing packets, and answers packets for this node with bit 4
     - 0 from the third ``clk_ring`` edge
   * - ``ring_out_data``
     - as above
     - no meaning while ``ring_out_valid`` is low

No control output (``chan_out_req``, ``chan_in_ack``, ``ring_out_valid``) is
unknown after either reset, from any start state.

After ``rst_ring_n``
--------------------

When it leaves reset, the node discards incoming words and holds
``ring_out_valid`` low until it has sampled ``ring_in_valid`` low. It then
takes the next packet whole. A packet whose header reaches ``ring_in`` within
6 ``clk_ring`` cycles after ``rst_ring_n`` rises can therefore be dropped
whole. A packet that starts later is served. No packet is ever taken or
forwarded in part. The ``clk_la`` domain keeps its configuration, run and
captured entries through a ``clk_ring`` reset.

After ``rst_la_n``
------------------

The configuration, sequencer, counters, pointers and capture status read as
their reset values, the capture enables read 1, and the buffers keep their
contents. Of the samples that the ports captured in the last six ``clk_la``
edges before ``rst_la_n`` fell, each may or may not have been written. A
packet for this node whose header reaches ``ring_in`` within 6 ``clk_ring``
cycles after ``rst_la_n`` rises can be answered with the in-reset status
(0x0011), and then has no effect and returns 0 in its read slots. A later packet is served normally. ``chan_out_req`` rises for the
first event only after ``chan_out_ack`` has been seen low.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Buffer read while the status is running
     - Status 0x0005, data 0. Capture is not disturbed.
   * - Buffer read in a packet after a STOP packet
     - Accesses run in packet order, so the read follows the STOP and sees
       every entry of the run.
   * - START, STOP or a configuration write while the sequencer runs
     - Each 16-bit word takes effect in one ``clk_la`` cycle, somewhere
       between the end of its packet at ``ring_in`` and the status word at
       ``ring_out``, or, with bit 3, later, at the latest 256 ``clk_la``
       cycles and 4 ``clk_ring`` cycles after the end of its packet at
       ``ring_in``, unless it found the command queue full. Samples whose
       decisions fall in that window may follow the old or the new setting,
       so the order is free there. A START or STOP also costs one sample (see
       Commands). A field of several words is part-written between its
       words, so configure while the status is idle or stopped.
   * - Capture enable written during a run
     - As for a configuration write.
   * - Counter value read during a run
     - The two halves are read in different cycles and can disagree. Read
       counters while the status is not running.
   * - Events on several comparators of one port in one cycle
     - All are reported in the entry's hit bits and the event vector. A
       channel or rule that selects any of them sees one event.
   * - Event on a busy outbound channel
     - Held as one pending event, and further events merge into it. One more
       request follows the current handshake.
   * - Two rules of a state fire with goto in one cycle
     - Rule 0's next state is taken. All other actions of both rules apply.
   * - Clear and increment of one counter in one cycle
     - The clear wins.
   * - Packet for another node passing while this node fills read slots
     - Passes unchanged, with its spacing. The node writes only the slots and
       status slot of packets addressed to it.
   * - Packets to this node back to back
     - Served in order. A later one can get bit 3.
   * - Packet for this node one idle cycle or more behind a packet for this
       node cut after its header or its address word
     - Served in full. Without the idle cycle the two are one run, judged by
       the first header (see Node behaviour). Release 1.0 answers a read one
       idle cycle behind a cut header with bit 3 and wrong data (see Erratum
       of release 1.0).
   * - ``rst_ring_n`` asserted in the middle of a packet
     - Downstream sees the packet cut short and ignores it. Writes of a
       packet whose run had not ended are not made. Of a write whose run
       had ended, a leading part of the words, in address order, may have
       been made, and its status is lost. Send such a packet again after
       the ring reset.
   * - ``rst_ring_n`` released in the middle of a packet
     - The rest of that packet is discarded, not forwarded.
   * - ``rst_la_n`` low at any time from the header to the last word of a
       packet for this node
     - The status is 0x0011, and the packet has no effect. Falling after the
       last word, before the status word has left ``ring_out``: the status is
       0x0011 or the normal one.
   * - Either reset during a crossing of the ring bridge
     - Both sides of the bridge are cleared, and commands and responses in
       flight are dropped, with the outcomes above.
   * - ``rst_la_n`` during an outbound handshake
     - The request falls. A partner within its 100 ns bound completes the
       withdrawn handshake before the reset ends, and no later event is lost
       or absorbed by its acknowledge. Events during the reset are not kept.
   * - ``rst_la_n`` during an inbound handshake
     - ``chan_in_ack`` falls. A request still high when the reset ends is
       one new event.
   * - First access after each reset
     - See After ``rst_ring_n`` and After ``rst_la_n``.

Scan
====

In ``shift`` mode both clocks run at 10 ns and ``scan_en`` is held at 1. The
chains invert at every flop. After a shift the flops hold the shifted data,
so assert both resets before functional use.
