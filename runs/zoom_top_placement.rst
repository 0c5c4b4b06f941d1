Top level through placement
===========================

The top was synthesized with the tile and the classifier as black boxes and
laid out around the views that the placed partitions give (``make abstract``).
Synthesis gives 11,717 cells of the top's own, 5,209 of them flip-flops, 4,926
on ``clk_core`` and 283 on ``clk_fabric``.

Floorplan
---------

The plan (``flow/floorplan.py``, plan ``top``) derives the die from the
keep-out:

=======================================  ==================================
Item                                     Value
=======================================  ==================================
die                                      381.5 x 290.0 um, aspect 1.32
keep-out centre                          133.5, 115.8 um (35%, 40%)
tiles                                    109.3 x 98.8 um, channels 8.1 um
south strip                              11.9 um
classifier channel                       10.3 um
line buffers                             two facing pairs, north-east
=======================================  ==================================

The south half of the cluster and the south strip set the height, since 40% of
it must hold them. The east part sets the width, since 65% of it must hold the
east half of the cluster, the line buffers in two facing pairs with 20 um
channels, and 12 um of logic beside them.

Scan chains
-----------

The first attempt, with the 16 chains that the specification then gave the
top, stopped at stitching::

    Error: scan_stitch.tcl, 123 clk_core needs chains of 352 flops

16 chains of at most 300 flip-flops hold 4,800, fewer than the top's 5,209.
The specification now gives the top 20 chains. Two of them, the last, hold the
fabric's 283 flip-flops (141 and 142), and the other 18 hold 268 to 274 each.

Scan ports of the partitions
----------------------------

With 20 chains the top placed with a WNS of -0.179 ns and a TNS of -4.85 ns.
Most failing ends were the partitions' scan ports. In the functional mode the
specification gives every port outside the pixel and bus interfaces 50% of the
period, and these paths run from the tiles' pins on the south strip to the
scan pins on the north edge, about 290 um away::

    scan_out[22] (output)                 437.95  617.24 -179.29 (VIOLATED)
    u_tile1/scan_in[9] (lut_tile)         706.98  805.33  -98.35 (VIOLATED)

Two causes lay in the partitions. Their ports had no buffers, so a tile's
last flop drove the top's wire itself, and the chains were cut from a snake
over rows, so that the first and last flops of the upper chains lay up to
90 um from the tile's scan pins, all of which sat at the two ends of its pin
row. Every switching port now gets a buffer before repair, which sign-off also
asks for. Each chain is now a strip of flops that runs away from the pin edge
and back, and the scan pins of each chain are placed as a pair at the foot of
its strip:

===============================  ==========  ==========
Figure                           WNS (ns)    TNS (ns)
===============================  ==========  ==========
twenty chains                    -0.179      -4.85
ports buffered                   -0.125      -4.05
strip chains, spread scan pins   -0.039      -1.71
===============================  ==========  ==========

Remaining misses
----------------

91 ends still miss, by at most 39 ps:

* Partition scan outputs (17 ends), through the 290 um to the north edge.
  The placement estimate takes the mean wire of the signal layers, and a long
  vertical route on M7 has less than half of its resistance.
* The input stage (``rtl/top_input.sv``) from the west pins, such as
  ``in_valid`` to ``u_input.row``. The 40% input budget leaves 530 ps, and
  buffers on the wire from the west edge take about 200 ps of it, because the
  stage is placed by the line buffers in the east, which it also feeds. A
  region that held it by the west pins, tried at the earlier tile size, made
  the top worse (WNS -0.226 ns, TNS -24.2 ns) and was dropped; which of the
  stage's other paths caused that was not traced. The stage's combinational
  logic between the pixel ports and its registers is the place to gain.

The window's base image (``rtl/top_window.sv``, stage 1, ``bilinear`` into
``patch_base``), 13 full adders in series, had missed by 67 ps at first. With
synthesis building for 5% more than the constraints ask, it meets.

Checks
------

The floorplan check passes on the placed top, the placed netlist is proved
equal to the RTL with scan enable and test mode held at 0 (the partitions and
line buffers compared at their pins), and the project's scan shift check
(``scripts/scan_shift.py``) passes through all 80 chains of the top and its
partitions. Hold, the clock tree, routing and extraction are not run yet.
