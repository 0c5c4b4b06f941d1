Release 1.4
===========

Release 1.4 is commit 540de76. It adds revision C0 at 1.2 GHz at every level
(``runs/c0.rst``) and changes no layout of A0, B0, A1 or B1. The commit was
cloned into a clean folder, with ``build/`` linked to an empty folder, and
built and signed off there by one run of ``make signoff
SIGNOFF_FLAGS=--release``, so that every level's run in it was a release run
of the sign-off command. The run took 8,604 s, with the own checks of C0
beside the B0 ECO.

Results
-------

==================  ============  ===========  ===========  ==========================
Configuration       Verdict       Setup, SS    Hold, FF     Notes
==================  ============  ===========  ===========  ==========================
``lut_tile``        PASS          +24.7 ps     +8.1 ps      29 checks
``classifier``      PASS          +25.1 ps     +10.8 ps     28 checks
``zoom_top``        PASS          +9.3 ps      +13.7 ps     30 checks
``lut_tile_c0``     PASS          +36.0 ps     +8.2 ps      29 checks, 1.2 GHz
``classifier_c0``   PASS          +23.4 ps     +10.9 ps     28 checks, 1.2 GHz
``zoom_top_c0``     PASS          +30.4 ps     +16.7 ps     30 checks, 1.2 GHz
``lut_tile_b0``     PASS          +19.2 ps     +10.4 ps     0.527% added, 0.057% moved
``classifier_b0``   PASS          +16.1 ps     +10.8 ps     0.248% added, 0.101% moved
``zoom_top_b0``     PASS          +11.1 ps     +13.7 ps     0.113% added, 0.050% moved
``zoom_top_a1``     PASS          +7.1 ps      +13.9 ps     31 checks, frozen on A0
``zoom_top_b1``     PASS          +8.6 ps      +13.8 ps     31 checks, frozen on B0
==================  ============  ===========  ===========  ==========================

Every run gave SIGNOFF PASS with the ``record`` check passing against
``runs/signoff.csv``. The figures of A0, B0, A1 and B1 equal those of release
1.3.1, and those of C0 the recorded runs of the working build.

Against release 1.3.1 (commit d3e1e3d, built the same way) and the working
build:

===============================================  ======================================
Item                                             Result (``cmp``)
===============================================  ======================================
synthesized netlists of the three levels and     identical to release 1.3.1
the bypass netlist
DEF and GDS of every level, A0 and B0            identical to release 1.3.1
DEF and GDS of A1 and B1                         identical to release 1.3.1
DEF and GDS of every level of C0                 identical to the working build whose
                                                 C0 runs are recorded
===============================================  ======================================

Own checks
----------

A0, B0, A1 and B1 pass every own check, as in release 1.3.1: three each for
the partitions and ten for the top in A0 and B0, five each in A1 and B1, and
``check-eco-limits`` at every level. On C0 both partitions pass their four,
and the top nine of eleven, among them flat timing in both modes at both
corners and ``check-views``. The two that fail stand in ``signoff/pending``:
``check-top-routes``, whose trial global route leaves 2 routing cells over
capacity on M2 in the tile channels, and ``check-lef-same``, on the top's
obstructions of M5 to M7 and the SLVT implants. The run's last line therefore
reads ``sign-off: 1 failed``, which is the own checks of C0.

Excerpts
--------

The verdict lines of the release run::

    SIGNOFF PASS lut_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier_c0: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_tile_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zoom_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lut_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS zoom_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS zoom_top_b1: 31 passed; not applicable: antenna, rebuilt, faults

The first sign-off of the C0 top (``runs/c0.rst``, the top after the
sign-off), before the port nets were held and the 20 ps margin set::

    fail setup/func/SS: -0.001327 ns (at least 0), u_fan0.tile_diff_data[29]$_DFF_P_/QN to u_tile0/diff_data[29]; 1 of 10999 endpoints miss, by 0.001327 ns in all
    fail port_buffers: 2 ports meet logic with no buffer or pad between: in_valid, out_ready
    fail unlisted/func: 60 crossings with no [[crossing]] entry: scan_in[47] (asynchronous) to u_tile3.scan_in[11] (clk_core)

The C0 top's own checks that stay open::

    FAIL  cluster congestion: 2 routing cells over capacity in the south strip, the tile channels, the keep-out, over the tiles and in the north channel
    FAIL  obstruction M5: 12902 shapes, reference 12476, 11880 missing, 12306 extra
    FAIL  obstruction M6: 5753 shapes, reference 5454, 5151 missing, 5450 extra
    FAIL  obstruction M7: 1742 shapes, reference 1642, 1501 missing, 1601 extra
