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
``zoom_top``, no spares                +59.60    +7.57       +29.60        +29.98
``zoom_top``, least crowded (C0)       +59.60    +22.00      +23.34        +32.37
=====================================  ========  ==========  ============  =======

Figures in ps; the top's rows are those of its final settings (below). The
tile still loses about 19 ps after routing to its spares, since they take
sites that the repairs of the routed tile would use. The classifier's and the
top's figures differ with and without spares by less than the 20 ps that
single layouts scatter by, and not always the same way. The placement that
timing chose is no longer moved by the spares.

The top after the sign-off
--------------------------

The first sign-off of the C0 top, on the layout that the flow read at
+3.9 ps, failed three checks besides its record.

* ``slack``: setup missed by 1.3 ps from ``u_fan0.tile_diff_data[29]`` into
  ``u_tile0``, 437 ps of wire and nine buffers from a fan-out register that
  the placer had put at (161, 116) um, in the channel between ``u_tile1`` and
  ``u_tile3``. The flow read the same path at +15.7 ps. 77 of ``u_fan0``'s
  109 registers stood outside the strip under its tile. A region for each
  tile's fan-out stage beside its pin edge placed the top at +44.2 ps, but
  its global route left 995 routing cells of overflow in the channel between
  ``u_tile1`` and ``u_tile3`` and stopped, so it was taken back. The C0 top's
  repairs aim 20 ps over the period instead (``C0_SETUP_MARGIN``), which
  covers the 17.2 ps that the sign-off read over the flow on that path.
* ``electrical``: the repairs after the clock tree had rebuffered
  ``in_valid`` and ``out_ready`` until logic hung on the port nets. C0 holds
  each port net that joins its port to one buffer from detailed placement on
  (``C0_KEEP_PORT_BUFFERS``). A first version held every port net, and left
  ``test_mode``, which no port buffer takes, at 0.36 ns of slew against
  0.32 ns. In the tile the same hold made one repair resize 3,070 cells and
  raised its SLVT share from 4.1% to 12.1%, so only the top takes it.
* ``crossings``: with setup false from the scan inputs in ``func``, the
  sign-off takes them as asynchronous there, and the configuration lists them
  as a static crossing with the constraint's reason.

Sign-off
--------

Each C0 configuration gives SIGNOFF PASS at 0.8333 ns on the layouts of the
working build of commit d6619fa, recorded in ``runs/signoff.csv``. A0 and B0
are those of release 1.3.1.

======================  ========  ========  ========  ==========  ==========  ==========  ==========  ==========
Level                   Setup A0  Setup B0  Setup C0  Hold A0     Hold B0     Hold C0     Period at   SLVT C0
                                                      (FF)        (FF)        (FF)        zero slack
======================  ========  ========  ========  ==========  ==========  ==========  ==========  ==========
``lut_tile``            +24.7     +19.2     +36.0     +8.1        +10.4       +8.2        0.797 ns    7.3%
``classifier``          +25.1     +16.1     +23.4     +10.8       +10.8       +10.9       0.810 ns    5.1%
``zoom_top``            +9.3      +11.1     +30.4     +13.7       +13.7       +16.7       0.803 ns    10.6%
======================  ========  ========  ========  ==========  ==========  ==========  ==========  ==========

Slack in ps at SS for setup and FF for hold. The period at zero slack is the
C0 period less the worst setup slack, which holds for paths between
registers; a port path would reach zero a little later, since its budget
shrinks with the period. By that estimate the tile would run at 1.25 GHz,
the classifier at 1.23 GHz and the top at 1.24 GHz. The SLVT shares are those
of ``check-cell-mix``; A0 has none.

The flow's slow setup by stage, in ps, with the sign-off last:

==============  ========  ==========  ============  =======  =========
Level           Placed    Clock tree  Global route  Routed   Sign-off
==============  ========  ==========  ============  =======  =========
``lut_tile``    +25.95    +16.99      +17.43        +28.18   +36.0
``classifier``  +35.18    +17.98      +16.83        +19.40   +23.4
``zoom_top``    +59.60    +22.00      +23.34        +32.37   +30.4
==============  ========  ==========  ============  =======  =========

A0 read +29.8, +19.6, +12.6, +15.7 and +24.7 ps for the tile, +60.4, +16.4,
+18.6, +18.9 and +25.1 ps for the classifier and +49.4, -1.8, +28.5, +9.4 and
+9.3 ps for the top. The top's placed figure of C0 is with ideal clocks and
the 20 ps margin's repair.

Power on the workload at each revision's period, with each SRAM at 1.5 mW,
and leakage:

==============  =========  =========  =========  ===========  ===========
Level           Power A0   Power B0   Power C0   Leakage A0   Leakage C0
==============  =========  =========  =========  ===========  ===========
``lut_tile``    39.31 mW   40.44 mW   42.16 mW   1.037 mW     1.055 mW
``classifier``  2.003 mW   2.087 mW   2.224 mW   0.0066 mW    0.0147 mW
``zoom_top``    182.6 mW   187.9 mW   196.4 mW   0.527 mW     0.570 mW
==============  =========  =========  =========  ===========  ===========

The top's figure includes its partitions. Power rises by 7.6% from A0 at a
clock 11% faster, since the SRAMs are counted at a fixed 1.5 mW. The SLVT
cells double the classifier's leakage, which stays under 1% of its power. The
static drop is 0.75% in the tile, 0.15% in the classifier and 1.59% at the
top, within 1% and 2%. Utilization is 52.1% in the tile and 58.0% in the
classifier, the targets, as the fixed outlines now hold C0's larger
netlists.

Own checks
----------

The own checks of A0 ran on C0 (``make own-checks`` with the C0 settings of
``C0_CHECKS``) on the working build of commit d6335ba. Every check of both
partitions passes: SLVT share, utilization, scan shift through all 12 chains,
and outline and pins against A0. At the top, cell mix, scan shift through all
80 chains, outline, hand-off LEF and corridor pass, and so does flat timing of
the whole hierarchy:

=============  ==========  ==========
Mode, corner   Setup       Hold
=============  ==========  ==========
func, SS       +24 ps      +24 ps
func, FF       +184 ps     +8 ps
shift, SS      +571 ps     +41 ps
shift, FF      +703 ps     +14 ps
=============  ==========  ==========

Three failed at first.

* ``check-views``. The top's view is written in ``func``, where C0's
  constraint made setup from the scan inputs false, so in ``shift`` flat timing
  held twelve scan-input setup checks that the view did not (``scan_in[49]``,
  flat +10.17 ns). The constraint now stands aside while a view is written
  (``TIMING_VIEW``), so the views keep that setup, which ``shift`` needs, and
  are pessimistic in ``func``, where the sign-off does not time it. On the
  working build of commit 540de76, whose C0 layout is that of the sign-off
  run, ``check-views`` then passes in both modes at both corners, with no
  check timed by flat timing alone.
* ``check-top-routes``. The trial global route, which sets every wire aside
  and routes the whole top again, leaves 2 routing cells over capacity on M2
  in the tile channels after its 50 rounds, where A0 leaves none, and takes
  60 minutes against one. The layout's own route has no violation and the
  keep-out is clean. It is listed in ``signoff/pending`` and not yet taken
  apart; the C0 top's own global route left 438 tracks of overflow against
  A0's 147, which detailed routing resolved.
* ``check-lef-same``. The top's hand-off LEF equals A0's in outline, all 324
  pins and the obstructions of M1 to M4, M8, M9 and the R and L implants.
  On M5 to M7 the LEF gives the top's own routed shapes, so that the SoC sees
  the free tracks to its monitor, and C0 is routed afresh: 12,306, 5,450 and
  1,601 of its shapes there are not in A0's. Its SLVT implants are new. An
  abstract whose obstructions did not follow the routing would be equal
  across layouts, but would change A0's released LEF. Listed in
  ``signoff/pending``. The corridor and the keep-out, which the SoC routes
  to, are free in both (``check-corridor``, ``check-lef``).

In the run of commit d6335ba, ``check-latency`` and ``check-reset-x`` passed
on ``rtl/``, the base function: at that commit ``tests/checks.mk`` gave both
``rtl/``, and ``C0_CHECKS`` did not change it. The C0 top is synthesized from
the bypass function, as are A1 and B1, whose own checks had neither
simulation. Both simulations now read the function named by ``RTL_FUNCTION``.
``C0_CHECKS`` and the settings of A1 and B1 name ``bypass``, a copy of
``rtl/`` and ``tb/`` with ``eco/bypass.patch`` applied as
``make bypass-sources`` applies it. That copy was found identical to the one
``make bypass-sources`` made from the same files. A0 and B0 keep ``rtl/``.

The reset check was idle after the reset, and the four registers that the
patch adds without reset (``u_core_link.cfg_bypass``,
``u_input.sampled_bypass``, ``u_input.bypass`` and ``u_residual.held_bypass``)
reach no control output, only the residual and through it ``out_data``. It now
runs a first 8 x 8 frame after the reset as well. In the bypass function that
frame has BYPASS set, and its quads must be known. BYPASS zeroes the residual,
which the unloaded tables leave unknown, so the quads are known only where
those four registers are. In a trial with CTRL written as 0x1, so BYPASS
clear, all 64 quads were unknown. Two new fault patches leave a bypass
register unknown, and the check fails on both:

.. code-block:: text

   reset-x: FAIL out_data is unknown from clk_core cycle 388 after reset release (400.032 ns), in 64 sampled cycles

The simulations ran alone, outside ``make signoff`` and without the layout
checks, on the RTL of commit 844c753, and again with the fix to
``rtl/ahb_regs.sv`` that holds the table's low half in a fabric reset, which
was not committed then. Both gave the same lines:

=========================  ===================================  ===================================
Check                      Base function (A0, B0)               Bypass function (A1, B1, C0 top)
=========================  ===================================  ===================================
``check-latency``          28 cycles                            28 cycles
``check-reset-x``          pass, ID 0x5A4D0A00, 64 quads        pass, ID 0x5A4D0A01, 64 known quads
``check-latency-faults``   1 of 1 patches fails (29 cycles)     1 of 1 patches fails (29 cycles)
``check-reset-x-faults``   2 of 2 patches fail                  4 of 4 patches fail
=========================  ===================================  ===================================

Each latency run took about 20 s with two build jobs, almost all of it the
build, and each reset run about a second. A1 and B1 run the same two
simulations, since they share the bypass function.

What was not checked
--------------------

The C0 partitions' scan inputs keep their functional setup check inside the
partition, where it passes, and their timing views carry it. The SRAM views
are typical only, as in A0.

In release 1.5 both simulations ran on the bypass function in the C0 own
checks on the release build (``C0_CHECKS``, started beside the release run),
and in the own checks of A1 and B1 on the working build: latency 28 cycles and
reset-x passing, with ID 0x5A4D0A01 (``runs/release_1_5.rst``). They read the RTL, not the C0 top's netlist. The reset
check sees the bypass registers only in a frame with BYPASS set, after both
resets from power-up. A core reset within a frame is left to the testbench's
``bypass_reset`` run.
