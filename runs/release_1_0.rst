Release 1.0
===========

Release 1.0 is commit e55fc25. A clean clone of it, with an empty build
folder, ran ``make signoff`` once, which built every level of A0 and B0 to
GDS, ran the sign-off command on each, collected the hand-off views and ran
the own checks. Then ``signoff run signoff/NAME.toml --release``, each with a
folder of its own under ``build/release/``, ran on every level's A0 and B0
configuration. The layouts are the same files, bit for bit, as those of the
runs in ``runs/timing_views.rst`` (the top's A0 DEF, and every partition's).

Verdicts
--------

==================  ============================  ============================  ==============
Configuration       ``make signoff``              ``--release``                 Release time
==================  ============================  ============================  ==============
``lut_tile``        SIGNOFF PASS, 29 passed       SIGNOFF PASS, 29 passed       438 s
``classifier``      SIGNOFF PASS, 28 passed       SIGNOFF PASS, 28 passed       484 s
``zoom_top``        SIGNOFF PASS, 30 passed       SIGNOFF PASS, 30 passed       653 s
``lut_tile_b0``     SIGNOFF PASS, 30 passed       SIGNOFF PASS, 30 passed       197 s
``classifier_b0``   SIGNOFF PASS, 29 passed       SIGNOFF PASS, 29 passed       393 s
``zoom_top_b0``     SIGNOFF PASS, 31 passed       SIGNOFF PASS, 31 passed       1,039 s
==================  ============================  ============================  ==============

The release bars held no item open. The checks that were not applicable are
the same in both kinds of run: ``antenna``, ``rebuilt`` and ``faults`` at
every level (the kit has no antenna rules, no committed view is listed for
comparison and no fault is listed), ``frozen`` in A0, which freezes nothing,
``levels`` at the partitions, which hold no hardened block, and ``macros`` at
the classifier, which holds no macro. The last lines of the release
runs::

    SIGNOFF PASS lut_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lut_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
----------

``make signoff`` took 4,749 s on 15 cores and ended with
``sign-off: 2 failed among the levels of A0 and B0 and their own checks``: the
six sign-off runs passed, and of the own checks, 3 passed at each partition in
each revision and 8 of 9 at the top in each revision (latency, four-state
reset, cell mix, scan shift, outline, top routes, flat timing and the hand-off
LEF). The ECO limits check counted, against each level's A0 layout, 0 cells
added and 11 moved (0.064%) at the tile, 2 added (0.015%) and 1 moved at the
classifier, and 0 added and 6 moved (0.026%) at the top.

The one failure is ``check-views`` at the top's ``in_valid``, 24.4 ps (A0) and
23.1 ps (B0) pessimistic on hold at the slow corner, which
``signoff/pending`` lists with its cause (``runs/timing_views.rst``).

Review after the release
------------------------

A review of the own checks after the release run found that the layout
checks' reader of routed wires (``wire_boxes`` in ``scripts/layout_data.py``)
returned every wire shape as the object that the decoder writes each shape
into, so that a list of them held the last shape decoded many times. The
keep-out's wire checks of ``check-outline``, ``check-floorplan`` and
``check-top-routes`` then looked at one wire shape per layout. Their faulty
inputs had still failed them, so the fault tests did not show it. Each shape
is now copied as it is read. On the release
layouts, with the fix, ``check-outline`` passes for A0 and B0,
``check-top-routes`` and the placed tile's ``check-floorplan`` pass, and
``monitor-tracks`` gives the same figures. The fault generators of
``check-outline-faults`` and ``check-top-routes-faults`` had to be adapted to
the release's top, whose every net is routed: the planted keep-out wire now
goes on a net of its own, and a crossing on a routed net is appended to its
wire. Both then fail as listed. The shared helpers of the timing checks and
the pass and fail report moved into ``scripts/check_common.py``, and
``check-flat-timing``, ``check-views``, ``check-views-faults``, ``check-lef``,
``check-lef-faults`` and ``check-utilization-faults`` were run again after the
move, all as before.
