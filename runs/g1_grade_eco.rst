ECO run g1: the 1.5 GHz grade on the routed release 1.1 block
=============================================================

Run g1 is ``make grade`` on the routed database of release 1.1
(``build/dr24/pnr/final.odb``, the layout of runs e1, s5 and s6), with the
grade's constraints (``eco/g1500/sdc.patch``: ``clk_la`` and the
asynchronous bound at 666.6 ps in ``func``), in four attempts. Run s8 then
signed the result off with the grade's configuration (``signoff run
signoff/foraker_ela_1500.toml --record`` in the working checkout at commit
a826cdf), which gave SIGNOFF PASS (31 passed; not applicable antenna,
levels and record, whose figures the run wrote), and the release run s9
repeated both from a clean checkout. The planning step, the six layout
steps and the timing of both modes took about a minute and a half
together.

Timed start
-----------

``make grade-start`` times the 1.1 database with its extracted wires at SS
and FF in ``func`` and ``shift``::

    # mode corner check wns_ps failing_endpoints tns_ps
    func slow setup -35.2 106 -1150.7
    func slow hold 24.8 0 0.0
    func fast setup 75.5 0 0.0
    func fast hold 10.1 0 0.0
    shift slow setup 165.6 0 0.0
    shift slow hold 24.8 0 0.0

The estimate from the 1.1 report shifted by the period change was about 50
failing endpoints, -31.5 ps and -0.43 ns. The layout's own timing finds 106,
-35.2 ps and -1.15 ns: the period change moves many endpoints that had 0 to
74 ps of slack in 1.1, which the shift of a report of the worst paths does
not list. By family:

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 14 30

   * - Family
     - Endpoints
     - Worst
     - Total
     - Worst path starts at
   * - Sequencer counters, next count
     - 67
     - -30.6 ps
     - -708.7 ps
     - ``u_event_reg.q[43]`` (63 of 67)
   * - Sequencer limit flags
     - 4
     - -35.2 ps
     - -106.1 ps
     - ``u_sequencer.count[96]``
   * - Sequencer state, status, write
     - 4
     - -17.5 ps
     - -54.5 ps
     - ``u_event_reg.q[41]``, ``q[43]``
   * - Comparator hits
     - 22
     - -33.7 ps
     - -239.0 ps
     - ``g_port[4].u_port.sample_data[56]``
   * - Port read data
     - 3
     - -5.8 ps
     - -10.0 ps
     - ``u_regbus.req_addr[21]``
   * - Outbound channel requests
     - 6
     - -10.9 ps
     - -32.3 ps
     - ``u_event_reg.q[71]``

Capture write data and the scan ports have no miss, and hold keeps its 1.1
slack. Two worst paths show the two kinds of miss. The next count of
``count[66]`` runs from the event register through the rule match to the
count enable, with RVT cells on the way (an OA332 of 75.5 ps and an AO32 of
52.2 ps) and an RVT count register::

    270.0  u_event_reg.q[43]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    357.9  u_event_reg.q[43]$_DFF_P_/QN
    515.9  _070822_/Y (OA332x1_ASAP7_75t_R)
    907.3  _071634_/Y (AO32x1_ASAP7_75t_R)
    907.4  u_sequencer.count[66]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    876.8  data required time
    -30.6  slack (VIOLATED)

The limit flag ``counter_flag[3]`` compares ``count[3]`` with its limit
through a ripple of 16 AO332 and OA332 stages, all SLVT since synthesis,
from a count register whose clock arrives 42 ps after the flag's::

    272.9  u_sequencer.count[96]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    386.9  u_sequencer.count[96]$_DFFE_PP_/QN (114.0 ps clock to output)
    453.3  _079151_/Y (OA331x1_ASAP7_75t_SL), first of 16 stages
    914.6  _079176_/Y (OA331x1_ASAP7_75t_SL), last stage
    897.5  u_sequencer.counter_flag[3]$_DFF_P_/CLK (230.9 ps)
    -35.2  slack (VIOLATED)

Each fix and why
----------------

Every miss but the limit flags lies on cells that a faster threshold
flavour speeds up without a new wire, so the plan swaps flavours first, R
cells to L and, where no R cell is left on a path, L cells to SL. The
registers hold the largest single delays (114 ps from an RVT scan flop), so
from attempt 2 on they swap too; their flavours share the clock pin, and the
frozen check finds the clock tree unchanged. The undo pass then takes back
every flavour step that no endpoint needs, which left 101 of the 248
swapped cells, and keeps the swaps on the ten worst paths of each flag
that is left. The limit flags have no R cell left, so attempt 3 upsizes the
cells at the head of their chains where rule 2 leaves room, and attempt 4
gives the chains' head inverters, which drive six or seven compare stages
each, a copy for the stage on the critical path. Faster registers shortened
some scan links, seven of which fell under 10 ps of hold, so each gets a
buffer at its register's scan input.

.. list-table::
   :header-rows: 1
   :widths: 36 14 12 38

   * - Attempt (``GRADE_ATTEMPT``)
     - Worst setup, flow
     - Missing
     - Changes
   * - 1: swap logic cells
     - -28.7 ps
     - 7
     - 95 swaps (the plan alone: no wire changes, so no layout step runs)
   * - 2: swap registers too
     - -12.4 ps
     - 2
     - 101 swaps, 8 hold buffers
   * - 3: upsize in place too
     - -9.9 ps
     - 2
     - 101 swaps, 2 upsized, 8 hold buffers; sign-off -2.4 ps
   * - 4: split loads too
     - -3.6 ps
     - 2
     - 101 swaps, 2 upsized, 9 copies, 7 hold buffers; sign-off +3.2 ps

Attempt 1 left the four limit flags and three count registers
(``count[62]``, ``count[126]``, ``count[127]``) whose paths were SLVT but
whose registers were RVT. Attempt 2 closed the count registers and two
flags. In attempt 3 the inverter ``rebuffer5425`` (INVx1 to INVx2) and the
AND-OR gate ``remap11040`` (AO22x1 to AO22x2) at the head of the
``counter_flag[2]`` chain gained 2.5 ps. The 27 other cells of the flag
paths that have a larger drive had no room for it: the wider cell would
have taken the free site of a padded neighbour or lacked its own, for
example ``_071360_`` at the head of ``counter_flag[0]`` and ``remap10997``
beside the padded ``_079151_``. Most of them are chain stages, whose x2
cells are slower at these loads anyway. Sign-off's run of attempt 3 (a
closure run stopped once its timing had read -2.4 ps at
``counter_flag[2]``) showed that the flags' margin lay at their heads, and
attempt 4 went there:

::

    plan: split_1 copies _071360_ INVx1_ASAP7_75t_SL for _079047_/A1, 13.8 ps on its path,
          counter_flag[0] from -10.0 to -5.4 ps
    plan: split_2 copies _071363_ INVx1_ASAP7_75t_SL for _079047_/B2, 10.9 ps on its path,
          counter_flag[0] from -5.4 to -2.4 ps
    plan: split_5 copies _071265_ INVx1_ASAP7_75t_SL for remap11040/B1, 11.6 ps on its path,
          counter_flag[2] from -9.9 to -5.5 ps
    plan: split_6 copies rebuffer5425 INVx2_ASAP7_75t_SL for remap11040/A2, 2.0 ps on its path,
          counter_flag[2] from -5.5 to -3.5 ps

The other five copies each gain 8 to 17 ps on a path of their flag that
sign-off could rank worst, and leave the flow's worst slack of the flag as
it was. A later trial was dropped: buffers that take the other loads of a
count or limit register off it gained 4 to 11 ps on their own paths and
nothing at either flag in the flow, so the plan does not make them.

Cells and nets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cells
   * - Swapped, R to L
     - 76, 48 of them registers
   * - Swapped, L to SL
     - 18, 14 of them registers
   * - Swapped, R to SL
     - 7, all registers
   * - Upsized in place
     - ``rebuffer5425`` INVx1 to INVx2 (swapped L to SL first),
       ``remap11040`` AO22x1 to AO22x2, both SLVT
   * - Added, copies
     - ``g1500_split_1`` to ``g1500_split_9``, each a copy of a head
       inverter of a limit flag's chain (INVx1 or INVx2, in the inverter's
       own flavour), driving one compare stage
   * - Added, hold buffers
     - ``g1500_hold_1`` to ``g1500_hold_7``, BUFx2 RVT, each ahead of the
       scan input of ``stored[13]`` of comparator 7 on port 7,
       ``access_offset[2]``, ``count[66]``, ``count[97]``, ``count[100]``
       and two rule words of the sequencer

Of the swaps 33 are in the sequencer, 28 in the ports' comparators, 8 in
the event register and 32 in logic that synthesis named by number. The
upsized cells keep their lower left corners: odb keeps a flipped cell's
origin on its far side when its master changes, so the netlist step sets
each corner back and checks it. The routing step routed the 44 marked nets
with every other net held. The 29 nets that the 1.1 ECO had marked in the
database were cleared first, so they stay as routed. SLVT rose from 5,469
to 5,500 cells (8.26%), and the cell area by 0.9 um2, so utilization stays
at 61.46%.

.. image:: g1_grade_eco.png
   :width: 700

The picture (``make grade-picture``) marks each changed cell on the die:
blue swapped to LVT, orange swapped to SLVT, green upsized, red the added
cells, with the SRAMs in grey. The sequencer's changes and all but one
added cell lie at the east end of the south arm, the comparators' in the
west front-end.

The frozen check of s8 counts::

    figures: cells_added=16 cells_removed=0 cells_resized=102 cells_moved=0 nets_rerouted=43

Ports, pin shapes, pin order, outline and clock tree are unchanged.

After the ECO
-------------

The timing step reads the extracted 1.2 layout::

    # mode corner check wns_ps failing_endpoints tns_ps
    func slow setup -3.6 2 -6.2
    func slow hold 22.5 0 0.0
    func fast setup 75.5 0 0.0
    func fast hold 10.1 0 0.0
    shift slow setup 165.6 0 0.0
    shift slow hold 22.5 0 0.0

In the flow only ``counter_flag[0]`` (-2.6 ps) and ``counter_flag[2]``
(-3.6 ps) miss, on heads that have no driver of three loads left. Sign-off
extracts the same layout and reads +3.2 ps in ``func`` at SS, worst at
``count[65]`` to ``counter_flag[2]``, and hold +22.2 ps at SS and +9.7 ps
at FF. Sign-off's worst path to ``counter_flag[2]`` in attempt 3, before
the copies, shows the loaded head inverter that a copy relieves::

    0.2724 ^ u_sequencer.count[66]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
    0.3420 v _071265_/Y (INVx1_ASAP7_75t_SL), fanout 6, 3.44 fF
    0.3724 v remap11040/Y (AO22x2_ASAP7_75t_SL)
    0.8864 v u_sequencer.counter_flag[2]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)
    0.8839 data required time
   -0.0024 slack (VIOLATED)

The flow's timing reads the data path of this flag about 10 ps slower
than sign-off on the same wires. *Foraker-ELA specification* (Release 1.2)
says what an RTL change of the compare would give back.

What failed on the way
----------------------

- The first timed start ran with the clock tree flag unset, so the SDC
  counted port budgets from an ideal clock and read 698 hold misses. The
  start and every later step set it before reading the constraints.
- The plan first counted registers among the clock cells, because their
  clock pins sit on clock nets, so no register could swap. Only the cells
  that drive the clock network now keep their flavour.
- The undo pass first let the unclosed flags lose slack again (-28.1 back
  to -35.2 ps); it now keeps each unclosed endpoint at its slack after the
  swaps.
- The first resizes grew flipped cells to the left, which would have moved
  them and broken their neighbours' padding. The netlist step now keeps the
  lower left corner, and the plan counts a padded neighbour's free site as
  its own.
- The scan links are held as stitched, so the netlist step lifts that hold
  on the nets that it buffers or loads with a copy, and records each.
- The views of both ECOs were first made with make -o on the layout files,
  which kept them from following a changed layout: the 1.2 views stayed
  those of attempt 3 until the fragments made them without it.
- Two makes started side by side in one build folder raced on the stamp
  files, and the 1.1 ECO's placement step ran again. Its DEF came out equal
  (same hash), and the grade's targets are now run one make at a time.
