Release 1.3
===========

Release 1.3 is commit 29c7968. It was cloned into a clean folder, with
``build/`` linked to an empty folder, and built and signed off there by one
run of ``make signoff SIGNOFF_FLAGS=--release``, so that every level's run in
it was a release run of the sign-off command, which takes the place of a
separate ``signoff run --release`` on each configuration. The run builds every
level of A0 from the RTL, the B0 timing ECO of every level, and the
metal-only ECO of A1 and B1 at the top, with the own checks after each
revision.

Results
-------

==================  ============  ===========  ===========  ==========================
Configuration       Verdict       Setup, SS    Hold, FF     Notes
==================  ============  ===========  ===========  ==========================
``lut_tile``        PASS          +24.7 ps     +8.1 ps      29 checks
``classifier``      PASS          +25.1 ps     +10.8 ps     28 checks
``zoom_top``        PASS          +9.3 ps      +13.7 ps     30 checks
``lut_tile_b0``     PASS          +19.2 ps     +10.4 ps     0.527% added, 0.057% moved
``classifier_b0``   PASS          +16.1 ps     +10.8 ps     0.248% added, 0.101% moved
``zoom_top_b0``     PASS          +11.1 ps     +13.7 ps     0.113% added, 0.050% moved
``zoom_top_a1``     PASS          +7.1 ps      +13.9 ps     31 checks, frozen on A0
``zoom_top_b1``     PASS          +8.6 ps      +13.8 ps     31 checks, frozen on B0
==================  ============  ===========  ===========  ==========================

Every run was a release run and gave SIGNOFF PASS, with the ``record`` check
passing against ``runs/signoff.csv``, and every figure equals that of the
working build's recorded runs of commit 8730529. The DEFs of every level and
revision are byte for byte those of the working build (``cmp``).

Own checks, all passing: the tile and the classifier pass their three each
in A0 and in B0 (scan shift, cell mix, utilization at 50.9% and 57.1% in
A0), the top its ten in A0 and in B0 (``check-top-routes`` among them, with
no routing cell over capacity), and five each in A1 and B1 (scan shift
through the revision's own chain list, flat timing, views, hand-off LEF and
corridor). Flat timing of the hierarchies in the functional mode gives setup
+9, +11, +7 and +9 ps and FF hold +8, +10, +8 and +10 ps in A0, B0, A1 and
B1. ``check-eco-limits`` passes at every level: 0.529% of the tile's cells
added, 0.249% of the classifier's and 0.113% of the top's.

Lines of the run's log:

::

    SIGNOFF PASS lut_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    zoom_top: 10 own checks passed, 0 failed
    SIGNOFF PASS lut_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS zoom_top_b1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS zoom_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
    zoom_top: 5 own checks passed, 0 failed
    zoom_top: 5 own checks passed, 0 failed
    sign-off: 0 failed among the levels of A0, B0, A1 and B1 and their own checks

First release run, commit a2ed33e
---------------------------------

The first run of ``make signoff SIGNOFF_FLAGS=--release`` was made on commit
a2ed33e. Its A0 and B0 passed at every level, but the top's
``check-top-routes`` failed, and A1 and B1 failed on the slew of the patch.
Both were mended before this release (``runs/spare_cells.rst``,
``runs/metal_eco.rst``). What that run gave:

==================  ============  ===========  ===========  ==========================
Configuration       Verdict       Setup, SS    Hold, FF     Notes
==================  ============  ===========  ===========  ==========================
``lut_tile``        PASS          +24.7 ps     +8.1 ps      29 checks
``classifier``      PASS          +30.3 ps     +9.9 ps      28 checks
``zoom_top``        PASS          +48.9 ps     +16.9 ps     30 checks
``lut_tile_b0``     PASS          +19.2 ps     +10.4 ps     0.527% added, 0.057% moved
``classifier_b0``   PASS          +13.5 ps     +10.8 ps     0.334% added, 0.008% moved
``zoom_top_b0``     PASS          +18.9 ps     +16.9 ps     0.118% added, none moved
``zoom_top_a1``     FAIL          +48.7 ps     +16.9 ps     electrical (slew), record
``zoom_top_b1``     FAIL          +19.1 ps     +16.9 ps     electrical (slew), record
==================  ============  ===========  ===========  ==========================

Every figure of the six A0 and B0 runs equals that of the working build's
recorded runs (``runs/signoff.csv``), so the layouts rebuilt from the commit
are those that were recorded.

Own checks, A0: the tile and the classifier pass their three each, and the top
passes nine of ten. ``check-top-routes`` fails: its trial global route of the
top leaves 3,208 routing cells over capacity around the tile cluster, 2,283 of
them on M3 over the tiles, where release 1.2 left none; its checks of the
keep-out (no top-level signal on M1 to M4 in it, no partition bus across it)
pass. Flat timing of the A0 hierarchy gives setup +25 ps and hold +8 ps in the
functional mode (+31 ps hold at SS), and the views lie within their tolerance
at every port. Utilization is 50.9% in the tile and 57.0% in the classifier.

Own checks, B0: the same, nine of ten at the top, ``check-top-routes`` failing
with 2,945 routing cells over capacity. Flat timing of the B0 hierarchy gives
setup +14 ps and hold +10 ps in the functional mode. ``check-eco-limits``
passes at every level: 0.529% of the tile's cells added and 0.057% moved,
0.335% and 0.008% in the classifier, 0.118% and none at the top.

A1 and B1: the run built both revisions with ``make eco-metal`` and their
hand-off views, and their release runs gave SIGNOFF FAIL with 29 checks
passing: ``electrical``, the open slew item, which a release run does not
hold open, and ``record``, since the commit's ``runs/signoff.csv`` held no row
of A1 and B1 yet (they were recorded in a later commit). Equivalence with the
bypass netlist, frozen base layers, pins, pin order and outline, crossings and
timing passed. The release's A0 and A1 DEFs are byte for byte those of the
working build (``cmp``). The setup and hold figures of those two rows are the
working build's recorded ones.

Not run in this session: the own checks of A1 and B1 (``own-checks-metal``),
which the run had not reached when the session ended.

Lines of the run's log:

::

    SIGNOFF PASS lut_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  cluster congestion: 3208 routing cells over capacity in the south strip, the tile channels, the keep-out, over the tiles and in the north channel
    zoom_top: 9 own checks passed, 1 failed
    SIGNOFF PASS lut_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL zoom_top_a1 (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL zoom_top_b1 (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults
