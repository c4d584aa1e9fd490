ECO run d2: a read's address error whether or not its reply is in time
=======================================================================

Run d2 is ``make dr29`` on the routed database of release 1.4
(``build/dr25/pnr/final.odb``, the layout of run s16, DEF cf48bc21...), with
the 1.5 grade constraints. It applies the 1.5 RTL patch
(``eco/dr29/rtl.patch``), which lets the ring node decide bit 1 of every
read slot from its own copy of the readable map, and the 1.5 constraint
patch (``eco/dr29/sdc.patch``), which times scan shift with the gated clocks
present (*Foraker-ELA specification*, Release 1.5). The figures come from
the working checkout at commit e98a1cc, whose layout (DEF 7492d8ce...) the
sign-off runs s21 and s22 judged. A rebuild from an empty ``build/dr29``
gave the same DEF. ``make dr29-final`` takes about 3.5 minutes from the 1.4
layout: synthesis 17 s, the plan 52 s, the two passes about 1 minute, timing
15 s, the rest the GDS, chain list and records.

The cause
---------

The 1.4 node took bit 1 of a read only from a reply that filled its slot,
so a late reply took its address error with it. ``make dr29-read-fix`` runs
the ring entry of the 1.5 bench on the 1.4 RTL, which fails with 38 errors,
all of them DR-29 read status, 34 in the DR-29 case (15 at 10 ns, 8 at
6.3 ns, 6 at 5.0 ns, 5 at 3.0 ns) and 4 in the DR-25 sequence and random
traffic (from ``build/dr29/bench_read_fix/on_1.4``)::

    ERROR DR-29 read status: clk_la 3.000 ns, DR-29 read on an idle node, packet 1, a read of 11 at 0350:
      status 0009, expected 0003 or 000b, since slot 10 (035a) is outside the map

On the 1.5 RTL the same run passes, and at 10 ns the four one-word reads of
0x0482, 0x0540, 0x7FFF and 0x000C answer 0x000B::

    ring: DR-29: clk_la 10.000 ns: reads on an idle node, address+words:status 0482+1:000b 0540+1:000b
      7fff+1:000b 000c+1:000b 0340+11:000b ...

Netlist difference
------------------

``eco/dr29/plan.py`` runs the 1.4 planner with the ring node as its only
unit::

    the layout equals the 1.4 synthesis at its 24550 functional endpoints on 16384 patterns
    18 endpoints change function, and the other 243 of the units are proved unchanged
    13 layout nets take a new driver and put 13 of the 18 changed endpoints right, 5 are left for their
      cones to be replaced
    the edited layout equals the patched synthesis, proved by the SAT solver in round 2
    gates added: 47, ... 13 AO32x1_ASAP7_75t_R, 5 AO332x1_ASAP7_75t_R, ...
    gates removed: 29, ... 15 AO32x1_ASAP7_75t_R, ...

The changed endpoints are ``write_addr`` (16, which now also steps through
read slots), bit 0 of ``stage_data[0]`` and ``out_addr_error``.

Steps and figures
-----------------

The 1.4 database carries the marks that the 1.4 steps left on their 414
cells, and the 1.4 netlist edit took them for its own and stopped. A first
step (``eco/dr29/0_start.tcl``) clears them. The 1.4 edit's check of the
changed nets counted an input port as a load and never met nets emptied by
reconnected endpoints, so ``eco/dr29/1_netlist.tcl`` runs the 1.4 edit up to
that check, removes the emptied nets and checks again. The scan and clock
steps had nothing to join. A plan without a resize or an added cell marks
no net, so the repair pass's routing runs the router over the held wires
alone.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Attempt
     - Worst setup, flow
     - Worst hold at FF, flow
     - Changes
   * - 1.4 as released
     - +10.0 ps
     - 10.2 ps
     - 
   * - 1: edit pass
     - +10.0 ps
     - 10.3 ps
     - 47 gates added, 29 removed, 126 nets routed
   * - 2: repair pass at a 10 ps margin
     - +10.0 ps
     - 10.3 ps
     - none; no shift link under 10 ps either

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flow timing of the 1.5 layout
     - 1.5 GHz, func
     - 1.35 GHz, func
     - shift (grade, 1.35 GHz)
   * - Setup at SS
     - +10.0 ps
     - +37.2 ps
     - +108.1, +182.2 ps
   * - Hold at SS, FF
     - +23.1, +10.3 ps
     - +23.1, +10.3 ps
     - +23.1, +10.3 ps

The router keeps the 162 markers of 1.4 in both passes, none added. The
frozen figures are 0 moved, 47 added, 29 removed, 0 resized and 144 nets
routed again, against bounds of 0, 47, 29, 0 and 149. The chain list equals
that of 1.4, and every own check passes (``make dr29-own-checks``), the
model's minimum period at 656.8 ps.

.. image:: d2_dr29_eco.png
   :width: 500

The picture (``make dr29-picture``) marks the 47 added gates (blue) and the
29 removed ones (grey) in the ring node, west of the notch, among the 1.4
macros.
