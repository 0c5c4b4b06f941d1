Top level, first floorplan
==========================

The top was synthesized with the tile and the classifier as black boxes and
laid out around the views that the placed partitions give (``make abstract``).
It did not reach a placement that counts, for the two reasons below, and a
trial past the first of them shows what the top's timing will have to solve.

RTL
---

At the first attempt ``rtl/zoom_top.sv`` connected ``scan_en`` to
``u_ahb_regs``, which has no such port, and the top elaborated in neither the
synthesis nor the testbench. The top now connects the fabric block by its own
ports. Synthesis gives 11,667 cells of the top's own, 5,209 of them
flip-flops.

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
channels, and 12 um of logic beside them. With the tile at 104.1 x 104.2 um the
die was 373.2 x 303.5 um, and the least aspect of 1.2 set its width.

Scan stitching
--------------

The stage stops::

    Error: scan_stitch.tcl, 123 clk_core needs chains of 352 flops

The top has 4,926 flip-flops on ``clk_core`` and 283 on ``clk_fabric``. Its
16 chains of at most 300 flip-flops hold 4,800, so at least 18 are needed (17
on the core clock and one on the fabric clock). ``TOP_SCAN_CHAINS`` in
``rtl/zoom_pkg.sv`` and the scan port widths of the specification have to grow
before the top can be stitched within the limit.

Trial past the chain limit
--------------------------

With the limit raised for this trial only, the top placed with a WNS of
-0.206 ns and a TNS of -6.08 ns at the slow corner. Three groups of endpoints
fail:

* The partitions' scan outputs and inputs. In the functional mode the
  specification gives every other port 50% of the period, and these paths run
  from the tiles' pins on the south strip to the scan pins on the north edge,
  about 300 um away, from a tile output that also carries the tile's own wire
  to the last flop of its chain. Twelve buffers on the top's side take 380 ps
  of the 463 ps that the port leaves.
* The window's base image (``rtl/top_window.sv``, stage 1, ``bilinear`` into
  ``patch_base``): 13 full adders in series, 926 ps against 858 ps, with
  little wire on it. Synthesis had estimated it met by 1 ps. With synthesis
  now building for 5% more than the constraints ask, it meets.
* The input stage (``rtl/top_input.sv``) from the west pins, such as
  ``in_valid`` to ``u_input.row``, by up to 63 ps. The 40% input budget leaves
  530 ps, of which six buffers on the wire from the west edge take 210 ps,
  because the stage is placed by the line buffers in the east, which it also
  feeds. A region that held it by the west pins made the top worse (WNS
  -0.226 ns, TNS -24.2 ns), since its paths into the line buffers then cross
  the die instead.

Nothing of the trial's layout counts for sign-off, and its figures are not in
the table of runs.
