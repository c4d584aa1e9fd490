Release run s13: release 1.3
============================

The release run of release 1.3: ``make release-1.3-checkout`` at commit
0a8af24, which cloned the project into a clean checkout beside the working
one (``../main-release-1.3``, empty build folder) and ran ``make
release-1.3`` there. It rebuilt release 1.0 from the RTL, applied the ECOs
of releases 1.1 and 1.2, compared the three layouts with those of their
release runs, applied the compare ECO of release 1.3, built the 1.3 views,
ran the project's own checks on the 1.3 layout, and then ran the sign-off
command with the release bars on the 1.3 configuration (``signoff run
signoff/foraker_ela_1500_r13.toml --release``). It took 60 minutes on
this machine, its first ten minutes beside a CI run.

Verdict
-------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 266 s
    PASS  slack        42 of 42 items passed, 653 s
    PASS  bench        16 of 16 items passed, 687 s
    PASS  clocks       16 of 16 items passed, 1592 s
    PASS  mutants      2 of 2 items passed, 1597 s
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 711 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS foraker_ela_1500-r13: 32 passed; not applicable: antenna, levels

Every check was judged. The lock check compared the 60 locked files (RTL,
constraints, the flow's scripts, the synthesis script, the testbench, the
1.1 patches, the grade's constraints patch and the limits) with the clean
checkout and found none changed, and no pending row off the locked list.
Antenna is not applicable because the kit has no antenna rules, and levels
because the block has no hardened sub-block. The record check compared 19
figures with those of s12 in ``runs/signoff.csv``, each equal, and the
rebuilt check found the committed 1.3 abstract and timing models equal to
those that the run built. The bench was the 1.3 copy, and its twelve runs
passed at 666.6 ps; the mutant draw caught 29 of 30 (96.7%, 2 proved
equivalent, 1 set aside) and 19 of 20 control mutants (95.0%), with the
survivors 23 and 103 of s12 again (design review DR-27 and DR-28). All
twelve faults were planted in copies of the project with the 1.3 layout,
the four release-only ones and the two new ones among them::

    slvt_everywhere                 block_figures: FAIL slvt_pct
    port_registers_at_short_period  block_figures: FAIL port_arrival_off_mean_func_slow_ps
    extra_sram                      block_figures: FAIL utilization_pct
    weak_clock_branch               block_figures: FAIL clk_la_skew_func_slow_ps
    loadless_driver                 loadless_planted_inv (INVx1_ASAP7_75t_R) Y drives net loadless_planted_net without a load
    model_period_over_grade         liberty_min_period: FAIL, 670.0 ps is over 666.6 ps
    router_violations               flow_gate: FAIL router DRC violations
    broken_scan_link                scan: 1 of 21 chains failed
    unreset_channel_request         xprop: RTL run FAILED
    wire_on_reserved_track          reserved_track_drc: FAIL, wires on the reserved tracks add 1 violations
    turned_macro                    check_floorplan: FAIL in macros
    planted_rule_violations         rule_report: FAIL

Before sign-off, the project's checks passed on the 1.3 layout: four-state
reset simulation of the patched RTL and of the 1.3 netlist, scan shift
through all 21 chains of the 1.3 netlist, rule report 0, 0 and 0 with each
planted violation counted, reserved-track DRC, floorplan and scan check,
block figures at the grade's period, the loadless-driver check, the flow
gate on both passes with the 1.3 flow's name and no setup row, and the
minimum ``clk_la`` period of the committed slow model::

    loadless_drivers: PASS, every cell of foraker_ela with outputs drives a load
    liberty_min_period: views/1.3/foraker_ela_slow.lib gives clk_la a minimum period of 656.8 ps
    liberty_min_period: PASS, at most 666.6 ps

The layouts
-----------

The rebuilt layouts of releases 1.0, 1.1 and 1.2 have the DEF hashes of
s4, s6 and s9 (``make compare-start-hashes``), so their whole sign-offs
were not run again, and the 1.3 layout equals that of s12::

    9869517cb1bd08eba87a09740f021fc2d1dfb753dcd941780a850945759ac92e  build/pnr/final.def          (s4)
    56f796523245af33917fa1d83acb6a81f3c21081a38d7f58f7ca7cc7046844d6  build/dr24/pnr/final.def     (s6)
    0c800577f724e64c037ce90343788ddac5a18f2584d94340254f71e7b2eb4fbe  build/g1500/pnr/final.def    (s9)
    9b371a1546760855469520679705d40199388db5d46391b0984ab05b889b1ca7  build/compare/pnr/final.def  (s12)

The frozen check counts what the ECO changed against the 1.2 layout, each
at the bound that *Foraker-ELA specification* (Release 1.3) derives::

    cells_moved 0 (at most 0), cells_added 482 (at most 482), cells_removed 152 (at most 152)
    cells_resized 27 (at most 27), nets_rerouted 999 (at most 999)

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - s9 (1.2 at 666.6 ps)
     - s13 (1.3 at 666.6 ps)
   * - Setup slack, func at SS, sign-off
     - +3.2 ps
     - +11.5 ps
   * - Setup slack, func at SS, the flow's timing
     - -3.6 ps
     - +10.1 ps
   * - Worst limit flag, sign-off and flow
     - +3.2 ps, -3.6 ps
     - +177.2 ps, +165.1 ps
   * - Hold slack, func at SS and FF
     - +22.2 ps, +9.7 ps
     - +22.8 ps, +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +170.1 ps, +9.7 ps
     - +170.1 ps, +9.7 ps
   * - ``clk_la`` skew over all sinks, SS and FF (block figures)
     - 48.8 ps, 29.9 ps
     - 48.8 ps, 29.9 ps
   * - ``clk_la`` insertion, SS and FF (block figures)
     - 300.7 ps, 189.6 ps
     - 300.6 ps, 189.6 ps
   * - Port registers from the mean arrival (sign-off, limit 33.3 ps)
     - 20.4 ps
     - 20.5 ps
   * - Static IR drop
     - 1.17% (8.2 mV)
     - 1.17% (8.2 mV)
   * - Power of the workload run at TT
     - 139.6 mW
     - 139.6 mW
   * - SLVT share (block figures)
     - 8.26%
     - 8.10%
   * - Utilization over the L (block figures)
     - 61.46%
     - 61.48%
   * - Rule report, rules 1, 2 and 3
     - 0, 0, 0
     - 0, 0, 0
   * - Router markers at the notch (``tool:`` row)
     - 162
     - 162 in each of the two passes
   * - Cells in the block figures, synthesized cells
     - 66,550; 55,168
     - 66,880; 55,168
   * - Minimum ``clk_la`` period of the slow model
     - 670.2 ps
     - 656.8 ps
   * - Mutants caught, all and control
     - 93.3%, 95.0%
     - 96.7%, 95.0%
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%

The 1.2 layout is still built and gated as released, so its flow gate keeps
the row ``g1500-flow-setup -3.6`` in ``signoff/pending``; the 1.3 layout's
gate (``compare``) needed no setup row. Nothing failed on the way in this
run.
