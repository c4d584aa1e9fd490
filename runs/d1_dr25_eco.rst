ECO run d1: ring replies exact or flagged at any clk_la period
===============================================================

Run d1 is ``make dr25`` on the routed database of release 1.3
(``build/compare/pnr/final.odb``, the layout of runs s12 and s13, DEF
9b371a15...), with the grade's constraints, in two attempts. It applies the
1.4 RTL patch (``eco/dr25/rtl.patch``): six-bit ring packet numbers, and a
write status that waits for the closing command entry, which the bridge
now holds until its last write is made (*Foraker-ELA specification*,
Release 1.4). The figures below come from the working checkout at commit
45682cc, whose layout (DEF cf48bc21...) the grade's sign-off run s15
judged. A clean clone rebuilt the same DEF. The whole ``make dr25-final``
takes about 3 minutes from an empty folder: the plan about 70 s, the
fourteen layout steps and the repair plan about 70 s, timing 16 s.

The cause
---------

At a slow ``clk_la`` the bridge's ``clk_la`` side falls behind the ring,
and replies of a long read stay queued after their packet has passed. The
two-bit packet number wraps while they wait, and a stale reply is taken for
a later packet's. Writes were answered as their run ended, without waiting
for them. ``make dr25-ring-fix`` shows both on the 1.3 RTL, with the
1.4 bench's ring run, 20 errors in all, among them (from
``build/dr25/bench_ring_fix/on_1.3``)::

    ERROR DR-25 write in time: clk_la 1.660 ns, write of 8 words on an idle node, packet 1, a write of 8
      at 044c timed by channel 10: its last word took effect at 93429.738 ns, 21.521 ns after its status
      0003 left ring_out at 93408.217 ns
    ERROR DR-25 read slot: clk_la 3.000 ns, DR-25 sequence from the buffer, packet 5, a read of 1 at 041b:
      slot 0 (041b) holds 67da under status 0001, expected 601b
    ERROR DR-25 read status: clk_la 5.000 ns, DR-25 sequence, packet 5, a read of 1 at 041b: status 0003,
      expected 0001 without bit 3, or bit 3 with no more than 0009
    ERROR R-1 read slot: clk_la 10.000 ns, R-1 with 31 cut packets, packet 34, a read of 1 at 0420: slot 0
      (0420) holds db9f under status 0001, expected 6020

The same target runs the 1.4 RTL with five-bit numbers, which fails the
R-1 case alone (slot 0 holds 0ea9 under status 0001 at 10 ns), and the
1.4 RTL, which passes. At 3.0 ns a read of 255 register words from 0x0000
drained before the fourth one-word read and did not show the erratum, so
the sequence reads 255 buffer words there.

Netlist difference
------------------

``eco/dr25/plan.py`` compares the 1.1 synthesis (the function of 1.3) with
the synthesis of the 1.4 RTL, registers matched by name::

    the layout equals the 1.3 synthesis at its 24469 functional endpoints on 16384 patterns
    338 endpoints change function, and the other 760 of the units are proved unchanged
    81 endpoints belong to the 81 added registers
    27 layout nets take a new driver and put 338 of the 338 changed endpoints right
    the edited layout equals the patched synthesis, proved by the SAT solver in round 3
    added registers: 81 SDFHx1_ASAP7_75t_R, 44 on clk_ring and 37 on clk_la
    gates added: 304, ... 101 AO32x1_ASAP7_75t_R, ... 101 INVx1_ASAP7_75t_R, ...
    gates removed: 30, ... 12 AO32x1_ASAP7_75t_R, ... 7 NOR2x1_ASAP7_75t_R, ...

The 338 changed endpoints are the held-write registers (``hold_addr`` and
``hold_wdata``, 256, behind one new write enable), the reply register
(``resp_head``, 20), the node's output stage (``stage_data``, 22) and the
node's and bridge's control. The added registers are the four new number
bits of the eight command entries, of the eight reply entries, of
``in_pid``, ``out_pid``, ``outstanding_tag`` and ``resp_head``, and
``close_wait``. Random patterns alone had missed rare changes of the
node's status logic in an early version of the plan, so every substitution
and the whole edit are proved, and each counterexample goes back into the
patterns.

Scan and clock hookup
---------------------

The 44 ``clk_ring`` registers join chain 20, which grows from 578 to 622.
The 37 ``clk_la`` registers go to the 20 ``clk_la`` chains, two to each
chain of 1,034 but chain 1, which takes one, and one to each chain of
1,035, so the chains hold 1,035 or 1,036. Each goes between two adjacent registers of the chain whose later
one captures on the rising edge. In a first layout two flops went in ahead
of chain 3's falling-edge flops, and the scan shift simulation failed on
that chain (121 of 257 bits), which led to the rule. The bridge lies on
few chains, so most ``clk_la`` registers join a chain up to 206 um away,
and the 29 links longer than 25 um get a buffer at their driving end.
``scripts/trace_chains.py`` traces the chain list from the final netlist,
and the scan shift simulation passes on all 21 chains with it. With the
1.0 flow's list the same simulation fails on all 21 chains and the
floorplan check fails in ``chains``.

The registers hang on 21 existing leaf nets, 10 of ``clk_la`` and 11 of
``clk_ring``, the nearest with room, with no clock buffer moved. None is
behind a clock gate in the 1.4 synthesis.

.. image:: d1_dr25_eco.png
   :width: 600

.. image:: d1_dr25_eco_zoom.png
   :width: 600

The pictures (``make dr25-picture``) show the added gates (blue), the added
registers (green), the link buffers (violet), the swapped cells (orange),
the hold buffer (red) and the removed gates (grey). The second shows the
ring node and bridge.

Attempts
--------

=====================================  ==========  ==========  ======================================
Attempt                                Setup, SS   Hold, FF    Changes
=====================================  ==========  ==========  ======================================
1.3 as released                        +10.1 ps    10.1 ps
1: edit pass                           -59.4 ps    10.2 ps     81 registers, 304 gates and 29 link
                                                               buffers added, 30 gates removed
2: repair pass at a 10 ps margin       +10.0 ps    10.2 ps     8 swapped to LVT, 1 hold buffer
=====================================  ==========  ==========  ======================================

Attempt 1 missed at 249 endpoints (TNS -3,933 ps), all behind the bridge's
new take and pop logic. The worst path runs from ``cmd_rptr_gray[0]``
through the head compare, the ``close_wait`` gate and the pointer increment::

    func slow setup -59.4 ring u_ring_bridge.cmd_rptr_gray[3]$_DFFE_PP_/D  from cmd_rptr_gray[0]/QN
    func slow setup -55.0 ring u_ring_bridge.cmd_rptr[3]$_DFFE_PP_/D       from cmd_rptr_gray[0]/QN
    func slow setup -32.8 ring u_ring_bridge.hold_wdata[2][10]$_DFFE_PP_/D from cmd_rptr_gray[0]/QN

Attempt 2 swaps the two Gray pointer registers on that path, an inverter
and a buffer of the 1.3 layout and four added gates to LVT, and buffers
the rerouted ``resp_wptr[3]`` scan link, which had dropped below 10 ps at
FF. Its worst setup path is a 1.3 path (``u_event_reg.q[55]`` to the
sequencer's ``count[68]``, +10.0 ps), and the bridge's paths keep more.
At the 740.7 ps of the 1.35 GHz part the flow reads +37.2 ps. SLVT is
8.06% of the cells (8.10% in 1.3).

Frozen figures
--------------

``eco/dr25/record.py`` derives each bound from the plan and the steps'
records, beside what the layouts measure::

    figure            bound  measured  derivation
    cells_moved           0         0  added cells take free sites, swaps keep each cell's place
    cells_added         415       415  81 registers and 304 gates of the plan, 29 link buffers of the
                                       scan step and 1 hold buffers of the repair plan
    cells_removed        30        30  the 30 gates that the plan removes
    cells_resized         4         4  the 4 start cells among the 8 swaps and 0 resizes of the repair plan
    nets_rerouted       764       761  394 nets that the steps create, 3 nets of removed gates left
                                       without a pin, 320 old nets that the steps mark, and 47 held
                                       nets that the router moved to make way

Sign-off counted 0 moved, 415 added, 30 removed, 4 resized and 761 nets
routed again (s15). The configuration keeps placement with the 30 removed
gates listed as allowed changes, and does not keep the clock tree, which
the added registers join.

Sign-off of the grade (s15)
---------------------------

``make dr25-signoff SIGNOFF_FLAGS=--record`` in the working checkout at
commit 45682cc (documents and one make rule changed in later commits during
the run) ran the project's own checks on the 1.4 layout and ``signoff run
signoff/foraker_ela_1500_r14.toml --record``, whose checks took 36
minutes::

    PASS  frozen       6 of 6 items passed, 302 s
    PASS  slack        42 of 42 items passed, 560 s
    PASS  bench        16 of 16 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1843 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 98 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela_1500-r14: 31 passed; not applicable: antenna, levels, record

Setup at SS is +10.5 ps, hold +22.8 ps at SS and +9.7 ps at FF, shift
+115.9 ps and +9.7 ps, the port registers within 20.5 ps of their mean
arrival (33.3 ps allowed), power 139.7 mW, IR drop 1.17%, the bench's simulation 22.6 s
(the design file says 25 s), coverage 99.5% and 99.6%, mutants 96.7% and
95.0%. The survivors are the DR-27 and DR-28 mutants again (24 and 105 of
this draw).

What failed on the way
----------------------

- The first plan, by random simulation alone, accepted substitutions that
  were wrong on rare patterns; the plan now proves each.
- A net substituted twice had two drivers; the later substitution now
  replaces the earlier one.
- Held nets refused the rewiring (ODB-0372 in the router's database); the
  hold is lifted on a net before it is edited.
- The first placement broke the padding check where two padded cells sat
  one free site apart; two padded cells now keep two sites between them.
- The first fan-out cap of a clock leaf left no leaf of ``clk_ring`` with
  room; the cap is now 25% above the largest existing leaf.
- Added register names with unescaped brackets did not match sign-off's
  parasitics; they now use the escaped form of the existing registers.
- Chain 3 failed the scan shift simulation, as above.
- A clean clone's CI stopped at the plan, whose stamp named the 1.4
  synthesis as a file with no rule; the syntheses now run ahead of it.
- The router still reports its 162 markers at the notch in both routes of
  the ECO, none added (``flow-router-drc``, a fault of the router).
