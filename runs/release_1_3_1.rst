Release 1.3.1
=============

Release 1.3.1 is commit d3e1e3d. It changes no layout. The bypass function
moved out of ``rtl/`` and ``tb/`` into the change ``eco/bypass.patch``, which
make applies to a copy under ``build/eco/bypass/``, so ``rtl/`` is again the
frozen RTL (``git diff 60b9d25 -- rtl/ tb/`` is empty). The metal-only ECO
tool was split by step into ``flow/metal_eco/`` under the same entry point,
the README was shortened, and ``make -n`` at the top no longer runs the
partitions' stages.

The commit was cloned into a clean folder, with ``build/`` linked to an empty
folder, and built and signed off there by one run of ``make signoff
SIGNOFF_FLAGS=--release``, so that every level's run in it was a release run
of the sign-off command. The run took 7,274 s.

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
passing against ``runs/signoff.csv``. Every figure in the table equals that of
release 1.3.

Against release 1.3 (commit 29c7968, built the same way):

===============================================  ======================================
Item                                             Result (``cmp``)
===============================================  ======================================
synthesized netlists of the three levels         identical
bypass netlist, from the patched copy            identical to the one built with the
                                                 define
DEF and GDS of every level, A0 and B0            identical
A1 and B1 edit files and patched netlists        identical
A1 and B1 JSON records                           identical but for the run time
DEF and GDS of A1 and B1                         identical
===============================================  ======================================

The RTL that the sign-off reads changed, since the partitions and the top now
read the frozen RTL and the A1 and B1 runs the patched copy, but coverage and
mutants give the figures of release 1.3 at every level (the top 837 of 839
lines and 265 of 267 branches in the base function, 852 of 854 and 277 of 279
in the bypass function, 29 of 30 mutants and 20 of 20 in control logic in
both), with the same surviving mutants. The sign-off's RTL comparison proves
the next states of 2,874 of the tile's 3,008 registers, against 2,757 in
release 1.3 on the same netlist, and 1,688 of the classifier's 2,312, as before.

Own checks, all passing: the tile and the classifier pass their three each in
A0 and in B0 (utilization 50.9% and 57.1% in A0), the top its ten in A0 and in
B0, and five each in A1 and B1. Flat timing of the hierarchies in the
functional mode gives setup +9, +11, +7 and +9 ps and FF hold +8, +10, +8 and
+10 ps in A0, B0, A1 and B1. ``check-eco-limits`` passes at every level, with
0.529% of the tile's cells added, 0.249% of the classifier's and 0.113% of the
top's.

Checks of the change
--------------------

``make bypass-sources`` was run once with a copy of the patch in which one
context line of the ``ahb_regs.sv`` hunk was altered. The patch reported
``1 out of 5 hunks FAILED``, the rule removed the copy and stopped make with
an error, so no stage can read a half-patched copy.

``make -n LEVEL=zoom_top layout bumps handoff`` and ``make -n signoff`` were
run on the working build and left every file under ``build/`` unchanged.
A dry run lists every stage after a stamp as out of date, since the stamps are
judged by content only when they run.

``tests/cases/eco_patch_faults.py`` caught 4 of its 5 faults before the tool
was split and after it: the swap of two gate inputs passed the self-check,
because both inputs fed the AND tree of one read-data root and the swapped
patch had the same function. The script now swaps inputs of gates that feed
different roots, and the self-check fails that patch with 1,602 compare points
mismatching, so all 5 faults are caught. No flow output depends on the script.

Lines of the run's log:

::

    SIGNOFF PASS lut_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    lut_tile: 3 own checks passed, 0 failed
    classifier: 3 own checks passed, 0 failed
    zoom_top: 10 own checks passed, 0 failed
    SIGNOFF PASS lut_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
    lut_tile: 3 own checks passed, 0 failed
    classifier: 3 own checks passed, 0 failed
    zoom_top: 10 own checks passed, 0 failed
    SIGNOFF PASS zoom_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS zoom_top_b1: 31 passed; not applicable: antenna, rebuilt, faults
    zoom_top: 5 own checks passed, 0 failed
    zoom_top: 5 own checks passed, 0 failed
    sign-off: 0 failed among the levels of A0, B0, A1 and B1 and their own checks
