Sign-off run s2
===============

The whole sign-off run on the RTL at commit 0f5a66b (the frozen RTL with the
ring node's fix for design review finding DR-15) and the layout of make final
at that RTL, which includes the slew ECO stage of run r12. It ran every check
in both modes at SS, TT and FF with ``--record``, from commit f6a40fb.

Verdict
-------

::

    PASS  electrical   13 of 13 items passed, 686 s
    PASS  slack        42 of 42 items passed, 688 s
    PASS  drc          3 of 3 items passed, 1025 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1453 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew of the scan_en branch that failed s1 is 0.23 ns at SS after the
repair at global route. The record check writes ``runs/signoff.csv`` in this
run and compares it in later ones.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - s1
     - s2
   * - Setup slack, func at SS
     - +38.9 ps
     - +20.8 ps
   * - Hold slack, func at FF
     - +9.8 ps
     - +5.5 ps
   * - Setup slack, shift at SS
     - +234.3 ps
     - +208.5 ps
   * - Slew pins over the limit at SS
     - 10
     - 0
   * - Synthesized cells, placed cells
     - 55,315, 66,047
     - 55,216, 65,297
   * - Standard-cell area
     - 12,328 um2
     - 12,248 um2
   * - Power of the workload run, of it macros
     - 129.5 mW, 92.3 mW
     - 129.4 mW, 92.3 mW
   * - Static IR drop
     - 1.22%
     - 1.41% (9.9 mV)
   * - ``clk_la`` mean arrival, skew at SS, port-register skew
     - 260 ps
     - 265 ps, 30.7 ps, 13.1 ps
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%

The worst setup path at SS runs inside the sequencer's counters
(``u_sequencer.count[96]`` to ``count[127]``, +20.8 ps). The worst hold path
at FF runs from an observation input to its port input register
(``obs2_data[61]`` to ``g_port[2].u_port.sample_data[61]``, +5.5 ps), with
the locked minimum input delay of 0 ps.

The project's own checks passed on the same layout: the rule report (0, 0
and 0), the floorplan and scan check, the flow gate, equivalence of
``build/pnr/final.v`` with the RTL, the four-state reset simulation, the scan
shift simulation through all 21 chains, the reserved-track DRC and the block
figures (utilization 59.9% over the L, SLVT 5.0%, ``clk_la`` skew 39.0 ps
and insertion 304.8 ps at SS over all 20,790 sinks).

Not checked here
----------------

The DRC deck ran on the windows that the sign-off command draws, not on every
window of the die. Hold at FF has 5.5 ps of margin, which leaves little room
for a change of the layout.
