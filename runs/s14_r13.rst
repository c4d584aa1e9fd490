Sign-off run s14: the 1.3 layout at 1.35 GHz
============================================

Run s14 signs the layout of release 1.3 off against the limits of the
1.35 GHz part, with the release constraints (``clk_la`` at 740.7 ps), the
function of release 1.1 and the 1.3 bench: ``make compare-signoff-base
SIGNOFF_FLAGS=--record`` in the working checkout at commit 0a8af24, which
runs ``signoff run signoff/foraker_ela_r13.toml --record``. The
configuration (name ``foraker_ela-r13``) includes the base limits
unchanged, reads the 1.3 design file at 740.7 ps, and keeps the frozen
check and goals of the grade's configuration. It took 29 minutes.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed
    PASS  slack        42 of 42 items passed, 783 s
    PASS  bench        16 of 16 items passed, 782 s
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela-r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration lists no faults and no views to rebuild, since the
release run s13 judges both on the same layout, and antenna and levels are
not applicable as in every run of the block.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, at 740.7 ps
     - s10 (1.2)
     - s14 (1.3)
   * - Setup slack, func at SS
     - +33.3 ps
     - +33.7 ps
   * - Hold slack, func at SS and FF
     - +22.2 ps, +9.7 ps
     - +22.8 ps, +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +244.2 ps, +9.7 ps
     - +244.2 ps, +9.7 ps
   * - Port registers from the mean arrival
     - 20.4 ps
     - 20.5 ps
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
     - 0, 16, 0, 102; 43 (against 1.1)
     - 0, 482, 152, 27; 999 (against 1.2)

The worst setup path at 740.7 ps is the one of s6 and s10 (``scan_in[17]``
to a capture register of port 0), which no ECO touched, and the limit
flags keep over 250 ps. Hold at SS rose by 0.6 ps (+22.8 ps, on the scan
link from ``counter_flag[0]``) and hold at FF is unchanged. The power is
that of s10 to 0.01 mW (129.17 mW).

Nothing failed on the way.
