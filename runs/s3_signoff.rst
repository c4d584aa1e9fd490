Sign-off run s3
===============

The whole sign-off run on the outline that 61% utilization gives, 388.80 by
194.40 um, from a clean checkout of commit cbc0edc with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--record``. The RTL is the frozen RTL
with the fixes for DR-15 and DR-23 (capture status bit 3, trigger written).
The flow, the project's own checks and the sign-off command ran in that
order, and it wrote ``runs/signoff.csv``.

Verdict
-------

::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1415 s
    PASS  ir           2 of 2 items passed, 1885 s
    PASS  clocks       16 of 16 items passed, 1940 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 112 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foraker_ela: 29 passed; not applicable: lock, frozen, antenna, levels, record

The clean checkout lies outside the project's own folder tree, so the lock
check had no locked copy to compare with there, and it passed in the
working checkout (``signoff run ... --only lock``). The goal
``die_area_um2`` reads 75,583 um2 against its 75,900. The project's own
checks passed on the same layout before the sign-off command ran: the
four-state reset simulation, the scan shift simulation through all 21
chains, the rule report (0, 0 and 0) and its planted faults, the
reserved-track DRC, the floorplan and scan check, the block figures and
the flow gate.

What changed since s2
---------------------

The outline is sized from the routed area of s2 (12,248 um2 of standard
cells with taps and endcaps) rather than from the synthesized area with a
growth guess, and the height moved one step of the 2.16 um grid down. The
central region took the whole 4.32 um of width, as the least dense region
of s2 (see *Foraker-ELA specification*, Regions). At global route of r13
the corridor east of the notch used 56.0% of its free M6 tracks, against
52.4% in s2, with no overflow, so the outline went on to routing. In r16,
the layout of s3, it uses 52.3% of M6 and 2.8% of M7, and the corridor's
cell density is 50.1% (46.7% in s2). The flow runs of this outline were:

- r13. ``make final`` on the new outline. The ECO stage now repairs hold on
  the extracted wires. With the repair's defaults it padded every endpoint
  that met hold narrowly and added 2,583 buffers (12,305 to 12,499 um2) for
  5 endpoints under the 10 ps margin.
- r14. The same repair limited to the endpoints under the margin
  (``-hold_missed_only``) added 6 buffers and took hold at FF from +8.7 to
  +10.1 ps on the flow's extraction. A partial sign-off run on this layout
  passed every layout and timing check. The rule report then found two
  rule 1 violations: ``clknet_leaf_4_clk_la`` and ``clknet_leaf_77_clk_la``
  had M2 jumpers of 0.3 and 0.4 um at (245, 91.4) um. At detailed route
  there were 19 such segments on 3 nets, and the ECO's own route had
  mended one net by chance.
- r15. The ECO stage routed the two nets again, alone and then under a
  routing obstruction over the jumper. The router drew the same jumper, and
  then the same jumper one M2 track higher, so the stage stopped after three
  rounds as written.
- r16. Cause and fix. The jumpers join the input pins of two clock buffers
  of one net placed side by side (``clkbuf_leaf_76_clk_la`` and
  ``clkbuf_leaf_79_clk_la``, 0.65 um apart in one row). The clock tree step
  now keeps four free sites beside each of the 922 tree buffers, and
  detailed routing left no rule 1 violation. The ECO's rule 1 round stays
  in the flow as a check that fails the stage if a violation comes back.

Hold at FF was +5.5 ps in s2, at the observation input registers
(``obs2_data[61]`` to its port register). The cause was that hold was
repaired only on global routes, with a 10 ps margin, and detailed routing
took about 4 ps of it back on those short input wires, with no repair
afterwards. The budget stays as it was, with a minimum input delay of 0 ps
against the mean clock arrival. In s3 the worst hold at FF is +9.7 ps,
between two comparator registers, and every observation input has more
than 10.4 ps.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - s2
     - s3
   * - Outline, die area
     - 393.12 x 196.56 um, 77,272 um2
     - 388.80 x 194.40 um, 75,583 um2
   * - Utilization over the L (block figures)
     - 59.9%
     - 61.46%
   * - Standard-cell area, placed cells
     - 12,248 um2, 65,297
     - 12,369 um2, 66,534
   * - Setup slack, func at SS
     - +20.8 ps
     - +33.7 ps
   * - Hold slack, func at FF
     - +5.5 ps
     - +9.7 ps
   * - Setup and hold slack, shift at SS and FF
     - +208.5 ps, +5.5 ps
     - +244.2 ps, +9.7 ps
   * - ``clk_la`` skew over all sinks at SS (block figures, sign-off)
     - 39.0 ps, 30.7 ps
     - 48.8 ps, 32.0 ps
   * - ``clk_la`` insertion delay at SS (block figures)
     - 304.8 ps
     - 300.7 ps
   * - Port registers, farthest from the mean of all registers (sign-off)
     - 13.1 ps
     - 20.4 ps
   * - Port registers, spread at SS (block figures)
     - 16.4 ps
     - 28.8 ps
   * - Static IR drop
     - 1.41% (9.9 mV)
     - 1.06% (7.4 mV)
   * - Power of the workload run, of it macros
     - 129.4 mW, 92.3 mW
     - 129.3 mW, 92.3 mW
   * - SLVT share
     - 5.0%
     - 8.2%
   * - Router markers, sign-off DRC violations
     - 162, 0
     - 162, 0
   * - Rule report, rules 1 to 3
     - 0, 0, 0
     - 0, 0, 0

The skew over all sinks and the port-register spread grew with the new
tree, which the padded buffers and the smaller outline built differently.
Both stay inside their limits (60 ps, and 37 ps from the mean for sign-off's
port-register check), but the port registers have less margin than in s2.
The SLVT share grew because repair on the smaller outline swapped more
cells, and it is far below 32%.

Worst paths
-----------

The ten worst setup paths in ``func`` at SS and hold paths at FF, from
sign-off's timing of the s3 layout (the command's own script, run again
with ten paths a group):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Setup
     - From
     - To
   * - +33.7
     - ``scan_in[17]``
     - ``g_capture[0].u_capture.sram_wd[43]`` (falling edge)
   * - +34.8
     - ``scan_in[6]``
     - ``g_capture[7].u_capture.sram_wd[63]`` (falling edge)
   * - +41.1
     - ``scan_in[18]``
     - ``g_capture[1].u_capture.sram_wd[86]`` (falling edge)
   * - +41.1
     - ``scan_in[3]``
     - ``g_capture[2].u_capture.sram_wd[5]`` (falling edge)
   * - +42.6
     - ``scan_in[19]``
     - ``g_capture[0].u_capture.sram_wd[123]`` (falling edge)
   * - +42.6
     - ``u_sequencer.count[96]``
     - ``u_sequencer.counter_flag[3]``
   * - +44.0
     - ``scan_in[16]``
     - ``g_capture[1].u_capture.sram_wd[7]`` (falling edge)
   * - +48.4
     - ``scan_in[15]``
     - ``g_capture[1].u_capture.sram_wd[21]`` (falling edge)
   * - +49.3
     - ``scan_in[0]``
     - ``g_capture[2].u_capture.sram_wd[23]`` (falling edge)
   * - +49.8
     - ``scan_in[7]``
     - ``g_capture[7].u_capture.sram_wd[104]`` (falling edge)

A scan path is a hold path into a scan flop's SI pin, which the library
times in ``func`` too. The scan inputs reach the first flop of their chain, a falling-edge macro
input register, in half a cycle with 20% of the period as input delay. In
``func`` the scan mux deselects them, but the library times them. The
worst register-to-register path is the sequencer's counter compare.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Hold
     - From
     - To
   * - +9.7
     - ``g_port[4]...g_comparator[3]...g_word[7].stored[0]``
     - ``...g_word[8].stored[0]`` (scan path)
   * - +9.9
     - ``u_ring_bridge.u_cmd_wptr_sync.sync_meta[3]``
     - ``u_ring_bridge.u_cmd_wptr_sync.sync_out[3]``
   * - +10.0
     - ``g_port[4].u_port.cap_tag[0]``
     - ``g_capture[6].u_capture.g_line[3].sample[64]`` (scan path)
   * - +10.1
     - ``g_port[4].u_port.cap_data[18]``
     - ``g_capture[6].u_capture.g_line[3].sample[65]`` (scan path)
   * - +10.2
     - ``ring_in_data[13]``
     - ``u_ring_node.stage_data[13]``
   * - +10.3
     - ``g_capture[2].u_capture.sram_wd[35]``
     - ``g_capture[2].u_capture.sram_wd[33]`` (scan path)
   * - +10.3
     - ``g_capture[5].u_capture.sram_wd[48]``
     - ``g_capture[5].u_capture.sram_wd[12]`` (scan path)
   * - +10.3
     - ``g_port[1].u_port.sample_data[29]``
     - ``g_port[0].u_port.write_data[13]`` (scan path)
   * - +10.3
     - ``u_regbus.req_valid[8]``
     - ``g_capture[6].u_capture.g_line[2].sample[68]`` (scan path)
   * - +10.4
     - ``g_capture[6].u_capture.g_line[0].sample[56]``
     - ``g_port[6].u_port.cap_data[61]`` (scan path)

Not checked here
----------------

The DRC deck ran on the windows that the sign-off command draws (156 of the
die's windows), not on every window. The router's 162 markers at the notch
pins stand in ``signoff/pending`` as a fault of the router, since the
sign-off routing check and OpenROAD's checker find none. The bench in this
run is that of commit cbc0edc, before the command-cycle and DR-24 checks
were added to it.
