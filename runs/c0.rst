Revision C0 at 1.2 GHz
======================

Revision C0 runs the core at 1.2 GHz (0.8333 ns), 8% faster than B0 and 11%
faster than A0. It is a full-layer revision, laid out afresh at every level by
the layout flow (``make layout LEVEL=... REVISION=c0``) into
``build/LEVEL/c0/``, on the outlines, pins, keep-out, monitor corridor and
power grid of A0. The partitions are built from the frozen RTL and the top
from the bypass function, as A1 and B1 read it. The RTL has the same 28
stages, so every picosecond comes from placement, sizing and threshold.
Each level has its own sign-off configuration (``signoff/LEVEL_c0.toml``)
with the locked limits of A0, the C0 period through ``CORE_PERIOD``, the C0
workload and a goal on ``period_ns`` of at most 0.8333.

What C0 changes in the flow
---------------------------

* Synthesis maps to the R and L cells of A0, at the C0 period. The layout's
  repairs may also swap in SLVT cells, on the paths that miss.
* ``DIE_SIZE`` fixes each partition's outline at A0's (109.296 x 100.44 and
  91.152 x 42.66 um), and the top's outline follows from the partitions as in
  A0. Pins are placed by the same settings on the same outlines.
* The spare cells go in after detailed placement and its timing repair,
  and are legalized with every other cell held (finding 2, below).
* The top reads ``constraints/zoom_top_c0.sdc`` after its own constraints,
  which makes setup from the scan inputs false in ``func`` (finding 1).
* The top holds its port nets from detailed placement on, and its repairs aim
  20 ps over the period (below).

Placement
---------

Each level was synthesized and placed at the C0 clock on its A0 floorplan,
and read at placement (ideal clocks, SS, scan flops, clock gates, 5% OCV and
25 ps uncertainty in) before any detailed route.

``lut_tile``. Synthesis at 0.8333 ns gave 7,629 um2 of cells and macros
against 7,540 um2 at A0's period, and -10.9 ps by its own estimate against
+0.4 ps. Placement and its repair met the C0
period by +28.1 ps with 5.7% SLVT. The worst paths are the interpolation
multipliers and adders (``u_pair0.u_lerp.two[2]`` to ``result[40]``), the
logic-bound class, which the repair closed with sizing and SLVT swaps. The
bank read path did not appear among the worst 20 paths. No change was needed.

``classifier``. Placement met the period by +32.0 ps with 5.8% SLVT. The
worst paths run through the tensor products (``u_tensor.grad_y`` to
``u_tensor.xy_high``). No change was needed.

``zoom_top``. The first placement missed by 5.9 ps, and only on scan
inputs. The worst path ran from ``scan_in[37]``, on the north edge at
x = 60.4 um, to ``u_tile3/scan_in[1]``, whose pin stands at (227.5, 222.2) um
since the tile is placed R180. The port takes half the period outside
(416.7 ps), the wire around the classifier took 156 ps through five SLVT
buffers, and the tile's view asks 95 ps for its own wire from the pin to the
chain's head. After the clock tree the same class missed by 118.6 ps
(``scan_in[36]``), with a second class at -57.2 ps: the bilinear base's ripple
adder from ``u_window.patch_rows[26]`` into the base delay line, whose
launching flop sits behind the patch's clock gate 64 ps later than the
capturing one. Global route's repair took every path but the scan inputs to
+3.4 ps or better. The scan inputs are finding 1, below.

Finding 1: scan inputs in the functional mode
---------------------------------------------

The worst paths of A0 and B0 at sign-off were scan-input port paths, and at
C0 they were the only misses at placement. In ``func`` they have no function:
``scan_en`` is held at 0, so every scan flip-flop takes its D input and no
register's next state depends on a scan input. The sign-off's equivalence
check proves this for the routed netlist, since with ``scan_en`` at 0 it finds
the netlist equal to the RTL, which has no scan ports. So setup from the scan
inputs is false in ``func``, and ``constraints/zoom_top_c0.sdc`` says so, with
this reason beside it. Their hold check stays in both modes, and ``shift``
times them against the 100 MHz shift clock. The locked limits do not stand in
the way: the port budget of 50% still applies to the ports' input delays,
which the sign-off checks, and the exception is listed and recorded. The
sign-off then takes the scan inputs as asynchronous in ``func``, so the C0
configuration lists them as a static crossing with the same reason.

The place of the scan ports is fixed by A0, since C0 keeps its pins. Chains
24 to 35 and 36 to 47 enter on the north edge at x = 2 to 52 um and 56 to
101 um, while the pins of ``u_tile2`` and ``u_tile3`` stand at x = 33 to 109 um
and 158 to 234 um, so no placement of the chain heads inside the tiles could
have shortened the top's wire to ``u_tile3``. A mapping of the top's scan
ports to the tiles' chains by place would have changed the chain numbering of
every revision's test program, and was not tried.

With the constraint the top placed at +54.7 ps and its routed layout met the
period in the flow by +3.9 ps. The sign-off of that layout missed by 1.3 ps on
one path (below).

Finding 2: spares and the timing-driven placement
-------------------------------------------------

In A0 the spare clusters go in after global placement and are legalized with
the rest, so a change of the spares changes the detailed placement and its
repair. In C0 they go in after detailed placement and its timing repair
(``SPARE_INPUT = placed``): every other cell is held while the spares are
legalized, and the stage stops if one of them moved. At every level the
placed database from which the spares start is byte-identical with and
without the spare step, and the log reads ``legalized with 15,022 other cells
held, none moved`` (tile).

The first C0 spares stood at the centres of their grid cells, as in A0. In
the tile these fell among the interpolation logic (``grid3`` at (63, 13) um
amid ``u_lerp_y0``, ``grid4`` and ``grid5`` amid ``u_lerp_z``), where the repairs
after the clock tree grow cells, and the tile's setup after global route was
+10.3 ps against +27.4 ps without spares. Each grid cluster now stands at the
least crowded point of its cell, by the cell area within 10 um. The table
gives the flow's slow setup by stage on the same netlist and placed database,
with and without the spare step (``SPARE_GRID="0 0" SPARE_UNITS=`` in a build
folder of its own), and the spare step of A0 for the tile and classifier.

=====================================  ========  ==========  ============  =======
Level and spares                       Placed    Clock tree  Global route  Routed
=====================================  ========  ==========  ============  =======
``lut_tile``, no spares                +25.95    +17.40      +27.35        +47.01
``lut_tile``, spares at cell centres   +25.95    +17.86      +10.31        +10.77
``lut_tile``, least crowded (C0)       +25.95    +16.99      +17.43        +28.18
``lut_tile``, spares before placement  +28.05    +17.46      +7.52         +6.29
``classifier``, no spares              +35.18    +18.49      +14.50        +21.34
``classifier``, least crowded (C0)     +35.18    +17.98      +16.83        +19.40
``classifier``, before placement       +32.03    +16.30      +14.22        +17.38
``zoom_top``, no spares                +36.72    +25.70      -8.61         +7.93
``zoom_top``, least crowded            +36.72    +34.40      +14.38        +15.68
=====================================  ========  ==========  ============  =======

Figures in ps. The tile still loses about 19 ps after routing to its
spares, since they take sites that the repairs of the routed tile would use,
and the top scatters by about 20 ps either way, as single layouts do. The
placement that timing chose is no longer moved.
