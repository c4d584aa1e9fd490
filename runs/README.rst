Layout runs
===========

Each run is the layout flow (make final) on the netlist and constraints of
its time. Slacks are at the slow corner for setup and the worse of both
corners for hold, on estimated parasitics up to global route and extracted
ones after detailed route. Area is the standard-cell area without taps,
endcaps and fill. The runs that decided something have a record of their
own.

====  ============  ========  ========  ========  ========  ======  ===========  ========================
Run   Stage         WNS ps    TNS ps    Hold ps   Overflow  DRC     Area um2     Record
====  ============  ========  ========  ========  ========  ======  ===========  ========================
r1    global route  -88.9     -892.7    +5.8      0         ..      12,212       `r1 <r1_clock_insertion.rst>`_
r2    global route  +13.7     0         +8.7      0         ..      12,125       `r1 <r1_clock_insertion.rst>`_
r3    final         ..        ..        ..        0         168     12,022       `r3 <r3_power_stacks.rst>`_
r4    final         +39.9     0         +4.2      0         168     12,022       `r3 <r3_power_stacks.rst>`_
r5    final         +13.6     0         +6.9      0         168     12,039       `r5 <r5_sram_clock_load.rst>`_
r6    final         +38.7     0         +5.3      0         168     12,080       `r6 <r6_routed.rst>`_
r7    final         +43.8     0         +2.8      0         168     12,028       `r7 <r7_clock_layers.rst>`_
r8    final         +45.6     0         +6.1      0         168     12,039       `r7 <r7_clock_layers.rst>`_
r9    final         +40.9     0         +7.4      0         162     12,158       `r9 <r9_port_buffers.rst>`_
r10   final         +18.5     0         +8.4      0         162     12,009       `r10 <r10_notch_pins.rst>`_
r11   final         +24.3     0         +4.9      0         162     12,210       `r11 <r11_decks.rst>`_
r12   final         +32.9     0         +8.4      0         162     12,308       `r12 <r12_eco.rst>`_
s1    sign-off      +38.9     0         +9.8      0         0       12,328       `s1 <s1_signoff.rst>`_
s2    sign-off      +20.8     0         +5.5      0         0       12,248       `s2 <s2_signoff.rst>`_
r13   final         +39.0     0         +12.2     0         162     12,499       `s3 <s3_signoff.rst>`_
r14   final         +39.0     0         +10.1     0         162     12,305       `s3 <s3_signoff.rst>`_
r15   ECO stage     ..        ..        ..        0         162     12,305       `s3 <s3_signoff.rst>`_
r16   final         +36.6     0         +10.1     0         162     12,369       `s3 <s3_signoff.rst>`_
s3    sign-off      +33.7     0         +9.7      0         0       12,369       `s3 <s3_signoff.rst>`_
s4    release       +33.7     0         +9.7      0         0       12,369       `s4 <s4_release.rst>`_
e1    ECO steps     +36.6     0         +10.1     0         162     12,369       `e1 <e1_dr24_eco.rst>`_
s5    sign-off      +33.3     0         +9.7      0         0       12,369       `e1 <e1_dr24_eco.rst>`_
s6    release       +33.3     0         +9.7      0         0       12,369       `s6 <s6_release_1.1.rst>`_
s7    sign-off      +33.7     0         +9.7      0         0       12,369       ..
g1    ECO steps     -3.6      -6.2      +10.1     0         162     12,370       `g1 <g1_grade_eco.rst>`_
s8    sign-off      +3.2      0         +9.7      0         0       12,370       `g1 <g1_grade_eco.rst>`_
s9    release       +3.2      0         +9.7      0         0       12,370       `s9 <s9_release_1.2.rst>`_
s10   sign-off      +33.3     0         +9.7      0         0       12,370       `s10 <s10_r12.rst>`_
s11   release       +33.3     0         +9.7      0         0       12,369       ..
c1    ECO steps     +10.1     0         +10.1     0         162     12,382       `c1 <c1_compare_eco.rst>`_
s12   sign-off      +11.5     0         +9.7      0         0       12,382       `c1 <c1_compare_eco.rst>`_
s13   release       +11.5     0         +9.7      0         0       12,382       `s13 <s13_release_1.3.rst>`_
s14   sign-off      +33.7     0         +9.7      0         0       12,382       `s14 <s14_r13.rst>`_
d1    ECO steps     +10.0     0         +10.2     0         162     12,439       `d1 <d1_dr25_eco.rst>`_
s15   sign-off      +10.5     0         +9.7      0         0       12,439       `d1 <d1_dr25_eco.rst>`_
s16   release       +10.5     0         +9.7      0         0       12,439       `s16 <s16_release_1.4.rst>`_
s17   sign-off      +32.7     0         +9.7      0         0       12,439       `s17 <s17_r14.rst>`_
t1    placement     -69.8     -158.6    +1.5      ..        ..      11,694       `t1 <t1_rect_trials.rst>`_
t2    global route  -172.9    -3,124.1  +10.2     0         ..      12,550       `t1 <t1_rect_trials.rst>`_
t3    placement     ..        ..        ..        ..        ..      ..           `t1 <t1_rect_trials.rst>`_
t4    global route  -36.1     -118.4    +10.3     0         ..      12,392       `t1 <t1_rect_trials.rst>`_
t5    final         +8.5      0         +10.2     0         0       12,310       `t1 <t1_rect_trials.rst>`_
p1    final         +18.1     0         +10.1     0         0       12,388       `p1 <p1_rect_first_pass.rst>`_
s18   sign-off      +22.0     0         +9.1      0         0       12,388       `s18 <s18_rect.rst>`_
s19   sign-off      +62.2     0         +9.1      0         0       12,388       `s18 <s18_rect.rst>`_
s20   sign-off      +22.0     0         +9.1      0         0       12,388       `s18 <s18_rect.rst>`_
d2    ECO steps     +10.0     0         +10.3     0         162     12,441       `d2 <d2_dr29_eco.rst>`_
s21   sign-off      +10.5     0         +9.7      0         0       12,441       `s21 <s21_r15.rst>`_
s22   sign-off      +10.5     0         +9.7      0         0       12,441       `s21 <s21_r15.rst>`_
s23   sign-off      +32.7     0         +9.7      0         0       12,441       `s21 <s21_r15.rst>`_
p2    final         +33.0     0         +10.5     0         0       12,402       `p2 <p2_rect_second_pass.rst>`_
s24   sign-off      +27.7     0         +10.1     0         0       12,402       `p2 <p2_rect_second_pass.rst>`_
s25   sign-off      +49.9     0         +10.1     0         0       12,402       `p2 <p2_rect_second_pass.rst>`_
====  ============  ========  ========  ========  ========  ======  ===========  ========================

Up to r8 the router ended with 168 markers: 162 between the pins on the notch
edges and the notch itself, and 6 between back-to-back SRAMs. From r9 on the
SRAM pairs keep a gap, and only the 162 at the notch remain, which the
router alone reports (see r10). Timing of r3 was read without wires and is
left out. From r8 on, the rule report counts no violation of the three
manufacturability rules on the routed block. From r9 on, make final also
writes final.gds. The RTL and constraints changed between r10 and r11, so
their slacks are not compared. From r12 on, make final ends with the ECO
step, which writes the hand-off files, and its slacks are the ones given.

Rows s1 to s4 are whole sign-off runs, with the sign-off command's own
extraction and timing at every mode and corner. Their DRC column counts the
sign-off routing check's and deck's violations, not the router's markers.
Runs s2 and s3 gave SIGNOFF PASS and wrote runs/signoff.csv, s3 last. Run s4
is the release run of release 1.0, with the release bars, and it compared
its figures with those of s3.

From r13 on, the outline is 388.80 by 194.40 um, which 61% utilization
gives on the routed area of s2, and the runs are not compared with the
earlier ones. Run r15 stopped in its ECO stage, because a clock tree net
still broke rule 1 after three routes, and r16 is the fix.

Run e1 is the ECO of release 1.1 on the routed database of s3 and s4, and
its row gives the slacks of its last step on its own extraction. Run s5 is
the whole sign-off run of release 1.1 with the ECO's configuration. It gave
SIGNOFF PASS and wrote the figures of ``foraker_ela-dr24`` into
runs/signoff.csv. Run s6 is the release run of release 1.1 from a clean
checkout beside the working one, with the release bars, and it compared its
figures with those of s5.

Run s7 is ``make signoff`` for release 1.0 in a clean checkout of commit
ce22535 beside the working one (``make checkout-signoff``). It rebuilt both
releases, ran the project's own checks on the 1.0 layout and gave SIGNOFF
PASS with the 1.0 configuration (31 passed, the lock among them; not
applicable frozen, antenna and levels), with every recorded figure within
2% of s3. It needs no record of its own.

Run g1 is the timing ECO of release 1.2 on the routed database of s6, at
the grade's period of 666.6 ps, and its row gives the slacks of its timing
step on its own extraction. Run s8 is the whole sign-off run of the grade
with its configuration, which gave SIGNOFF PASS and wrote the figures of
``foraker_ela_1500`` into runs/signoff.csv. Run s9 is the release run of
release 1.2 from a clean checkout beside the working one, with the release
bars, and it compared its figures with those of s8. Run s10 is the 1.2
layout against the limits of the 1.35 GHz part, so its slacks are at
740.7 ps. The rows of g1 and later are at 666.6 ps but for s10's.

Run s11 is ``make release-1.1-checkout`` again, at commit 99bfa45, after the
project's own check scripts changed for release 1.2 (the block figures take
the period from the design file and judge the port registers, the floorplan
check judges the target's measure of utilization, the flow gate reads named
flows). It gave SIGNOFF PASS for release 1.1 with the release bars (32
passed; not applicable antenna and levels), with all nine faults and the
record of s5. Its first start stopped in the 1.1 block figures when the
machine's disk filled with clean checkouts, and ran through after they
were removed. It needs no record of its own.


Run c1 is the compare ECO of release 1.3 on the routed database of s9, at
666.6 ps, and its row gives the slacks of its last timing step on its own
extraction. Before it, sign-off's timing alone timed the 1.2 layout (run
corr_12, ``signoff run signoff/foraker_ela_1500.toml --only timing``) for
the correlation of the two timers, which the record of c1 gives. Run s12 is
the whole sign-off run of release 1.3 with its configuration, which gave
SIGNOFF PASS and wrote the figures of ``foraker_ela_1500-r13`` into
runs/signoff.csv. Run s13 is the release run of release 1.3 from a clean checkout beside the
working one, with the release bars, and it compared its figures with those
of s12. Run s14 is the 1.3 layout against
the limits of the 1.35 GHz part, so its slacks are at 740.7 ps.

Run d1 is the ring ECO of release 1.4 on the routed database of s13, at
666.6 ps, and its row gives the slacks of its last timing step on its own
extraction. Run s15 is the whole sign-off run of release 1.4 with its
configuration, which gave SIGNOFF PASS and wrote the figures of
``foraker_ela_1500-r14`` into runs/signoff.csv. Run s16 is the release run
of release 1.4 from a clean checkout beside the working one, with the
release bars, and it compared its figures with those of s15. Run s17 is the
1.4 layout against the limits of the 1.35 GHz part, so its slacks are at
740.7 ps.

Runs t1 to t5 are trial placements of the 1.4 netlist on the rectangle of
release 2.0, at 666.6 ps, which chose its macro order and its scan pins; t3
stopped in detailed placement. Run p1 is the first full pass of release 2.0
(``make rect``) from its own synthesis, and its row gives the flow's slacks
after the ECO step. Runs s18 to s20 are sign-off of the layout of p1 with
``signoff/foraker_ela_rect_1500.toml`` at 666.6 ps and
``signoff/foraker_ela_rect.toml`` at 740.7 ps, so the slacks of s19 are at
740.7 ps. Run s20 is s18 again with ``--record``, which wrote the grade
configuration's figures.

Run d2 is the read-status ECO of release 1.5 on the routed database of
s16, at 666.6 ps, and its row gives the slacks of its last timing step on
its own extraction. Run s21 is the whole sign-off run of release 1.5 with
its configuration, which failed only the sdc check for want of a budget
for ``scan_en`` in shift. Runs s22 and s23 are ``make signoff`` after that
fix: the grade's configuration, which gave SIGNOFF PASS and wrote the
figures of ``foraker_ela_1500-r15`` into runs/signoff.csv, and the
1.35 GHz part's, whose slacks are at 740.7 ps. From d2 on, shift is timed
with the gated clocks present.

Run p2 is the second full pass of release 2.0, on its sources after they
took the 1.5 fix and shift constraints, and s24 and s25 are its sign-off
runs at both grades with ``--record``, which renewed the rows of both 2.0
configurations in runs/signoff.csv.
