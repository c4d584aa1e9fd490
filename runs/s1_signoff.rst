Sign-off run s1
===============

The first whole sign-off run on the frozen RTL (commit 018cd67), with the
layout that make final built at commit 9b3c17b (synthesis, floorplan to
detailed route, fill and GDS), the one after r11 that run r12 then repaired. It ran every check in both modes at SS, TT and
FF, with the sign-off command's own extraction and 5% derates.

Verdict
-------

::

    SIGNOFF FAIL foraker_ela (not signed off): 27 passed; failed: electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every function, logic, layout, decks and timing check passed except two:

::

    FAIL  electrical   11 of 13 items passed, 654 s
            fail slew/func/SS: 10 pins over; worst rebuffer9720/A 0.3498 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst rebuffer9720/A 0.3498 ns (at most 0.32)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for foraker_ela: run once with --record

The ten pins lie on one net. Setup repair had left a single ``INVx1`` (R
flavour) driving nine ``INVx2`` and ``INVx4`` inverters of a fan-out tree, and
its slew at SS, with the sign-off extraction and derate, came to 350 ps
against Liberty's 320 ps. The net is a branch of the scan_en tree, which the
flow's timer took as constant and gave no slew. The fix is a second design
repair with scan_en free after global route, and a scripted ECO stage on the
routed database (run r12). The record check needs a
run with ``--record``, which CI cannot make.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - Setup slack, func at SS / TT / FF
     - +38.9 / +77.4 / +98.6 ps
     - >= 0
   * - Hold slack, func at SS / TT / FF
     - +26.2 / +17.5 / +9.8 ps
     - >= 0
   * - Setup and hold slack, shift at SS
     - +234.3 ps, +26.2 ps
     - >= 0
   * - Mean ``clk_la`` arrival at registers, func at SS / FF
     - 260 / 161 ps
     - 380 ps
   * - Synthesized cells, placed cells
     - 55,315, 66,047
     -
   * - Standard-cell area, macro area
     - 12,328 um2, 22,472 um2
     -
   * - Power of the workload run, of it macros
     - 129.5 mW, 92.3 mW
     -
   * - Static IR drop
     - 1.22% (8.5 mV)
     - 2.5%
   * - Router violations (sign-off's checker), DRC violations
     - 0, 0
     - 0
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - 90%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 85%, 70%
   * - Capture throughput, trigger latency
     - 1,024 bits a cycle, 5 cycles
     - 1,024, at most 6

Not checked here
----------------

The DRC deck ran on the windows that the sign-off command draws, not on
every window of the die. Flat timing across a hierarchy does not apply, since
the block is one level.
