ECO run e1: DR-24 on the routed release 1.0 block
==================================================

Run e1 is ``make eco`` on the routed database of release 1.0
(``build/pnr/final.odb``, the layout of runs s3 and s4), with the RTL patch
``eco/dr24/rtl.patch``. Run s5 then signed the result off with the ECO's
configuration (``signoff run signoff/foraker_ela_dr24.toml --record`` in
the working checkout at commit 3f8bd75), which gave SIGNOFF PASS (31
passed, not applicable antenna, levels and record) and wrote the figures of
``foraker_ela-dr24`` into ``runs/signoff.csv``. The release run s6 repeats
both from a clean checkout.

The changed cone
----------------

The patched RTL was synthesized with the release script (55,168 cells
against 55,202). Synthesis restructures cones all over the block when one
module changes, so a structural comparison found 2,239 endpoints whose
cones differ, 110 of them in the ring node. The comparison that the ECO uses
simulates both netlists on the same 16,384 random patterns of registers and
ports. Of 45,370 endpoints it finds four whose function differs, all in
``u_ring_node``::

    compare_netlists: 45370 endpoints, 4 with another function
    compare_netlists:   changed u_ring_node.in_pid[0]$_DFFE_PP_/D
    compare_netlists:   changed u_ring_node.in_pid[1]$_DFFE_PP_/D
    compare_netlists:   changed u_ring_node.out_pid[0]$_DFFE_PP_/D
    compare_netlists:   changed u_ring_node.out_pid[1]$_DFFE_PP_/D
    compare_netlists: 8 cells to add, 8 to remove, 4 endpoints to reconnect

Walking the four new cones back to nets whose values an old net of the ring
node already carries leaves eight gates to add. Eight old gates fed only the
four replaced cones, and no buffer of the layout sat behind them, so the
sweep after them removed nothing more. No register was added, so the scan
chains are those of release 1.0. That the result is right rests on the
equivalence proof of the ECO netlist against the patched RTL (``make
eco-equivalence``, and sign-off's equiv and rtl checks in s5), not on the
simulation.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Added (placed in free sites)
     - Removed
   * - ``dr24_069612`` AO33x2, ``dr24_069613`` AO332x1, ``dr24_069614``
       AND2x2 (``in_pid``), ``dr24_079010`` OR2x2, ``dr24_079011``
       OA211x2, ``dr24_079013`` AO32x1, ``dr24_079014`` XOR2x2,
       ``dr24_079015`` AO32x1 (``out_pid``), all RVT
     - ``_069960_`` OR2x2, ``_069961_`` OA211x2, ``_069964_`` AO32x1,
       ``_069965_`` XOR2x2, ``_069966_`` AO32x1, ``_079280_`` to
       ``_079282_`` AO32x1

Each added cell stands within 0.9 um of the centre of its endpoints and old
drivers, on a site with a free site on each side, at x from 171.6 to
189.2 um and y from 121.8 to 133.7 um, near the inner corner. 39 fill cells made way and the fill step put 45 back
in the gaps (sign-off does not count fill). No cell was resized. The cone's
endpoints keep 5.3 ns of setup and 55.9 ps of hold or more, so the repair
step swapped nothing.

.. image:: e1_eco.png
   :width: 600

The picture (``make eco-picture``, written by ``eco/eco_picture.py``) shows
the corner of the block around the change: the added cells in red, the four
registers that they feed in blue, the other cells as grey outlines, and the
wires of the changed nets by layer (M2 green, M3 ochre, M4 violet, M5
cyan).

Routing
-------

The routing step took the wires off 29 marked nets and routed them with
every other net held: the 8 nets of the added cells, 16 old nets that feed
them, and 5 old nets that only lost a pin to a removed cell. With the 8
nets of the removed cells, sign-off's frozen check counts 37 nets routed
again. The router ended with its 162 markers at the notch, as in release
1.0, and 0 antenna violations.

Frozen figures of s5
--------------------

::

    PASS  frozen       5 of 5 items passed, 301 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: cells_added=8 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=37

Ports, pin shapes, pin order, outline and clock tree are unchanged. Each
figure meets the bound that *Foraker-ELA specification* (Release 1.1)
derives from the cone.

What failed on the way
----------------------

- The structural comparison named 2,239 changed endpoints, because
  synthesis had restructured cones across the block. Comparing by function
  cut the cone to the four counters.
- The first routing step rerouted, besides the changed nets, a ``clk_la``
  leaf net (``clknet_leaf_76_clk_la``) and two signal nets near the new
  cells. Holding every other net with ``set_dont_touch`` kept the router to
  the changed nets, and the clock net came back as routed in release 1.0.
  Nets that only lost a pin were first left unmarked, and the router
  trimmed their wires unasked. They are now marked in the database and
  routed with the rest.
- A check on the ECO netlist ran make again with the patched RTL in
  ``RTL_FILES``. Make followed the ECO's start database back to the release
  synthesis, synthesized the patched RTL into ``build/synth`` and rebuilt
  the release layout from it, whose ECO stage then stopped on rule 1. The
  ECO's calls of make now hold its hand-off files (make's ``-o``), and the
  release build folder was restored from the clean build of s4.

Not checked here
----------------

The bounds of the targets follow from this plan, and a changed patch needs
them derived again. The cone was found by simulation, and its correctness
rests on the equivalence proof. The bench has no read of 255 words and no
lone header two or three idle cycles ahead of a read (design review
DR-24).
