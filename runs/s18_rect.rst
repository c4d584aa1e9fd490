Sign-off runs s18 to s20: first full pass of release 2.0
========================================================

Both sign-off configurations of release 2.0 judged the layout of run p1
(DEF 4984cccecd97...) as it stands, at the end of the first step of the
release: ``signoff run signoff/foraker_ela_rect_1500.toml`` (run s18, at
666.6 ps) and ``signoff run signoff/foraker_ela_rect.toml --record`` (run
s19, at 740.7 ps, working checkout at 7d952ee). Run s18 ran in the working
checkout at 4ca56e0 with the 2.0 files not yet committed; their content is
that of 7d34a6e but for a comment in ``rect/pins.py``, and the layout that
7d34a6e builds is the same DEF. Neither configuration lists faults, frozen bounds or views yet,
and the 2.0 limits have no die-area goal yet.

Run s18, 1.5 GHz
----------------

::

    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for foraker_ela_rect_1500: run once with --record, and commit it
    SIGNOFF FAIL foraker_ela_rect_1500 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the layout, the function and the constraints passed. The one
failure is ``record``: the run compares its figures with the configuration's
rows in ``runs/signoff.csv``, and a configuration's first run has none. The
fix is a run with ``--record`` that writes them (closure).

============================================  ==========  =========
Figure                                        Limit       s18
============================================  ==========  =========
Setup at SS in ``func``                       >= 0        +22.0 ps
Hold at SS, FF                                >= 0        +20.4, +9.1 ps
Shift setup at SS                             >= 0        +175.4 ps
Port registers off their mean                 33.3 ps     12.4 ps
``clk_la`` skew at the registers              60 ps       29.8 ps
Static IR drop                                2.5%        1.32% (9.2 mV)
Power on the workload                         none        140.0 mW
Coverage, lines and branches                  90%         99.5, 99.6%
Mutants, all and control                      85, 70%     93.3, 95.0%
DRC markers, router violations                0           0, 0
Synthesis, standard cells                     none        55,872
============================================  ==========  =========

The mutants check redrew 27 mutants by its own rule and left three
survivors. Survivor 5 inverts ``~limit[b]`` in bit 9 of counter 3's compare
(``ela_limit_compare``), which the compare proof fails; it survives because
no run of the 1.4 bench looks at counter 3's flag. Survivors 24 and 105 are
those of DR-27 and DR-28, whose claims make's bench runs assert.

Run s19, 1.35 GHz
-----------------

::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same layout against the limits of the 1.35 GHz part, with the 1.0
constraints and the 2.0 crossing bounds, passed every check. Its
``--record`` wrote the configuration's figures into ``runs/signoff.csv``.

============================================  ==========  =========
Figure                                        Limit       s19
============================================  ==========  =========
Setup at SS in ``func``                       >= 0        +62.2 ps
Hold at SS, FF                                >= 0        +20.4, +9.1 ps
Shift setup at SS                             >= 0        +220.3 ps
Port registers off their mean                 37.0 ps     12.4 ps
Static IR drop                                2.5%        1.18% (8.3 mV)
Power on the workload                         none        129.5 mW
============================================  ==========  =========

Not run: the faults of the project's own checks (no configuration lists
them yet), the frozen bounds and views (a new layout has none), and the
release bars. The DRC deck ran on 120 of the die's 600 windows, as in every
run. The SRAM has a typical view only, so paths into and out of the macros,
the power and the IR drop are estimates.

Run s20, 1.5 GHz with the record
--------------------------------

Run s20 repeated s18 with ``--record`` (working checkout at 4ae67d2, the
same layout), which writes the configuration's figures into
``runs/signoff.csv`` instead of comparing them::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela_rect_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of s18 (setup +22.0 ps, hold +9.1 ps, power
140.0 mW, IR 1.32%). The first full pass therefore has SIGNOFF PASS at both
grades without the release bars, which need the faults, the frozen checks
and the views that closure adds.

