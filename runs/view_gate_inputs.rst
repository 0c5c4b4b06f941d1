Gate inputs in the timing views
===============================

Release 1.0 left one port of one view outside the tolerance of
``check-views``: the top's view asked 24.4 ps (A0) and 23.1 ps (B0) more hold
at ``in_valid`` at the slow corner than flat timing found, and 12.4 and
11.3 ps at the fast corner. This record finds the cause, changes the view
stage and measures every view again on the layouts of release 1.0.

Cause
-----

The hold path from ``in_valid`` to ``u_input.in_ready_q`` runs through the
NAND2 ``remap10648``, whose output ``_06099_`` reaches the OA332x2 ``_12849_``
at more than one input. Read in a session of the router on the routed top,
the sign-off's slow-corner parasitics and the view constraints, the delay
calculation of that gate ends with a line that the sign-off's timer never
prints::

    Inputs that switch together: delay 7.6276, slew 2.0818

The router's timer by default lets the inputs of a gate that carry one signal
switch together, which shortens the gate's minimum delay. The sign-off's timer
(OpenSTA) times each input alone. With the router's setting turned off in the
same session, the gate's delay came within 2.3 ps of the sign-off's::

    inputs together   _12849_/Y (OA332x2_ASAP7_75t_L)   17.108 ps   slack 124.109 ps
    inputs alone      _12849_/Y (OA332x2_ASAP7_75t_L)   35.274 ps   slack 143.981 ps
    sign-off timer    _12849_/Y (OA332x2_ASAP7_75t_L)   37.546 ps

The hold slack of the path rose by 19.9 ps, which is most of the view's
24.4 ps. The view was therefore pessimistic wherever a signal from a port met
itself again at one gate: at ``in_valid`` most, and by 5 to 7 ps at the top's
``out_ready`` and at the tile's ``tbl_beat`` and ``tbl_load``.

Fix
---

The view stage (``flow/abstract.tcl``) now sets the router's timer to time
each input of a gate alone (``time_inputs_apart`` in ``tools/view_hooks.tcl``)
before it writes the view. The layout stages keep the router's default, which
is the more pessimistic for hold repair. The classifier's views came out the
same, line for line. The tile's views changed in 641 lines (slow) and 544
(fast): the hold constraints at ``tbl_beat`` and ``tbl_load`` fell by about
6 ps. In the working build the top's layout seemed not to change: only its
clock-tree stage ran again on the new tile views, wrote the same database,
and every later stage stood. That was a fault of the stages' inputs, which
left out the partitions' views everywhere but in the clock-tree stage. A clean
build placed the top anew on the new views and missed setup in the pixel
input stage, which ``runs/input_stage.rst`` records and fixes. The table
below was measured on the top's release 1.0 layout with the new views, and
``runs/release_1_1.rst`` gives the same check on the rebuilt top.

After
-----

Worst differences in the functional mode over both corners, ps (positive: the
view is optimistic), from ``check-views`` on the new views of A0 and B0:

==============  =================  ===  ========  =======  ========  =======
Level           Ports              Dir  A0 setup  A0 hold  B0 setup  B0 hold
==============  =================  ===  ========  =======  ========  =======
``classifier``  ``cfg_coherence``  inp  +0.4      -0.6     +0.4      -0.6
``classifier``  ``cfg_strength``   inp  +0.4      -0.6     +0.4      -0.6
``classifier``  ``class_data``     out  -0.8      +0.2     -0.8      +0.2
``classifier``  ``class_valid``    out  -0.7      +0.3     -0.7      +0.3
``classifier``  ``col_data``       inp  +0.5      -0.6     +0.5      -0.6
``classifier``  ``col_first``      inp  +0.5      -0.6     +0.5      -0.6
``classifier``  ``col_frame``      inp  +0.5      -0.6     +0.5      -0.6
``classifier``  ``col_item``       inp  +0.5      -0.6     +0.5      -0.6
``classifier``  ``col_valid``      inp  +0.4      -0.5     +0.4      -0.5
``classifier``  ``rst_n``          inp  +0.4      -0.6     +0.4      -0.5
``classifier``  ``scan_in``        inp  +0.5      -0.6     +0.5      -0.6
``classifier``  ``scan_out``       out  -1.1      +0.6     -1.1      +0.6
``lut_tile``    ``class_data``     inp  +0.3      -0.4     +0.3      -0.4
``lut_tile``    ``diff_data``      inp  +0.3      -0.4     +0.3      -0.4
``lut_tile``    ``diff_valid``     inp  +0.3      -0.3     +0.3      -0.3
``lut_tile``    ``res_data``       out  -1.8      +1.1     -1.8      +1.1
``lut_tile``    ``res_valid``      out  -0.9      +0.5     -0.9      +0.5
``lut_tile``    ``rst_n``          inp  +0.3      -0.3     +0.3      -0.3
``lut_tile``    ``scan_in``        inp  +0.4      -0.4     +0.4      -0.4
``lut_tile``    ``scan_out``       out  -0.9      +0.6     -0.9      +0.6
``lut_tile``    ``tbl_addr``       inp  +0.3      -0.4     +0.3      -0.4
``lut_tile``    ``tbl_beat``       inp  +0.3      -0.3     +0.3      -0.3
``lut_tile``    ``tbl_data``       inp  +0.3      -0.4     +0.3      -0.4
``lut_tile``    ``tbl_load``       inp  +0.3      -0.4     +0.3      -0.4
``lut_tile``    ``tbl_write``      inp  +0.2      -0.4     +0.2      -0.4
``zoom_top``    ``ahb_haddr``      inp  +0.2      -0.3     +0.2      -0.3
``zoom_top``    ``ahb_hrdata``     out  -0.7      -0.2     -0.7      -0.2
``zoom_top``    ``ahb_hready``     inp  -0.1      -0.2     -0.1      -0.2
``zoom_top``    ``ahb_hreadyout``  out  -0.7      -0.2     -0.8      -0.2
``zoom_top``    ``ahb_hresp``      out  -0.7      -0.2     -0.7      -0.2
``zoom_top``    ``ahb_hsel``       inp  -0.1      -0.2     -0.1      -0.2
``zoom_top``    ``ahb_hsize``      inp  +0.1      -0.3     +0.1      -0.3
``zoom_top``    ``ahb_htrans``     inp  +0.1      -0.2     +0.1      -0.2
``zoom_top``    ``ahb_hwdata``     inp  -2.4      +2.3     -2.4      +2.3
``zoom_top``    ``ahb_hwrite``     inp  -0.4      +0.2     -0.4      +0.2
``zoom_top``    ``in_data``        inp  -0.4      +0.4     -0.4      +0.4
``zoom_top``    ``in_eol``         inp  -0.1      +0.0     -0.1      +0.0
``zoom_top``    ``in_ready``       out  +0.7      -0.4     +0.7      -0.4
``zoom_top``    ``in_sof``         inp  +0.2      -0.1     +0.1      -0.1
``zoom_top``    ``in_valid``       inp  +0.1      -0.1     +0.0      -0.1
``zoom_top``    ``irq``            out  -0.7      -0.2     -0.7      -0.2
``zoom_top``    ``out_data``       out  -0.8      -0.8     -0.8      -0.8
``zoom_top``    ``out_eol``        out  -0.8      -0.4     -0.8      -0.4
``zoom_top``    ``out_ready``      inp  -0.2      +0.0     -0.2      +0.0
``zoom_top``    ``out_sof``        out  -0.6      -0.4     -0.6      -0.4
``zoom_top``    ``out_valid``      out  +1.0      -0.5     +1.0      -0.5
``zoom_top``    ``rst_fabric_n``   inp  -0.3      +0.0     -0.3      +0.0
``zoom_top``    ``scan_in``        inp  -0.7      -0.6     -0.7      -0.5
``zoom_top``    ``scan_out``       out  -1.5      -0.7     -1.5      -0.7
==============  =================  ===  ========  =======  ========  =======

Against release 1.0 (``runs/timing_views.rst``, after the fix), the groups
that moved by 1 ps or more:

==============  ===============  =====================  ===================
Level           Ports            Before, A0 and B0      After, A0 and B0
==============  ===============  =====================  ===================
``zoom_top``    ``in_valid``     hold -24.4 and -23.1   hold -0.1 and -0.1
``zoom_top``    ``in_valid``     setup -10.3 and -6.3   setup +0.1 and +0.0
``zoom_top``    ``out_ready``    hold -5.7 and -5.7     hold +0.0 and +0.0
``zoom_top``    ``in_sof``       setup -3.6 and -1.8    setup +0.2 and +0.1
``zoom_top``    ``ahb_hwdata``   setup -6.0 and -6.0    setup -2.4 and -2.4
``lut_tile``    ``tbl_beat``     hold -6.7 and -6.7     hold -0.3 and -0.3
``lut_tile``    ``tbl_load``     hold -6.6 and -6.6     hold -0.4 and -0.4
==============  ===============  =====================  ===================

Every port of every view now lies within 2.3 ps of optimism and 2.4 ps of
pessimism in the functional mode, at both corners and in both revisions, and
``check-views`` passes in both modes (``view check: all passed`` for A0 and
for B0). In shift the tile's views stay up to 95.5 ps pessimistic at
``tbl_load`` (setup, slow corner) and 65.2 ps at ``tbl_write``, because they
are written in the functional mode and time those ports, which flat timing
leaves untimed in shift. The check allows pessimism in shift and says so.
``check-views-faults`` was run on the new views and still fails on its shifted
tile view.
