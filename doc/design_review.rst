=========================
Foraker-ELA design review
=========================

The specification was reviewed against the block's requirements before
design work began. Each finding is a concrete case that broke the first
version, and the specification now carries the fix. A second reading of the
reset design added DR-13 and DR-14. The ring node was later changed to answer
writes itself, and the review of that change added DR-15 to DR-21. DR-15 and
DR-16 are closed, and DR-17 to DR-21 are cases that held. A reading of the
ring and capture status after the first full layout added DR-22 to DR-24.
DR-22 held, and DR-23 is closed by a change after RTL freeze. DR-24 was an
erratum of release 1.0, closed in release 1.1 by a functional ECO. The
review of that fix worked packet sequences through the patched ring node
against DR-15 to DR-24, which all hold under it, and added DR-25. The
grade's sign-off found the bench weakness DR-26, which release 1.3 closes,
and the two mutants that survive the 1.3 draw are DR-27 and DR-28, whose
claims the 1.4 bench asserts. Release 1.4 closes DR-25 but for the
address-error bit of a late read, which is DR-29 and which release 1.5
closes.
Runs named ``test=...`` are runs of the top-level testbench, and layout and
sign-off runs (r1 to r12, s1 to s20, e1, g1, c1, d1, t1 to t5, p1 and
corr_12) are those of *Layout runs*. The plans of releases 1.2, 1.3 and 1.4
were reviewed before their ECOs, which added G-1 to G-5, C-1 to C-5 and R-1
to R-5 at the end, and the plan of release 2.0 before its work, which added
P-1 to P-4.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Counted from pin to pin, the planned stages loaded ``chan_out_req`` at
       edge 6. The limit of 6 had no spare, and the reserve edge would have
       broken it.
     - medium
     - The matrix feeds the request registers with no output register of its
       own, so the request loads at edge 5 and one edge is left in reserve.
       The count is defined pin to pin.
     - ``test=latency``, which checks edge 5 for every port, comparator and
       channel and for an inbound request, and reports ``FIGURE
       trigger_latency_cycles``, and the expected request edges of
       ``test=cases``
   * - DR-2
     - The kit's macro model ORs a write into the old word. After a wrap,
       entry 0 read back as sample 0 OR sample 512.
     - low
     - The project keeps its own model of ``fakeram_256x128`` (overwrite on
       write, unknown data with ``ce_in`` low) and names it as the macro's
       model in every simulation.
     - ``test=wrap``, which wraps every buffer and reads back entries written
       after the wrap, and the capture cases of ``test=cases``, which wrap a
       buffer and read it back
   * - DR-3
     - A partner acknowledged 120 ns after a request, and ``rst_la_n`` was low
       for 80 ns in between. The reset withdrew the request, a new request
       followed, and the late acknowledge of the first was taken for the
       second, so one event was lost.
     - high
     - The reset still clears the request, because every control output must
       be known after reset. The partner answers each edge within 100 ns, and
       each reset lasts at least 320 ns, so the withdrawn handshake ends
       inside the reset. After reset a channel raises no request until its
       acknowledge is low. Holding the request through reset was rejected,
       because the four-state simulation would find it unknown.
     - ``test=handshake``, with partners at the 100 ns bound, ``rst_la_n``
       in every phase of the handshake and an acknowledge held high across a
       reset, ``test=reset_min``, and the formal proof of the outbound
       handshake (``make formal``), which shows that outside reset a request
       falls only after its acknowledge has risen
   * - DR-4
     - ``rst_ring_n`` released in the middle of a packet, or asserted while
       one passed, left part of a packet on the ring. The next node took a
       data word for a header and wrote a register.
     - medium
     - Packets are separated by a cycle with valid low. A node acts only on a
       run whose length matches its header, and after its own reset it
       ignores words until it has seen valid low.
     - ``test=ring``, which asserts ``rst_ring_n`` at every word of a write
       and a read packet and releases it at every word of the next, then
       checks that no register changed and that the next packet works, and
       ``test=reset_ring``, which resets the ring alone with packets in
       flight
   * - DR-5
     - A configuration bank behind a clock gate enabled only by its write
       strobe got no edge in reset. From a random start a comparator fired
       and ``chan_out_req`` rose with nothing programmed.
     - high
     - Every clock gate ORs its domain's synchronized reset into its enable.
     - The four-state simulation of the RTL and the netlist,
       ``test=reset_min``, which starts from random register contents and
       checks the configuration and a trigger after the first reset, and
       sign-off's gate-level runs from random starts
   * - DR-6
     - With a stop 600 cycles after the trigger and a valid sample every
       cycle, entry T was overwritten by entry T + 512, and the trigger index
       named the wrong sample.
     - medium
     - A per-port status bit says that the trigger entry was overwritten.
     - ``test=wrap``, with 0, 1, 300, 511, 512, 513 and 1,000 entries after
       the trigger and one port without a sample in the trigger cycle, the
       capture cases of ``test=cases``, and the formal proof of the capture
       pointers (``make formal``)
   * - DR-7
     - With both macro rows against the outer edges, every port's 129-bit
       write bus had to pass the corridor, about 1,190 wires against at most
       about 1,187 usable tracks in 29 um.
     - high
     - The timestamp is added at the writer, which cuts each bus to 81 bits,
       and each bus crosses the macros on M6 in its own band. Only ports 2
       and 3, the events and the register tree use the corridor.
     - Global route of every layout run from r1 to r11, each with no
       overflow, and the M6 and M7 usage of the corridor and the macro rows
       recorded for r6
   * - DR-8
     - Eight front-ends with their delay lines in a 60 um strip came to 73%
       before padding and 83 to 95% after scan and repair growth, while the
       central region stood at 20%.
     - high
     - The delay line and entry assembly moved into each pair's channel, two
       pairs went to the top arm and six to the bottom arm, and the central
       region shrank to about 60 um.
     - The floorplan check (``make check-floorplan``), which reports the
       density of each region after placement, recorded for r6
   * - DR-9
     - The macro's typical-only hold of 50 ps, derated to 55 ps, applies at
       FF, where a clock to output of 33 to 48 ps needs about five buffers on
       each of 2,208 macro inputs, about 11,000 cells and 800 um2 that the
       budgets left out.
     - medium
     - The macro inputs are launched from falling-edge registers, and the two
       macros of a pair share their write-data and address registers.
     - Hold at FF after the clock tree with every macro input driven
       straight from its falling-edge register (recorded for r6), the
       placed cell count of r8 (*Foraker-ELA specification*, section
       Figures from the runs), and sign-off's slack check
   * - DR-10
     - A 0.16 um M6 strap between reserved tracks left only 0.032 um to a wire
       on the reserved track, where a wide wire needs 0.072 um. The block
       passed alone and failed once the chip routed on the tracks that the
       abstract shows free.
     - medium
     - M6 and M7 carry only minimum-width wires and via landings on free
       tracks. The clock's non-default rule widens spacing there, not width.
     - The reserved-track DRC (``make reserved-track-drc``), a DRC of a copy
       of the final layout with a minimum-width wire on every reserved track,
       which must add no violation, and the rule report, both in the
       project's own checks of the sign-off run
   * - DR-11
     - About 20,000 flops do not fit in 16 chains of at most 1,100.
     - low
     - Twenty ``clk_la`` chains and one ``clk_ring`` chain, set from the
       first synthesis count, with falling-edge flops first in their chains.
     - The scan shift simulation through every chain (``make scan-sim``),
       and the floorplan check of the chains
   * - DR-12
     - The west-edge input registers and the south-edge request registers
       lie at different distances from the clock root. A tree whose insertion
       follows distance put them more than 37 ps apart, which fails
       sign-off's port-register check.
     - low
     - The tree balances all port registers against each other, not only
       within the global skew.
     - Sign-off's clocks check, and the block figures (``make
       block-figures``), which list the arrival at every port register. In
       r6 the 600 port registers lay within 10.0 ps of their mean.
   * - DR-13
     - Reset synchronizer partial clear during a ring-only reset. With the
       reset driving the logic straight from the asynchronous stages, a clear
       just before a ``clk_la`` edge cleared some bits of the command FIFO's
       pointer and not others. The FIFO looked non-empty, and a stale
       configuration write went through while only ``rst_ring_n`` was low.
     - high
     - Each reset synchronizer has two asynchronous-assert stages followed
       by two ordinary flops in the destination clock, and every synchronous
       reset and clock-gate enable is driven from the last one. Both edges of
       the reset that the logic sees are then synchronous and timed.
     - * the two retiming flops of every reset synchronizer
       * the synthesis summary, which lists the asynchronous-set flops (the
         first two stages of each reset synchronizer) and fails on any other
         register without a scan twin
       * sign-off's slack checks, which time the reset tree from the last
         retiming flop as ordinary paths, and its crossing check
       * ``test=reset_ring``, which checks that the configuration is
         unchanged after a ring-only reset
       * ``test=reset_cross``, which places the resets in every cycle of a
         command crossing and checks that the register holds its old or its
         new value
   * - DR-14
     - A packet tail forwarded after a ring reset. A node that ignored words
       after its reset but still passed them on sent the tail of a cut
       packet downstream, where a data word could be taken for a header
       whose length check passes.
     - medium
     - After its own reset the node discards incoming words and holds
       ``ring_out_valid`` low until it has sampled ``ring_in_valid`` low.
     - ``test=ring``, which releases ``rst_ring_n`` at every word of a packet
       whose tail is itself a well-formed write, and ``test=reset_ring``. The
       testbench's ring agent fails any run in which the tail of a packet
       leaves ``ring_out``.
   * - DR-15
     - A read packet for this node with ``N`` = 255 from 0x0008 was cut after
       its first slot, as a reset upstream cuts it. The node went on issuing
       its reads until its next packet arrived, and their replies waited
       behind the cut packet, which stays open at the output because it has
       no status word. Three short packets passed with 0x0009 while the
       backlog drained, and the 2-bit packet number wrapped. A read of 0x0400
       (holding 0xB000) in the fourth packet returned 0xC003, the word at
       0x0013, with status 0x0001.
     - high
     - Fixed in ``ela_ring_node``. The node stops issuing a packet's reads
       in the first idle cycle after its run ends short, and closes the
       packet at the output when the word behind it is not valid. A cut
       packet then leaves no more replies than the words that arrived, and
       these are dropped as stale before the next packet's slots.
     - ``test=ring``, which cuts a 255-word read after 0, 1 or 2 slots and
       follows it after 1, 8 or 40 idle cycles with eight short reads of
       known values. It failed on the RTL before the fix (0xA012 to 0xA014
       returned for 0x0400 with 0x0001) and passes after it.
   * - DR-16
     - ``rst_ring_n`` fell 5 to 25 ns after the end of an eight-word write
       run whose closing entry had been sent. The reset cleared the held
       writes on the ``clk_la`` side part-way through, so one, four or six of
       the eight words were made, in address order, and the status was lost.
       *Foraker-ELA interface* (Requests that meet) says only that such a
       write may or may not have been made.
     - low
     - None in the RTL, which cannot finish the writes through a reset that
       clears both sides of the bridge. *Foraker-ELA interface* (Requests
       that meet) now states that a leading part of the words, in address
       order, may have been made, so you send the packet again after a ring
       reset.
     - ``test=ring``, which asserts ``rst_ring_n`` 5 to 30 ns after such a
       write and checks that the words made are a leading part of the packet
       in address order.
   * - DR-17
     - The node's writable map against the decoding of each unit at every
       region edge, with ``CMP_PER_PORT`` 8 and 2. This covers comparators at
       or above ``CMP_PER_PORT``, comparator words 10 to 15, mask words 5 to
       7, ``SEQ_STATUS``, counter values, rule words 6 and 7, 0x04E0 to
       0x04FF, capture words other than 3, the buffers and 0x0540 to 0x7FFF.
     - held
     - None needed. Both give the same answer for every address. With
       ``CMP_PER_PORT`` 2, a write to comparator 2 of a port answered 0x0003,
       and one to comparator 1 answered 0x0001 and read back.
     - ``test=registers`` and the error traffic of ``test=ring``, with
       ``CMP_PER_PORT`` 8 only. No bench run uses 2.
   * - DR-18
     - An eight-word write into an empty queue at 740.7 ps. The last write
       reached its unit 24 ns (32 ``clk_la`` cycles) before the status word
       left ``ring_out``. That covers the two queued buffer reads (12 ns)
       that a write may find without bit 3. At a 1.2 ns ``clk_la`` period
       the margin is under 2 ns, and at 1.4 ns the last write lands after
       the status word has left, so the rule holds only near the specified
       period.
     - held
     - None needed.
     - *Foraker-ELA interface* (Node behaviour) now gives the range: a
       ``clk_la`` period below 1.2 ns. Every bench run ends with two
       eight-word writes whose last word is START and then STOP, with every
       port sampling each cycle, and fails if a command takes effect at a
       ``clk_la`` edge after the one at which its status word leaves
       ``ring_out``. It passes at 740.7 ps with 31 to 32 cycles to spare,
       and fails at a 1.4 ns period. Only the last word of the packet is
       measured, since the writes are made in address order.
   * - DR-19
     - Four eight-word writes back to back, one idle cycle apart, then a
       one-word write to 0x0000 and a read of 0x0000 in the next packet.
     - held
     - None needed. No earlier command was queued at any address word, every
       status was 0x0001 with its writes made before it left, and the read
       waited for the committed write and returned the new value.
     - ``test=registers``, which posts configuration writes back to back
       and reads them back
   * - DR-20
     - ``rst_ring_n`` or ``rst_la_n`` falling between the status word of an
       eight-word write and its last write.
     - held
     - None needed. A ring reset that still lets the status word leave
       reaches the ``clk_la`` side after the last write has been issued. A
       ``clk_la`` reset that the node sees before the status word leaves
       turns it into 0x0011, and the writes it cuts are cleared by the reset
       in any case.
     - ``test=reset_cross``, for one-word writes
   * - DR-21
     - A STOP packet followed at once by a buffer read packet.
     - held
     - None needed. The read is not taken until the committed STOP has been
       issued and answered, and it returned 0x0001, not the buffer-busy
       status.
     - ``test=ring``, in which three captures end with a one-word STOP and,
       one idle cycle behind it, a read of 1, 2 or 4 entries. One idle cycle
       is the least that separates two packets, since without it the two
       form one run whose length does not match the header. Each read
       answered 0x0001 with the right entries.
   * - DR-22
     - A read packet for this node is cut after its address word or after
       one or two slots. Its reads were issued as the words arrived, and the
       slots left the node before the run's length was known.
     - held
     - None needed. Writes are made only after the length check, so a cut
       write changes nothing. A read slot may be filled before the check, a
       cut packet carries no status word, and replies that come back after
       the packet has gone are discarded by their packet number (DR-15).
     - ``test=ring``, which cuts a 255-word read after 0, 1 or 2 slots and
       follows it after 1, 8 or 40 idle cycles with eight short reads of
       known values
   * - DR-23
     - A port with no written sample in the trigger cycle takes as its
       trigger index the entry that its next sample will take. Capture stops
       with no sample after the trigger on that port in one run, and with
       exactly 512 in another. Status words 0 to 2 were the same in both
       (index equal to the write pointer, not overwritten), while the entry
       held old or unwritten data in the first and the first sample after
       the trigger in the second.
     - medium
     - Fixed in ``ela_capture`` after RTL freeze. Bit 3 of capture status
       word 2, trigger written, is set once the entry at the trigger index
       has been written since the trigger, and START and reset clear it.
       *Foraker-ELA interface* (Capture) defines it, and the model follows.
     - ``test=wrap``, which ends with a capture triggered by a tag on port 0
       and one triggered by inbound channel 5, with ports that get 0, 1,
       511, 512 and 513 samples after a trigger cycle without a sample, and
       the generated case ``trigger_entry`` of ``test=cases``. Both fail
       with the status word as it was before the fix.
   * - DR-24
     - A packet for this node is cut after its header, and a read packet
       for this node follows after exactly one idle cycle. The reply of the
       read's first address comes back while the cut header is still in the
       node, and it is discarded as stale. With ``N`` of 1 the slot holds 0.
       With a larger ``N`` every later reply moves up one slot, so slot
       ``i`` holds the word at ``A + i + 1``.
     - low
     - Closed in release 1.1. Release 1.0 left it in the RTL, marked by bit
       3 of the read's status. Release 1.1 numbers a packet at its address
       word at the input, and at the output only at a header that another
       word follows, so a lone header takes no number at either end
       (``eco/dr24/rtl.patch``, *Foraker-ELA specification*, Release 1.1).
       *Foraker-ELA interface* (Node behaviour) states the 1.1 behaviour and
       keeps the 1.0 erratum.
     - ``test=ring`` of release 1.1, which compares every word for reads
       with ``N`` of 1, 2 and 8 and a write one idle cycle behind a read or
       write header cut after one word, and 0 to 3 idle cycles behind a
       packet cut after its address word. ``make eco-bench-on-1.0`` shows
       the six reads behind a cut header failing on the 1.0 RTL, and only
       them. The bench has no read of 255 words and no lone header two or
       three idle cycles ahead, which the review's own runs covered
   * - DR-25
     - At a ``clk_la`` period of 3.0 ns, a read of 255 words is followed,
       one idle cycle apart, by four one-word reads. The fourth
       returns the word at 0x0070 of the long read with status 0x0001. A
       register read takes six ``clk_la`` cycles, so above a period of
       1.66 ns the ``clk_la`` side falls behind the ring, and up to 15 late
       replies outlive the two-bit packet number. At 1.5 ns a read that
       missed its slot also lost its address-error bit.
     - low
     - Closed in release 1.4, except the last sentence of the case, which
       release 1.4 left open (DR-29). Releases 1.0 to 1.3 keep it as their
       erratum (*Foraker-ELA interface*, Erratum of releases 1.0 to 1.3).
       The 1.4 RTL patch (``eco/dr25/rtl.patch``) numbers packets with six
       bits, a width derived from time, and gives a write bit 3 while its
       closing entry, which the bridge now holds until its last write is
       made, is still queued (*Foraker-ELA specification*, Release 1.4).
     - The ring run of the 1.4 bench sweeps ``clk_la`` through 1.2, 1.66,
       3.0, 5.0 and 10 ns with the DR-25 sequence, the R-1 case, timed
       writes and random traffic. ``make dr25-ring-fix`` (in CI) shows the
       1.3 RTL failing it with 20 errors, wrong slots of the DR-25 sequence
       at 3.0 (a read of 255 buffer words), 5.0 and 10 ns among them, and
       the 1.4 RTL passing. The 1.4 bench passed the function checks of
       the release run s16
   * - DR-26
     - A mutant that inverts ``level_prev`` in the rising-edge term of
       comparator 6 on port 1 (``rise & level_prev``) survives every bench
       run of the grade's sign-off (s8, mutant 24 of its draw). The bench
       sets each comparator's rising-edge bit at random (30%) with random
       data, so whether one comparator sees two matching samples in a row
       with the bit set rests on the draw, and for this one no run checked
       it.
     - low
     - Closed in release 1.3. The bench of 1.1 and 1.2 stays as it is. The
       1.3 bench patch (``eco/compare/bench.patch``) adds to ``test=latency``
       a step that sets every comparator's rising-edge bit and gives each a
       miss and two matches in a row, checked against the bench's model. The
       RTL is right: every comparator's edge logic is the same code.
     - ``make compare-mutant`` (in CI until release 1.4, then in ``make
       release-1.3``): the mutant planted in comparator 6
       of port 1 alone passes the 1.1 bench and fails the 1.3 bench on that
       step (``ERROR DR-26: port 1 comparator 6 in rising-edge mode raised
       channel 14 at edges { 6 } ... expected { 5 }``). The function checks
       with the 1.3 bench under the grade's configuration caught mutant 24
       of its draw. Releases 1.1 and 1.2 keep the miss
   * - DR-27
     - Mutant 23 of the 1.3 draw (s12) survives: ``read_launched`` of
       capture unit 4 held at 0 in the condition that sets ``rsp_busy``.
       The mutant answers busy where the RTL answers not busy only in a
       cycle in which that unit's buffer read has just launched and a
       second buffer read reaches the unit while the sequencer runs.
     - low
     - None needed: the mutant is equivalent from reset. A buffer read is
       taken only when the sequencer was stopped two cycles before, so it
       launches at once, and the ring bridge keeps one command in flight,
       so the next request reaches any unit 11 cycles after a launch at
       the earliest, where the mutant needs 2. Ring-only resets hold the
       bridge's ``clk_la`` side off for longer than a read takes, and scan
       ends in both resets.
     - Simulation by hand in release 1.3: with the mutant in unit 4 alone
       all twelve 1.3 runs pass, and a unit-level bench shows the mutant
       differing only for a second read 2 cycles behind the first. From
       release 1.4 the assertion ``DR-27`` of the bench's probes
       (``tb/ela_tb_probes.sv`` of the 1.4 bench patch) fails when a buffer
       request reaches a capture unit in the cycle of its
       ``read_launched``. It holds in every run of ``make dr25-bench`` and
       ``make dr25-bench-base`` (in ``make release-1.4``), and of the 1.5
       bench, which keeps the probes, in ``make dr29-bench`` and ``make
       rect-bench`` (both in CI) and ``make dr29-bench-base``. It was seen to
       fire once, in a simulation by hand that is not in make, on a bridge
       that launches without waiting for a reply
   * - DR-28
     - Mutant 103 of the 1.3 draw (s12, control) survives: the ring
       bridge's ``resp_room`` held at 1, so a read is taken even when the
       reply FIFO's ``clk_la`` side counts 7 of 8 entries.
     - low
     - None needed within the specified clocks. A read enters the command
       FIFO at most once a ``clk_ring`` cycle, as its slot enters the
       node, and its reply leaves when the slot reaches stage 6, about 3
       ring cycles after it is asked against 6 of room, so the FIFO holds
       7 entries at most, and ``resp_room`` only delays the newest read by
       about one ``clk_la`` cycle. The mutant shows only with ``clk_la``
       far slower than specified (5 ns), where ring reads are already not
       exact (DR-25).
     - Simulation by hand in release 1.3: the FIFO held 7 entries at most
       with and without the mutant at 666.6 and 740.7 ps. From release 1.4
       the assertion ``DR-28`` of the bench's probes fails when the reply
       FIFO holds more than 7 entries while ``clk_la`` runs at a specified
       period, outside resets. It holds in every run of ``make dr25-bench``
       and ``make dr25-bench-base`` (peak 7), and in the runs of the 1.5
       bench named under DR-27. The probes run only in make's
       runs on the RTL, since sign-off's bench check refuses a bench that
       reaches inside the design. It was seen to fire once, in a
       simulation by hand that is not in make, on a bridge whose ring side
       never takes a reply and that ignores the FIFO's room
   * - DR-29
     - With both clocks at 10 ns, a one-word read of 0x0482, 0x0540,
       0x7FFF or 0x000C on an idle node answers 0x0009, where bit 1 is
       due: 0x000B. The 1.4 node takes bit 1 of a read only from a reply
       that fills its slot, so a late reply takes its address error with
       it. In the ring run's sweep, longer reads with an unmapped word
       lose the bit at 3.0, 5.0 and 10 ns, and the one-word reads of
       0x0482 and 0x000C at 6.3 ns at every phase tried.
     - medium
     - Closed in release 1.5. Release 1.4 keeps it as its erratum
       (*Foraker-ELA interface*, Erratum of release 1.4). The 1.5 RTL
       patch (``eco/dr29/rtl.patch``) decides bit 1 of each read slot in
       the node from a copy of the readable map, carries the verdict in
       the slot word down the fixed path and ORs it in at the last stage
       (*Foraker-ELA specification*, Release 1.5).
     - The DR-29 case of the ring run of the 1.5 bench: the four one-word
       reads and eleven longer reads with an unmapped word at each edge of
       the map at every period of the sweep, and the one-word reads at
       6.3 ns at four phases. ``make dr29-read-fix`` (in CI) shows the
       1.4 RTL failing it with 38 errors, all of them DR-29 read status,
       and the 1.5 RTL passing. ``make dr29-map-proof`` (in CI) proves the
       node's map equal to the answer of the hub and its units for every
       address, and fails on a planted wrong term

Plan review of release 1.2
--------------------------

The plan of the 1.5 GHz grade was read against the release 1.1 block and
its sign-off before the ECO was written. Each row is a way in which the ECO
could have broken what release 1.1 had signed off, and names the test or
run that shows it did not.

.. list-table::
   :header-rows: 1
   :widths: 7 35 30 28

   * - ID
     - Risk
     - Rule of the ECO
     - Covered by
   * - G-1
     - The grade's changes reach the sources of release 1.0 or 1.1, so
       that their layouts, already signed off, change too.
     - The grade's constraints are a patch applied to a copy, its ECO reads
       the 1.1 database and writes only ``build/g1500``, and the RTL,
       testbench, flow scripts and 1.1 patches stay as locked.
     - The lock check of the release run, and ``make grade-start-hashes``
       in it, which finds the rebuilt 1.0 and 1.1 DEFs equal to those of s4
       and s6 (run s9)
   * - G-2
     - An upsized cell takes the free site that rule 2 keeps beside a cell
       with five or more signal pins, its own or a padded neighbour's.
     - A resize keeps the cell's corner and is taken only where the wider
       cell and its own free site fit over fill, short of a padded
       neighbour's site. Otherwise the plan keeps a swap or adds a buffer
       or a copy, which the placement step puts on free sites with a free
       site on each side.
     - The rule report on the 1.2 layout (0, 0 and 0), its planted rule-2
       fault on that layout among the release faults, and the placement
       check with padding in the ECO steps (run s9)
   * - G-3
     - Fixes picked from an estimate of the misses, not from the layout's
       own timing, land on the wrong paths.
     - The plan starts from the routed 1.1 database timed with its
       extracted wires under the grade's constraints, in both modes and at
       both corners, and groups the misses by family.
     - The timed start of ``runs/g1_grade_eco.rst`` (106 endpoints, -35.2
       ps at SS, against the estimate of about 50 and -31.5 ps)
   * - G-4
     - The ECO that serves 1.5 GHz breaks a check of the 1.35 GHz part,
       which the same layout must keep passing.
     - The 1.2 layout runs once against the base limits
       (``signoff/foraker_ela_r12.toml``).
     - Run s10, SIGNOFF PASS against the base limits (29 passed), setup +33.3 ps at 740.7 ps
   * - G-5
     - Swaps, resizes and buffers push the block's area out of the band
       around 61% that the block figures hold, or change more than the plan
       says.
     - The plan adds area only by resizes, copies and buffers, and the frozen
       check bounds cells added, removed and resized and nets routed again
       by the plan.
     - The utilization check of the block figures on the 1.2 layout
       (61.46%, 0.9 um2 above 1.1), and the frozen goals of the release
       run: 0 moved, 16 added, 0 removed, 102 resized, 44 nets routed
       again at most
       (run s9)


Plan review of release 1.3
--------------------------

The plan of release 1.3 was read against the 1.2 block, its sign-off and
the flow's reports before the ECO was written. Each row is a case that
broke the first version of the plan, with the fix that the plan now
carries and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C-1
     - The plan took the pending row ``g1500-flow-setup -3.6`` out, but CI
       and ``make release-1.2`` still gate the 1.2 layout, which release 1.3
       rebuilds to the hash of s9 and which still reads -3.6 ps in the
       flow, so every CI run would fail.
     - high
     - The 1.2 row stays. The 1.3 ECO gates its layouts under a flow name
       of its own (``compare``), and its target is that it needs no setup
       row.
     - CI's flow gates on the 1.2 and 1.3 layouts (``grade-flow-gate``,
       ``compare-flow-gate``), and the release run s13
   * - C-2
     - The flag register has no reset, and the chain's last stage holds the
       clear by ``rst | start_command``. A tree of the compare alone gives
       flag 1 in the first running cycle when the limit is 0 and a count is
       left from the last run, and 1 during reset, so a rule on that
       counter fires a cycle early.
     - medium
     - The flag's whole D function is rebuilt, with the clear in the tree's
       last stage (O2A1O1I), and only cells whose loads all lie in that
       cone are removed. The plan checks each tree against its old cone
       under a random clear.
     - The equivalence proof of the 1.3 netlist against the 1.1 patched RTL
       (``make compare-equivalence``, in CI until release 1.4, then in
       ``make release-1.3``) and the four-state reset
       simulation of the 1.3 netlist (``make compare-xprop``, run s13)
   * - C-3
     - The gap between the flow's timer and sign-off's has no single sign:
       6.8 to 7.5 ps slower on the 1.2 flags, 3.3 ps faster on the 1.1
       worst paths. With the flags off the list, next-count and comparator
       paths closed to a 6 ps flow margin could read about +2.7 ps in
       sign-off, below 1.2, with every stated target met. The models cannot
       come from sign-off's extraction, since the rebuilt check compares the
       committed views with those that make builds.
     - medium
     - Both timers' slacks by family for every endpoint within 40 ps, and
       where they part on each family's worst path; a swap step whose flow
       margin (10 ps) covers the sign-off target of 6 ps and the largest
       gap by which the flow read faster on those families; a sign-off
       target of +6 ps at SS. The models stay from the flow, and the
       integration notes say by how much they can read faster.
     - The correlation tables of the 1.2 and 1.3 layouts
       (``make compare-correlation``, runs corr_12 and s12), and the
       sign-off figure of the release run s13 (+11.5 ps at SS, and in s12)
   * - C-4
     - The bench already has twelve runs, the most that sign-off takes, so
       a new directed run for DR-26 makes thirteen. The comparator module
       has no index, so a mutant planted in its file changes all 64
       comparators, and the unpatched bench fails on it too.
     - medium
     - The new steps go into an existing run that walks every port and
       comparator. The mutant is planted for port 1, comparator 6 alone,
       through a copy of the port module that instantiates a mutated copy
       of the comparator there.
     - ``make compare-mutant`` (in CI until release 1.4, then in ``make
       release-1.3``): the unpatched bench passes on that
       mutant and the patched bench fails; the bench, coverage and mutant
       draw of the release run s13
   * - C-5
     - Removing the chain leaves the nine 1.2 load copies and head
       inverters without a load, still on the count registers, and neither
       the flow's unrouted-net check nor sign-off's structure check finds a
       driver without a load. The edited count and limit nets include their
       scan links, which 1.2 already had to buffer for hold.
     - low
     - Every cell left without a load is removed in the same step, and
       ``cells_removed`` is bounded by the plan. A check of the project's
       own finds drivers without a load. Rerouted scan links keep 10 ps of
       hold at FF, with a hold buffer where they do not.
     - The frozen goals of s12 and s13 (0 moved, 482 added, 152 removed, 27
       resized, 999 nets routed again at most), ``make
       compare-loadless-drivers`` (in CI) and its registered fault
       ``loadless_driver``, and hold at FF in s12 and s13 (+9.7 ps; the flow's 10.1 ps on the buffered
       links)

Plan review of release 1.4
--------------------------

The plan of release 1.4 was read against the built 1.3 block (ring node,
bridge, register hub and capture RTL, interface, bench runs, scan and
floorplan checks, ECO configurations) before the fix was written, looking
for what breaks when DR-25 is fixed by a functional ECO with added
registers.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-1
     - The plan sized the packet number by the replies that can be in
       flight (17 packets, 5 bits). Every packet for the node that reaches
       its address word takes a number, cut ones included. With both clocks at 10 ns, an eight-word
       write commits, a read of eight buffer words queues behind it, and
       packets cut after their address word follow one idle cycle apart.
       The read's seventh reply reaches the ring side about 120 ring edges
       later, when the number has advanced by 32, so a one-word read then
       takes the word at A+6 into its slot under 0x0001.
     - high
     - The number's width comes from time. The longest flight at 10 ns
       (about 1.25 us) over the closest spacing of numbered packets (30 ns)
       gives at most 42 numbers, so six bits, which judge a reply right up
       to 62 (*Foraker-ELA specification*, Release 1.4).
     - The R-1 case (31 cut packets, then a one-word read) at every period
       of the 1.4 ring run. ``make dr25-ring-fix`` (in CI) shows the 1.3
       RTL failing it at 10 ns, the 1.4 RTL with five-bit numbers failing
       it alone (0x0ea9 under 0x0001), and the 1.4 RTL passing
   * - R-2
     - The plan's rule (no bit 3 means every write was made) contradicts
       1.3's own answers at the specified periods: the eight-word write with
       three unmapped words answers 0x0003 with those words not written, a
       nine-word write 0x0003 with nothing written, and the first write
       after ``rst_la_n`` 0x0011. The unchanged bench requires exactly
       these, so an RTL built to the rule fails all twelve runs.
     - medium
     - Bits 1, 2 and 4 keep their meanings, and bit 3 covers only the
       accesses that they do not name, in the rule, in the interface and in
       the bench's checker.
     - The 1.3 bench passing unchanged on the 1.4 RTL at 666.6 and
       740.7 ps (``make dr25-bench-1.3``, 24 runs), ``ring_out`` of 1.3 and
       1.4 identical word for word in every run (``make dr25-ring-words``),
       and the new checks of the 1.4 bench
   * - R-3
     - Every ECO check reads the chain list of the 1.0 flow. A chain that
       gains one flop is one cycle longer and of opposite polarity, so the
       scan shift simulation fails, and the floorplan check fails on a
       changed chain and on ``clk_la`` chains more than one flop apart
       (1,034 to 1,035 today). Joining each added flop to the nearest chain
       puts many bridge flops on one chain. The stages of a new synchronizer
       must not be scan flops.
     - medium
     - The ECO traces its own chain list from its netlist, and the scan
       simulation, the floorplan check and the broken-link fault read it.
       The 37 added ``clk_la`` flops are spread so that the chains hold
       1,035 or 1,036. The fix adds no synchronizer.
     - Scan shift through all 21 chains of the 1.4 netlist, the floorplan
       and scan check on the 1.4 layout and the broken-link fault planted
       there (``make dr25-own-checks``, release run s16); with the 1.0 list
       the same checks fail on the 1.4 layout. The tracer gives the 1.0
       list from the 1.3 netlist byte for byte and fails a broken link and a
       loop (``make dr25-trace-chains-1.3``, in CI)
   * - R-4
     - Every ECO configuration keeps ``clock_tree``, which added sinks fail
       by construction, and the plan's skew and insertion target "on each
       clock" cannot be judged for ``clk_ring``, which the block figures do
       not measure and which was never held to the ``clk_la`` limits.
     - low
     - ``clock_tree`` leaves ``keep`` with a written reason, and
       ``placement`` stays. ``clk_la`` is held to its limits, and
       ``clk_ring``'s skew and insertion are measured on 1.3 and 1.4 and
       reported with no target.
     - The frozen check and the block figures of the release run s16
       (``clk_ring`` skew 6.1 ps and insertion 119.8 ps at SS on 1.4,
       4.0 and 116.9 ps on 1.3)
   * - R-5
     - CI ran in 29.2 minutes against its 30-minute aim, and a 1.4 chain
       (ECO steps, clock and scan hookup, extraction, gate, equivalence,
       function checks) adds several minutes.
     - low
     - The 1.4 layout chain replaces the 1.3 function checks, mutant
       demonstration and equivalence check in CI, which move to ``make
       release-1.3``. CI holds 1.3 by its s13 DEF hash. The function checks
       in CI are those of the delivered release (``make dr29-ci-function``
       for 1.5), and those of 1.4 run in ``make release-1.4``.
     - CI's measured time on a clean clone, in the README

Plan review of release 2.0
--------------------------

The plan of release 2.0, a new layout of the 1.4 RTL on a rectangle, was
read against the project's checks, CI and the 1.3 compare trees before the
work began.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P-1
     - The flow gate gives a named flow every plain ``flow-...`` row of
       ``signoff/pending``. The ``flow-router-drc 162`` row must stay for
       the L's gates, so a rectangle that routes with no marker fails the
       ``rect`` gate (met, so the row must go), and a
       ``rect-flow-router-drc`` row against a met figure fails as well. CI
       would fail on every landing.
     - medium
     - The ``rect`` gate reads only its own ``rect-flow-...`` rows, since it
       judges a new layout and not an ECO of the L.
     - ``make rect-flow-gate`` passing on the route of p1 (no marker) with
       the L's row listed, ``make rect-flow-gate-bad`` failing it with
       planted router violations, and the 1.0 to 1.4 gates passing in CI
       with the rows as they were
   * - P-2
     - CI took 32.0 minutes for the 1.x chain alone. A second full-size
       synthesis and flow through detailed routing, a second function check
       with coverage and mutants, early sign-off and two more proofs, run
       serially, take it to about 50 minutes.
     - medium
     - The 1.4 function checks move to ``make release-1.4``, and CI holds
       1.4 by its s16 DEF hash. The ring checks on the 1.3 and 1.4 RTL
       (``make dr25-ring-fix``), which take under a minute, stay in CI. The 1.x
       and 2.0 chains run as parallel calls of make, each layout at its own
       pinned thread count (8 and 6), the 1.x chain at a lower priority.
     - CI's measured time on a clean clone, in the README: 30.5 minutes
       (1.x 30.5, 2.0 28.0) at 4ae67d2 and 30.6 minutes at 730a483, after
       40.7 minutes at 7d952ee with both chains at one priority
   * - P-3
     - The utilization band is half an outline step either side of 61%.
       With the rectangle's width on the 0.054 um site grid, a step is about
       10.5 um2 of core, so the band is about 3 um2 of cells wide, and the
       first later change would fail it.
     - medium
     - The width moves in steps of 4.32 um (839.8 um2 of core), which gives
       a band of about 61% plus or minus 0.45 points. The block figures and
       the floorplan check read that step, and the width is sized from the
       routed area at RTL freeze.
     - ``make rect-block-figures`` on the layout of p1 printing the band
       (60.55% to 61.44%) and passing, and ``make rect-block-figures-bad``
       failing ``utilization_pct`` with the ``extra_sram`` fault planted in
       a copy of that layout
   * - P-4
     - The tree form of the limit compares brings mutant sites that no run
       can reach: a greater term of bits 20 and up stuck at 0 changes a
       flag only after more than 2^20 counted events. The single
       ``count >= limit`` of 1.4 has no such site.
     - low
     - The compare sits in its own module, and a formal proof in make shows
       it equal to ``count >= limit`` for all 32-bit inputs. A mutant that
       survives there is listed with that proof as its test. The draw and
       the design are not changed to remove it.
     - ``make rect-compare-proof`` (in CI) and ``make
       rect-compare-proof-bad`` failing on a planted wrong term, and the
       mutants check on the 2.0 RTL at 93.3% of all and 95.0% of control
       mutants. Its one survivor in the module (bit 9 of counter 3's
       compare inverted) fails the compare proof. It survives because no
       run of the bench looks at counter 3's flag, a weakness of the bench
       that the 1.4 draw did not show.

