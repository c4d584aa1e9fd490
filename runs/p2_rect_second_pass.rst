Run p2: second full pass of release 2.0, and sign-off runs s24 and s25
======================================================================

Run p2 is ``make rect`` on the 2.0 sources after they took the 1.5 fix and
shift constraints (commit 09cb03d): the 1.5 RTL with ``rect/rtl.patch``,
and the grade's constraints with the 1.5 and 2.0 patches. The outline, pins,
floorplan and scripts are those of p1. Synthesis gave 56,008 cells (p1:
55,872), and the whole run took about 7 minutes at 6 threads. A clean clone
in CI rebuilt the same DEF (SHA-256 c5cd0c1ae73c...).

.. image:: p2_rect.png

Flow figures
------------

Slacks are at SS in ``func`` at 666.6 ps, as for p1.

=============  ========  ========  ========  ===========
Step           WNS ps    TNS ps    Hold ps   Area um2
=============  ========  ========  ========  ===========
Placement      +17.5     0         +5.4      11,636
Clock tree     -0.2      -0.2      +10.0     12,145
Global route   +23.0     0         +10.2     12,401
Final          +33.0     0         +4.9      12,401
ECO step       +33.0     0         +10.5     12,402
=============  ========  ========  ========  ===========

Global route began with 4,036 tracks of overflow (p1: 3,385) and ended with
1 track on one gcell edge. The detailed router left no marker. The worst
setup path after the ECO step is the capture write data of unit 0 into its
odd SRAM on the falling edge (+33.0 ps), where p1's was a sequencer
next-count path (+18.1 ps).

.. image:: p2_rect_congestion.png

Block figures and own checks
----------------------------

``clk_la`` reaches its sinks with a skew of 55.8 ps and an insertion of
335.2 ps at SS (34.8 and 207.6 ps at FF), within the 60 and 380 ps limits
but above p1's 42.2 and 308.6 ps. The port registers lie 19.7 ps from their
mean arrival. Utilization is 61.07% (12,402 um2 of cells), in the band of
60.54 to 61.44%, and SLVT 8.89%. The rule report counts 0, 0 and 0, and the
slow model gives a minimum ``clk_la`` period of 648.6 ps. ``make
rect-own-checks`` passes every check but the loadless-driver check, which
finds two cells that placement repair leaves without a load, an inverter
(``_074384_``) and a buffer (``rebuffer6460``), where p1 had three. The
rect flow gate passes, and fails on its planted router violation. The 2.0
RTL equals the 1.5 RTL by ``make rect-rtl-equivalence``, the compare proof
holds, and both fail on their planted term. ``make rect-bench`` passes
every entry with the DR-27 and DR-28 assertions.

Sign-off runs s24 and s25
-------------------------

Run s24 is ``signoff run signoff/foraker_ela_rect_1500.toml --record`` and
run s25 ``signoff run signoff/foraker_ela_rect.toml --record``, both in the
working checkout at commit c38ab18 on the layout of p2. The configurations
list no faults, frozen bounds or views yet, so the release bars are not
applied, and ``--record`` renews their rows in ``runs/signoff.csv``, which
were those of p1::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1298 s
    PASS  bench        16 of 16 items passed, 1475 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  sdc          21 of 21 items passed, 1980 s
    PASS  ir           2 of 2 items passed, 2309 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela_rect_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

Run s25 passed every check of the 1.35 GHz configuration in the same way::

    PASS  slack        42 of 42 items passed, 1272 s
    PASS  sdc          21 of 21 items passed, 2172 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
      record

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - s18 and s20 (p1), 666.6 ps
     - s24 (p2), 666.6 ps
     - s19 (p1), 740.7 ps
     - s25 (p2), 740.7 ps
   * - Setup slack, func at SS
     - +22.0 ps
     - +27.7 ps
     - +62.2 ps
     - +49.9 ps
   * - Hold slack, func at SS and FF
     - +20.4, +9.1 ps
     - +23.4, +10.1 ps
     - +20.4, +9.1 ps
     - +23.4, +10.1 ps
   * - Setup slack, shift at SS
     - +175.4 ps, gated links untimed
     - +149.2 ps
     - +220.3 ps, gated links untimed
     - +217.3 ps
   * - Port registers from the mean arrival
     - 12.4 ps
     - 15.7 ps
     - 12.4 ps
     - 15.7 ps
   * - Static IR drop
     - 1.32%
     - 1.14%
     - 1.18%
     - 1.03%
   * - Power of the workload run at TT
     - 140.0 mW
     - 139.9 mW
     - 129.5 mW
     - 129.4 mW
   * - Mutants, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
     - 93.3%, 95.0%
     - 93.3%, 95.0%

The survivors of the 2.0 draw are those of p1: 5 in the compare module,
which the compare proof fails (review P-4), and 24 and 105 (DR-27 and
DR-28).
