Run r9: scan input buffers and the SRAM back gap
================================================

Sign-off's electrical check on the layout of r8 found two ports without a
buffer::

    port_buffers fail 2 ports meet logic with no buffer or pad between: scan_in[10], scan_in[9]

The port buffers go in before global placement, and at that point the scan
inputs drive nothing, because the chains are stitched after it. No scan input
got a port buffer. The stitch connects an unbuffered scan input straight to
the SI pin of the first flop of its chain, and the later repairs put hold or
rebuffering cells on 19 of the 21 inputs by chance. The stitch now puts a
BUFx2 at the pin of every scan input that has no port buffer.

In r9 that buffer was plain, and setup repair took four of them out again
(scan_in[3], [8], [9] and [10] met their first flop directly). From r10 on
the inserted buffer is marked dont-touch, and the final step logs every port
whose net meets anything but a buffer, an inverter or a tie cell::

    pnr: 11:31:15 check unbuffered_ports: 0

The same runs leave 0.33 um between the back-to-back SRAMs of neighbouring
pairs. They abutted with a 0.04 um gap, and their M4 obstructions count as
wide metal, which needs 0.072 um, so the router reported six M4 spacing
markers at x = 105.5, 151.0, 196.5, 242.0 and 287.5 um. The pitch of the
pairs stays a whole number of M5 pitches, so the pin columns stay on track,
and the central region starts 1.7 um further east.

=============================  ==========  ==========  ==========
Figure                         r8          r9          r10
=============================  ==========  ==========  ==========
Scan inputs without a buffer   2           4           0
Router markers, notch          162         162         162
Router markers, M4 spacing     6           0           0
Setup WNS (SS, extracted)      +45.6 ps    +40.9 ps    +18.5 ps
Hold WNS (extracted)           +6.1 ps     +7.4 ps     +8.4 ps
Cells                          63,971      66,040      64,824
=============================  ==========  ==========  ==========

The runs r9 and r10 used the RTL and constraints of their time, which changed
again before r11, so their slacks are not compared with it. Sign-off's
electrical check has not been run on r9 or r10.
