Release run s16: release 1.4
============================

The release run of release 1.4: ``make release-1.4-checkout`` at commit
dfb678c, which cloned the project into a clean checkout beside the working
one (``../main-release-1.4``, empty build folder) and ran ``make
release-1.4`` there. It rebuilt release 1.0 from the RTL, applied the ECOs
of releases 1.1, 1.2 and 1.3, compared the four layouts with those of their
release runs, applied the ring ECO of release 1.4, built the 1.4 views, ran
the project's own checks on the 1.4 layout, and then ran the sign-off
command with the release bars on the 1.4 configuration (``signoff run
signoff/foraker_ela_1500_r14.toml --release``). It took 65 minutes, 42 of
them in the sign-off command. A first start at the same commit stopped in
the ECO's scan step when the machine's disk filled with earlier clean
checkouts, and ran through after they were removed.

Verdict
-------

::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 279 s
    PASS  slack        42 of 42 items passed, 848 s
    PASS  bench        16 of 16 items passed, 906 s
    PASS  clocks       16 of 16 items passed, 1676 s
    PASS  mutants      2 of 2 items passed, 1728 s
    PASS  ir           2 of 2 items passed, 1897 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 643 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS foraker_ela_1500-r14: 32 passed; not applicable: antenna, levels

Every check was judged. The lock check compared the 61 locked files (RTL,
constraints, the flow's scripts, the synthesis script, the testbench, the
1.1 patches, the grade's constraints patch, the 1.3 bench patch and the
limits) with the clean checkout and found none changed, and no pending row
off the locked list. Antenna is not applicable because the kit has no
antenna rules, and levels because the block has no hardened sub-block. The
record check compared 19 figures with those of s15 in
``runs/signoff.csv``, each equal, and the rebuilt check found the committed
1.4 abstract and timing models equal to those that the run built. The bench
was the 1.4 copy, and its twelve runs passed at 666.6 ps in 21.2 s of
simulation. The mutant draw caught 29 of 30 (96.7%) and 19 of 20 control
mutants (95.0%); the survivors are the DR-27 and DR-28 mutants (24 and 105
of this draw), whose claims the 1.4 bench asserts in make's runs. All
twelve faults were planted in copies of the project with the 1.4 layout,
the four release-only ones among them, and the two scan faults read the
ECO's own chain list::

    router_violations               flow_gate: FAIL router DRC violations
    model_period_over_grade         liberty_min_period: FAIL, 670.0 ps is over 666.6 ps
    broken_scan_link                scan: 1 of 21 chains failed
    unreset_channel_request         xprop: RTL run FAILED
    wire_on_reserved_track          reserved_track_drc: FAIL, wires on the reserved tracks add 1 violations
    loadless_driver                 loadless_planted_inv (INVx1_ASAP7_75t_R) Y drives net loadless_planted_net without a load
    turned_macro                    check_floorplan: FAIL in macros
    planted_rule_violations         rule_report: FAIL
    port_registers_at_short_period  block_figures: FAIL port_arrival_off_mean_func_slow_ps
    slvt_everywhere                 block_figures: FAIL slvt_pct
    extra_sram                      block_figures: FAIL utilization_pct
    weak_clock_branch               block_figures: FAIL clk_la_skew_func_slow_ps

Before sign-off, the project's checks passed on the 1.4 layout: four-state
reset simulation of the 1.4 RTL and of the 1.4 netlist, the chain list
traced again from the netlist and equal to the ECO's, scan shift through
all 21 chains with that list, rule report 0, 0 and 0 with each planted
violation counted, reserved-track DRC, floorplan and scan check with that
list, block figures at the grade's period, the loadless-driver check, the
flow gate on the repair pass with the name ``dr25`` and no setup row, the
router's markers of both passes against those of 1.3, and the minimum
``clk_la`` period of the committed slow model::

    route_markers: build/dr25/pnr/edit/reports/3_route_drc.rpt: 162 markers, 0 added, 0 of the start's gone
    route_markers: build/dr25/pnr/reports/3_route_drc.rpt: 162 markers, 0 added, 0 of the start's gone
    loadless_drivers: PASS, every cell of foraker_ela with outputs drives a load
    liberty_min_period: views/1.4/foraker_ela_slow.lib gives clk_la a minimum period of 656.8 ps
    liberty_min_period: PASS, at most 666.6 ps

The layouts
-----------

The rebuilt layouts of releases 1.0 to 1.3 have the DEF hashes of s4, s6,
s9 and s13 (``make dr25-start-hashes``), so their whole sign-offs were not
run again, and the 1.4 layout equals that of s15::

    9869517cb1bd08eba87a09740f021fc2d1dfb753dcd941780a850945759ac92e  build/pnr/final.def          (s4)
    56f796523245af33917fa1d83acb6a81f3c21081a38d7f58f7ca7cc7046844d6  build/dr24/pnr/final.def     (s6)
    0c800577f724e64c037ce90343788ddac5a18f2584d94340254f71e7b2eb4fbe  build/g1500/pnr/final.def    (s9)
    9b371a1546760855469520679705d40199388db5d46391b0984ab05b889b1ca7  build/compare/pnr/final.def  (s13)
    cf48bc214dfa2138b25d5ef24e4cd2a4ded01231cb740bcd04dbfa6ef8bca769  build/dr25/pnr/final.def     (s15)

The frozen check keeps ports, pins, pin order, outline and placement of the
1.3 layout (the 30 removed gates listed), and counts what the ECO changed,
each at the bound that *Foraker-ELA specification* (Release 1.4) derives::

    cells_moved 0 (at most 0), cells_added 415 (at most 415), cells_removed 30 (at most 30)
    cells_resized 4 (at most 4), nets_rerouted 761 (at most 764)

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - s13 (1.3 at 666.6 ps)
     - s16 (1.4 at 666.6 ps)
   * - Setup slack, func at SS, sign-off
     - +11.5 ps
     - +10.5 ps
   * - Setup slack, func at SS, the flow's timing
     - +10.1 ps
     - +10.0 ps
   * - Hold slack, func at SS and FF
     - +22.8 ps, +9.7 ps
     - +22.8 ps, +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +170.1 ps, +9.7 ps
     - +115.9 ps, +9.7 ps
   * - ``clk_la`` skew over all sinks, SS and FF (block figures)
     - 48.8 ps, 29.9 ps (20,790 sinks)
     - 48.9 ps, 29.9 ps (20,827 sinks)
   * - ``clk_la`` insertion, SS and FF (block figures)
     - 300.6 ps, 189.6 ps
     - 300.7 ps, 189.7 ps
   * - ``clk_ring`` skew, SS and FF (block figures, no target)
     - 4.0 ps, 4.6 ps
     - 6.1 ps, 5.4 ps (646 sinks)
   * - ``clk_ring`` insertion, SS and FF (block figures, no target)
     - 116.9 ps, 78.2 ps
     - 119.8 ps, 79.8 ps
   * - Port registers from the mean arrival (sign-off, limit 33.3 ps)
     - 20.5 ps
     - 20.5 ps
   * - Static IR drop
     - 1.17% (8.2 mV)
     - 1.17% (8.2 mV)
   * - Power of the workload run at TT
     - 139.6 mW
     - 139.7 mW
   * - SLVT share (block figures)
     - 8.10%
     - 8.06%
   * - Utilization over the L (block figures)
     - 61.48%
     - 61.59%
   * - Rule report, rules 1, 2 and 3
     - 0, 0, 0
     - 0, 0, 0
   * - Router markers at the notch (``tool:`` row)
     - 162
     - 162, none added
   * - Cells: placed (block figures), synthesis of the RTL
     - 66,880, 55,168
     - 67,265, 55,612
   * - Scan chains, ``clk_la`` and ``clk_ring``
     - 1,034 or 1,035, and 578
     - 1,035 or 1,036, and 622
   * - Minimum ``clk_la`` period of the slow model
     - 656.8 ps
     - 656.8 ps
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%

The shift setup slack falls because the bridge's new take logic lies on the
crossing from the command FIFO's words to the held-write registers
(``cmd_mem[3][32]`` to ``hold_addr[7][5]``), which the crossing constraint
bounds by one ``clk_la`` period of the grade in both modes. It keeps
108.1 ps in the flow and 115.9 ps in sign-off.

What was not checked
--------------------

The DRC deck ran on 156 of the die's 780 windows, and the SRAM's timing and
power are typical-only estimates, as in every release. The DR-27 and DR-28
assertions are not part of sign-off's bench run, which refuses a bench that
reaches inside the design; they ran in ``make dr25-bench`` on the RTL.
