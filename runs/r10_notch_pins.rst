Run r10: router markers at the notch pins
=========================================

Once the SRAM gap cleared the M4 markers, the router ended r10 with 162
markers, every one between a pin on a notch edge and the notch: 64 end-of-line
spacing markers and 64 shorts on M5, and 17 of each on M4. Its log says that
they lie between ports and a notch of the die, which it counts as an
obstruction, and that no wire mends them.

They are the 81 pins of the two notch edges, two markers each: the 17 ring
inputs on M4 along the vertical edge, and the clocks, resets, scan ports and
ring outputs on M5 along the horizontal edge. Each marker names the pin's net
and an obstruction, and its box has no width and lies on the edge itself (for
ring_in_valid, on x = 194.4 um).

The router blocks the notch of a rectilinear die from the edge on, so a pin
that ends on the edge touches that blockage. The flow's own routing
obstruction starts 0.08 um outside the edge, and removing it changes nothing.

Pin variants
------------

To find a pin that the router accepts, a small L-shaped test layout with
one pin on each notch edge and one buffer behind each was routed with the
same technology LEF. Only the markers against the notch are counted below.

==========================================  =================================
Pin on each notch edge                      Markers against the notch
==========================================  =================================
M4 and M5, ending on the edge (as placed)   2 end-of-line, 2 shorts
Same, without the flow's own obstruction    2 end-of-line, 2 shorts
Same, with metal allowed up to the edge     2 end-of-line, 2 shorts
M2 and M3, ending on the edge               2 shorts
M6 and M7, ending on the edge               2 end-of-line, 2 shorts
Set back 0.001 um from the edge             2 end-of-line, 2 spacing
Set back 0.04 um                            2 spacing
Set back 0.072 um or more                   none
==========================================  =================================

Every pin that touches a notch edge, on any layer, gets these markers. Only
pins set back by the wide-metal spacing (0.072 um) are clean, and such pins
no longer lie on the outline. The floorplan check then finds them on no edge,
and the chip's wires would have to reach into the block for them. The pins on the outer edges
of the L (west and south), placed the same way, get no marker. The pins stay
on the edges.

Other checkers
--------------

OpenROAD's own checker (drt::check_drc) on the final DEF of r10 reports 638
markers, none within 0.3 um of either notch edge. They are the false markers
at the edges of its tiles, which sign-off leaves out. On the small test
layout with its pins ending on the edges it reports none. Sign-off's routing
check on the layout of r8, whose notch pins are placed exactly the same way,
passed::

    rules pass 0 violations
    shorts pass 0 shorts
    inside pass 0 signal nets have a wire or pin wholly outside the die

The 162 markers are therefore the router's own view of the notch, and no
layout with its pins on the notch edges avoids them. They stand in the pending
list under flow-router-drc with the figure 162. A new pin on either notch
edge adds two markers.
