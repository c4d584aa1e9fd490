Sign-off run s10: the 1.2 layout at 1.35 GHz
============================================

Run s10 signs the layout of release 1.2 off against the limits of the
1.35 GHz part, with the release constraints (``clk_la`` at 740.7 ps) and the
function of release 1.1: ``signoff run signoff/foraker_ela_r12.toml
--record`` in the working checkout at commit f0f95bd. The configuration
is a variant of ``foraker_ela`` (name ``foraker_ela-r12``), includes the
base limits unchanged, and keeps the frozen check and goals of the grade.
Every check of the grade's configuration is at least as tight at 1.35 GHz
as at 1.5 GHz but for the period, so the run confirms that the ECO took
nothing from the slower part (design review G-4). It took 26
minutes.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 234 s
    PASS  slack        42 of 42 items passed, 633 s
    PASS  bench        16 of 16 items passed, 810 s
    PASS  drc          3 of 3 items passed, 1312 s
    PASS  power        4 of 4 items passed, 1356 s
    PASS  mutants      2 of 2 items passed, 1392 s
    PASS  clocks       16 of 16 items passed, 1394 s
    PASS  ir           2 of 2 items passed, 1525 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela-r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration lists no faults and no views to rebuild, since the
grade's release run s9 judges both on the same layout, and antenna and
levels are not applicable as in every run of the block.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, at 740.7 ps
     - s6 (1.1)
     - s10 (1.2)
   * - Setup slack, func at SS
     - +33.3 ps
     - +33.3 ps
   * - Hold slack, func at SS and FF
     - +23.9 ps, +9.7 ps
     - +22.2 ps, +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +244.2 ps, +9.7 ps
     - +244.2 ps, +9.7 ps
   * - Port registers from the mean arrival
     - 20.4 ps
     - 20.4 ps
   * - Static IR drop
     - 1.06% (7.4 mV)
     - 1.06% (7.4 mV)
   * - Power of the workload run at TT
     - 129.2 mW
     - 129.2 mW
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - Frozen: cells moved, added, removed, resized; nets routed again
     - 0, 8, 8, 0; 37 (against 1.0)
     - 0, 16, 0, 102; 43 (against 1.1)

The worst setup path at 740.7 ps is the same as in s6 (``scan_in[17]`` to a
capture register of port 0), which the ECO did not touch. The limit flags,
the worst paths at 1.5 GHz, keep over 70 ps at 740.7 ps. Hold at SS fell by
1.7 ps, on a scan link from a register that the ECO swapped to a faster
flavour, and hold at FF is unchanged. The power rose by 0.01 mW (129.165
against 129.154 mW), of which leakage is 2.17 mW in all.

What failed on the way
----------------------

The first start of this run (without ``--record``) passed 29 checks and
failed only the record check, because ``runs/signoff.csv`` had no row of
``foraker_ela-r12``. The run was made again with ``--record``, which writes
the rows and leaves the record check not applicable.
