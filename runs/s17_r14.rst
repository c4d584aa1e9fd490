Sign-off run s17: the 1.4 layout at 1.35 GHz
============================================

Run s17 signs the layout of release 1.4 off against the limits of the
1.35 GHz part, with the release constraints (``clk_la`` at 740.7 ps), the
function and bench of release 1.4: ``make dr25-signoff-base
SIGNOFF_FLAGS=--record`` in the working checkout at commit 9e64704, which
runs ``signoff run signoff/foraker_ela_r14.toml --record``. The
configuration (name ``foraker_ela-r14``) includes the base limits
unchanged, reads the 1.4 design file at 740.7 ps, and keeps the frozen
check and goals of the grade's configuration. It took 31 minutes.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 195 s
    PASS  slack        42 of 42 items passed, 440 s
    PASS  bench        16 of 16 items passed, 650 s
    PASS  clocks       16 of 16 items passed, 1249 s
    PASS  mutants      2 of 2 items passed, 1614 s
    PASS  power        4 of 4 items passed, 1684 s
    PASS  ir           2 of 2 items passed, 1856 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela-r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration lists no faults and no views to rebuild, since the
release run s16 judges both on the same layout, and antenna and levels are
not applicable as in every run of the block.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, at 740.7 ps
     - s14 (1.3)
     - s17 (1.4)
   * - Setup slack, func at SS
     - +33.7 ps
     - +32.7 ps
   * - Hold slack, func at SS and FF
     - +22.8 ps, +9.7 ps
     - +22.8 ps, +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +244.2 ps, +9.7 ps
     - +190.0 ps, +9.7 ps
   * - Port registers from the mean arrival (limit 37.0 ps)
     - 20.5 ps
     - 20.5 ps
   * - Static IR drop
     - 1.06% (7.4 mV)
     - 1.06% (7.4 mV)
   * - Power of the workload run at TT
     - 129.2 mW
     - 129.3 mW
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - Frozen: cells moved, added, removed, resized; nets routed again
     - 0, 482, 152, 27; 999 (against 1.2)
     - 0, 415, 30, 4; 761 (against 1.3)

The worst setup path at 740.7 ps is the one of s6, s10 and s14
(``scan_in[17]`` to ``sram_wd[43]`` of capture unit 0), which no ECO
touched; it reads 1.0 ps less than in s14. The shift figure falls for the
reason given in the record of s16: the crossing from the command FIFO's
words to the held-write registers now passes the bridge's new take logic,
and keeps 190.0 ps under its 740.7 ps bound. The bench's simulation took
24.6 s in this run, within the design file's 25 s, against 21.2 s in s16
and 22.6 s in s15.

Nothing failed on the way.
