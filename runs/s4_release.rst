Release run s4
==============

The release run of release 1.0: ``make release`` from a clean checkout of
commit bdc154e with an empty build folder. It rebuilt the block from the
RTL through the ECO stage and every hand-off view, ran the project's own
checks, and then ran the sign-off command with the release bars
(``signoff run signoff/foraker_ela.toml --release``). It took 56 minutes on
this machine.

Verdict
-------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 1126 s
    PASS  gatesim      24 of 24 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 1536 s
    PASS  mutants      2 of 2 items passed, 1602 s
    PASS  ir           2 of 2 items passed, 1609 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 672 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS foraker_ela: 30 passed; not applicable: lock, frozen, antenna, levels

The record check compared 19 figures with ``runs/signoff.csv`` of run s3,
and the rebuilt check found the committed abstract and both timing models
equal to those that the run built. The faults check planted each of the
project's seven faults in a copy of the project, the release-only one
(an extra SRAM against the utilization check) included, and each failed
its command with the message it states:

::

    router_violations        flow_gate: FAIL router DRC violations
    unreset_channel_request  xprop: RTL run FAILED
    broken_scan_link         scan: 1 of 21 chains failed
    wire_on_reserved_track   reserved_track_drc: FAIL, wires on the reserved tracks add 1 violations
    turned_macro             check_floorplan: FAIL in macros
    planted_rule_violations  rule_report: FAIL
    extra_sram               block_figures: FAIL utilization_pct

The checkout lies outside the project's own folder tree, so the lock check
had nothing to compare with there. It passes in the working checkout.

The project's own checks passed before the sign-off command ran: the
four-state reset simulation on the RTL and the synthesized netlist (3,314
checks), the scan shift simulation through all 21 chains, the rule report
(0, 0 and 0, see ``runs/rule_report.rst``) and its planted faults, the
reserved-track DRC (2,279 minimum-width wires laid, 0 markers added), the
floorplan and scan check, the block figures and the flow gate.

The pending list
----------------

``signoff/pending`` holds one row, ``flow-router-drc``, whose reason starts
with ``tool:``. Its key has no colon, so it is one of the project's own rows:
only the flow gate reads it, and there it lets the router's 162 markers at
the notch-edge pins stand. The release run printed nothing about it and
judged no sign-off check open, because the sign-off routing check found no
violation on the same layout (``router_violations`` 0, DRC 0).

Figures against the closure run
-------------------------------

The layout is the same as that of s3: the flow ran on the same inputs, and
``build/pnr/final.def`` and the block figures are identical byte for byte.
Only the bench and documents changed between the two commits, and the bench
gained the command-cycle and DR-24 checks.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - s3
     - s4
   * - Setup slack, func at SS
     - +33.7 ps
     - +33.7 ps
   * - Hold slack, func at SS and FF
     - +23.9 ps, +9.7 ps
     - +23.9 ps, +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +244.2 ps, +9.7 ps
     - +244.2 ps, +9.7 ps
   * - ``clk_la`` skew (sign-off), port registers from the mean
     - 32.0 ps, 20.4 ps
     - 32.0 ps, 20.4 ps
   * - Die area, standard-cell area, placed cells
     - 75,583 um2, 12,369 um2, 66,534
     - 75,583 um2, 12,369 um2, 66,534
   * - Power of the workload run
     - 129.3 mW
     - 129.2 mW
   * - Static IR drop
     - 1.06% (7.4 mV)
     - 1.06% (7.4 mV)
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%

The power moved by 0.2 mW because the bench, and so the workload's
activity, changed with the new checks.

Not checked here
----------------

The block figures' fault of this run plants only a utilization miss. A
second fault, which swaps every cell with an SLVT twin to SLVT and must fail
the SLVT share, was added after this run. It was
judged alone by ``signoff run --only faults`` on a configuration that holds
only that fault, where it passed (the block figures failed with
``block_figures: FAIL slvt_pct 100 is above 32``), but no whole release run
has judged it yet. The skew and insertion limits of the same script have no
planted fault. Swapping a clock tree buffer for a smaller one in the DEF
made the extraction of the block figures stop with a SPEF syntax error,
which is a crash and no catch, so that fault was dropped.

The DRC deck ran on the windows that the sign-off command draws, not on
every window of the die. The fault copies of the project lacked 44 large
built files, which no fault needed. The SRAM timing, power and IR figures
are estimates on the macro's typical-only model.
