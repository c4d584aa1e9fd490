Release run s6: release 1.1
===========================

The release run of release 1.1: ``make release-1.1-checkout`` at commit
ae2f66d, which cloned the project into a clean checkout beside the working
one (``../main-release-1.1``, empty build folder) and ran ``make
release-1.1`` there. It rebuilt release 1.0 from the RTL through its ECO
stage, applied the DR-24 ECO to the routed 1.0 database, built the 1.1
views, ran the project's own checks on the ECO layout, and then ran the
sign-off command with the release bars on the ECO's configuration
(``signoff run signoff/foraker_ela_dr24.toml --release``). It took 61
minutes on this machine.

Verdict
-------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         1 of 1 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 231 s
    PASS  slack        42 of 42 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 1439 s
    PASS  ir           2 of 2 items passed, 1662 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 678 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS foraker_ela-dr24: 32 passed; not applicable: antenna, levels

Every check was judged. The lock check compared the 50 locked files of
release 1.0 (RTL, constraints, the flow's scripts and the synthesis script)
with the clean checkout and found none changed. Antenna is not applicable
because the kit has no antenna rules, and levels because the block has no
hardened sub-block. The record check compared 19 figures with those of s5
in ``runs/signoff.csv``, and the rebuilt check found the committed 1.1
abstract and timing models equal to those that the run built. All nine
faults were planted in copies of the project with the ECO layout, the three
release-only ones among them::

    weak_clock_branch        block_figures: FAIL clk_la_skew_func_slow_ps
    extra_sram               block_figures: FAIL utilization_pct
    slvt_everywhere          block_figures: FAIL slvt_pct
    router_violations        flow_gate: FAIL router DRC violations
    broken_scan_link         scan: 1 of 21 chains failed
    unreset_channel_request  xprop: RTL run FAILED
    wire_on_reserved_track   reserved_track_drc: FAIL, wires on the reserved tracks add 1 violations
    turned_macro             check_floorplan: FAIL in macros
    planted_rule_violations  rule_report: FAIL

Before sign-off, the project's checks passed on the ECO layout: four-state
reset simulation of the patched RTL and of the ECO netlist, scan shift
through all 21 chains of the ECO netlist, rule report 0, 0 and 0 with each
planted violation counted, reserved-track DRC (2,279 wires laid, 0 markers
added), floorplan and scan check, block figures and flow gate.

The ECO
-------

The rebuilt 1.0 layout was equal byte for byte to that of s3 and s4, and
the ECO layout to that of e1 and s5 (same DEF hashes). The frozen check
counts what the ECO changed against the 1.0 layout, each within the bound
that *Foraker-ELA specification* (Release 1.1) derives:

::

    figures: cells_added=8 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=37

The changed cone, cells and nets are listed in ``runs/e1_dr24_eco.rst``.
Ports, pin shapes, pin order, outline and clock tree are unchanged.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - s4 (1.0)
     - s6 (1.1)
   * - Setup slack, func at SS
     - +33.7 ps
     - +33.3 ps
   * - Hold slack, func at SS and FF
     - +23.9 ps, +9.7 ps
     - +23.9 ps, +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +244.2 ps, +9.7 ps
     - +244.2 ps, +9.7 ps
   * - ``clk_la`` skew over all sinks, SS and FF (block figures)
     - 48.8 ps, 29.9 ps
     - 48.8 ps, 29.9 ps
   * - ``clk_la`` insertion, SS and FF (block figures)
     - 300.7 ps, 189.6 ps
     - 300.7 ps, 189.6 ps
   * - Port registers from the mean arrival (sign-off), and their spread
       at SS (block figures)
     - 20.4 ps, 28.8 ps
     - 20.4 ps, 28.8 ps
   * - Static IR drop
     - 1.06% (7.4 mV)
     - 1.06% (7.4 mV)
   * - Power of the workload run
     - 129.2 mW
     - 129.2 mW
   * - Die area, standard-cell area, placed cells
     - 75,583 um2, 12,369 um2, 66,534
     - 75,583 um2, 12,369 um2, 66,534
   * - Synthesized cells
     - 55,202
     - 55,168
   * - Rule report, rules 1, 2 and 3
     - 0, 0, 0
     - 0, 0, 0
   * - Router markers (all at the notch)
     - 162
     - 162
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%

The worst setup path is the same in both runs (``scan_in[17]`` to a capture
register of port 0, in ``func``), and it lies outside the ring node. Its
slack moved by 0.4 ps, and this run does
not show where that comes from. The synthesized count is that of the patched RTL, which sign-off compares
with the ECO netlist, and the placed count is unchanged because eight cells
replaced eight.

What failed on the way
----------------------

The first start of this run, at commit 9efc478, stopped
in the project's checks: the scan shift simulation of the ECO netlist named
the copies of the cell models under the folder that the ECO's four-state
simulation uses, whose stamp the scan fragment does not know. On the working
checkout the release's stamp was already there, so the fault showed only in
the clean checkout. The scan simulation now uses the release's copies
(commit ae2f66d), and the second start passed.

Not checked here
----------------

The DRC deck ran on the windows that the sign-off command draws, not on
every window of the die. The fault copies of the project lacked large built
files, which no fault needed. The SRAM timing, power and IR figures are
estimates on the macro's typical-only model.
