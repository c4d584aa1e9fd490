Release run s9: release 1.2
===========================

The release run of release 1.2: ``make release-1.2-checkout`` at commit
f0f95bd, which cloned the project into a clean checkout beside the working
one (``../main-release-1.2``, empty build folder) and ran ``make
release-1.2`` there. It rebuilt release 1.0 from the RTL, applied the DR-24
ECO of release 1.1, compared both layouts with those of their release runs,
timed the 1.1 block under the grade's constraints, applied the grade's ECO,
built the 1.2 views, ran the project's own checks on the 1.2 layout, and
then ran the sign-off command with the release bars on the grade's
configuration (``signoff run signoff/foraker_ela_1500.toml --release``). It
took 60 minutes on this machine.

Verdict
-------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 300 s
    PASS  slack        42 of 42 items passed, 671 s
    PASS  clocks       16 of 16 items passed, 1475 s
    PASS  mutants      2 of 2 items passed, 1533 s
    PASS  power        4 of 4 items passed, 1673 s
    PASS  ir           2 of 2 items passed, 1850 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 686 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS foraker_ela_1500: 32 passed; not applicable: antenna, levels

Every check was judged. The lock check compared the 59 locked files (RTL,
constraints, the flow's scripts, the synthesis script, the testbench, the
1.1 patches and the limits) with the clean checkout and found none changed.
Antenna is not applicable because the kit has no antenna rules, and levels
because the block has no hardened sub-block. The record check compared 19
figures with those of s8 in ``runs/signoff.csv``, and the rebuilt check
found the committed 1.2 abstract and timing models equal to those that the
run built. All ten faults were planted in copies of the project with the
1.2 layout, the four release-only ones among them::

    slvt_everywhere                 block_figures: FAIL slvt_pct
    port_registers_at_short_period  block_figures: FAIL port_arrival_off_mean_func_slow_ps
    extra_sram                      block_figures: FAIL utilization_pct
    weak_clock_branch               block_figures: FAIL clk_la_skew_func_slow_ps
    router_violations               flow_gate: FAIL router DRC violations
    broken_scan_link                scan: 1 of 21 chains failed
    unreset_channel_request         xprop: RTL run FAILED
    wire_on_reserved_track          reserved_track_drc: FAIL, wires on the reserved tracks add 1 violations
    turned_macro                    check_floorplan: FAIL in macros
    planted_rule_violations         rule_report: FAIL

Before sign-off, the project's checks passed on the 1.2 layout: four-state
reset simulation of the patched RTL and of the 1.2 netlist, scan shift
through all 21 chains of the 1.2 netlist, rule report 0, 0 and 0 with each
planted violation counted, reserved-track DRC, floorplan and scan check,
block figures at the grade's period and the flow gate with the grade's own
row.

The layouts
-----------

The rebuilt layouts of releases 1.0 and 1.1 have the DEF hashes of s4 and
s6, so their whole sign-offs were not run again (``make
grade-start-hashes``), and the 1.2 layout equals that of s8::

    9869517cb1bd08eba87a09740f021fc2d1dfb753dcd941780a850945759ac92e  build/pnr/final.def        (s4)
    56f796523245af33917fa1d83acb6a81f3c21081a38d7f58f7ca7cc7046844d6  build/dr24/pnr/final.def   (s6)
    0c800577f724e64c037ce90343788ddac5a18f2584d94340254f71e7b2eb4fbe  build/g1500/pnr/final.def  (s8)

The frozen check counts what the ECO changed against the 1.1 layout, each
within the bound that *Foraker-ELA specification* (Release 1.2) derives::

    figures: cells_added=16 cells_removed=0 cells_resized=102 cells_moved=0 nets_rerouted=43

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - s6 (1.1 at 740.7 ps)
     - s9 (1.2 at 666.6 ps)
   * - Setup slack, func at SS
     - +33.3 ps
     - +3.2 ps
   * - Hold slack, func at SS and FF
     - +23.9 ps, +9.7 ps
     - +22.2 ps, +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +244.2 ps, +9.7 ps
     - +170.1 ps, +9.7 ps
   * - ``clk_la`` skew over all sinks, SS and FF (block figures)
     - 48.8 ps, 29.9 ps
     - 48.8 ps, 29.9 ps
   * - ``clk_la`` insertion, SS and FF (block figures)
     - 300.7 ps, 189.6 ps
     - 300.7 ps, 189.6 ps
   * - Port registers from the mean arrival (sign-off, limit 5% of the
       period)
     - 20.4 ps (of 37.0)
     - 20.4 ps (of 33.3)
   * - Static IR drop
     - 1.06% (7.4 mV)
     - 1.17% (8.2 mV)
   * - Power of the workload run at TT
     - 129.2 mW
     - 139.6 mW
   * - SLVT share (block figures)
     - 8.22%
     - 8.26%
   * - Utilization over the L (block figures)
     - 61.46%
     - 61.46%
   * - Rule report, rules 1, 2 and 3
     - 0, 0, 0
     - 0, 0, 0
   * - Router markers (all at the notch)
     - 162
     - 162
   * - Cells in the block figures, synthesized cells
     - 66,534, 55,168
     - 66,550, 55,168
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 93.3%, 95.0%

The worst setup path at 666.6 ps runs from ``count[65]`` to the limit flag
``counter_flag[2]`` of the sequencer, one of the two that the ECO's last
attempt closed (``runs/g1_grade_eco.rst``). Setup in ``shift`` fell by
74.1 ps because the asynchronous bound, which both modes share, follows the
period: its worst path is the command FIFO's read pointer of the ring
bridge. The power rises with the clock: 139.6 mW at 666.6 ps against
129.2 mW at 740.7 ps, the macros 98.8 mW of it, and 2.2 mW of leakage. The
IR drop follows the power. The mutants come from the grade's own draw,
which holds one that the bench misses (design review DR-26).

What failed on the way
----------------------

The first start of this run, at commit 4d35df6, passed 31 checks and
stopped in the faults: the new port-register fault had a command and no
build, which sign-off refuses to plant, and ``signoff validate`` had not
caught it. The fault now plants a copy of the grade's design file with
``clk_la`` at 0.3 ns, and the block figures take the period from the design
file. A hand run of the fault's command on the 1.2 layout printed the
expected failure (18.6 ps against 15 ps) before this start.
