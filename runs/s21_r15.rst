Sign-off runs s21 to s23: release 1.5 at both grades
====================================================

The three runs judge the layout of release 1.5 (ECO run d2, DEF
7492d8ce...) with the 1.5 constraints, function and bench. Run s21 is
``signoff run signoff/foraker_ela_1500_r15.toml --record`` in the working
checkout at commit e98a1cc. Runs s22 and s23 are ``make signoff
SIGNOFF_FLAGS=--record`` in the working checkout at commit d00a0bb: it
rebuilt every level (the 1.0 to 1.5 layouts to their DEF hashes, and the 2.0
layout of p2), ran ``make dr29-own-checks`` on the 1.5 layout, which passed,
and then the grade's configuration (s22) and that of the 1.35 GHz part
(s23). A whole run took 35 to 40 minutes, beside a CI run on a clean clone
during s22 and s23.

Run s21
-------

Run s21 failed one item alone, in the ``sdc`` check::

    FAIL  sdc          20 of 21 items passed, 1809 s
            fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns
            against the mean clock arrival at SS)
    SIGNOFF FAIL foraker_ela_1500-r15 (not signed off): 30 passed; failed: sdc; not applicable: antenna,
      levels, record

The 1.5 constraints time ``scan_en`` as a static input in shift, 0 to 2 ns
against the mean ``clk_la`` arrival, and the configuration gave that port
no budget. Commit d00a0bb gives it the scan ports' share, 0 to 20% of the
period, in shift, in the 1.5 and 2.0 configurations alike. Every other
check of s21 passed with the figures of s22.

Run s22
-------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  bench        16 of 16 items passed, 992 s
    PASS  slack        42 of 42 items passed, 1085 s
    PASS  mutants      2 of 2 items passed, 2047 s
    PASS  sdc          21 of 21 items passed, 2078 s
    PASS  ir           2 of 2 items passed, 2278 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 84 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela_1500-r15: 31 passed; not applicable: antenna, levels, record

The frozen check keeps the clock tree as well as the placement, since the
ECO adds no register. The two survivors of the mutant draw are those of
DR-27 and DR-28 (24 and 105). The faults check planted the eight faults
that are not kept for a release.

Run s23
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 205 s
    PASS  slack        42 of 42 items passed, 478 s
    PASS  bench        16 of 16 items passed, 1129 s
    PASS  mutants      2 of 2 items passed, 1975 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela-r15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 1.35 GHz configuration lists no faults and no views to rebuild, since
the grade's run judges both on the same layout.

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - s15 (1.4), 666.6 ps
     - s22 (1.5), 666.6 ps
     - s17 (1.4), 740.7 ps
     - s23 (1.5), 740.7 ps
   * - Setup slack, func at SS
     - +10.5 ps
     - +10.5 ps
     - +32.7 ps
     - +32.7 ps
   * - Hold slack, func at SS and FF
     - +22.8, +9.7 ps
     - +22.8, +9.7 ps
     - +22.8, +9.7 ps
     - +22.8, +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +115.9, +9.7 ps, gated links untimed
     - +115.9, +9.7 ps
     - +190.0, +9.7 ps, gated links untimed
     - +190.0, +9.7 ps
   * - Port registers from the mean arrival
     - 20.5 ps
     - 20.5 ps
     - 20.5 ps
     - 20.5 ps (of 37.0)
   * - Static IR drop
     - 1.17%
     - 1.17%
     - 1.06%
     - 1.06% (7.4 mV)
   * - Power of the workload run at TT
     - 139.7 mW
     - 139.7 mW
     - 129.3 mW
     - 129.3 mW
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - Mutants, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 96.7%, 95.0%

In shift, the worst hold path at FF is the scan link between two
configuration words of comparator 3 on port 4
(``g_word[7].stored[0]`` to ``g_word[8].stored[0]``), each behind its own
clock gate, which the 1.4 constraints left untimed in sign-off. It has
9.7 ps, the margin of the worst functional hold path.
