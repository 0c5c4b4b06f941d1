Timing views against flat timing
================================

The partitions' Liberty views are what the top's flow and sign-off time the
partitions by, and the top's views are what the SoC will time the block by. A
view that gives more slack than the layout has hides a miss at the level
above. This record covers the check that now holds every view to flat timing,
the cause of the error it found, the fix, and the top rebuilt on the corrected
views for A0 and B0.

The check
---------

``check-views`` (``scripts/view_check.py``, in ``tests/checks.mk`` and in the
top's own checks of ``make signoff``) compares slack, not arcs. Each
partition's view is timed inside the top under the constraints that the top's
sign-off wrote out, and the worst slack through every pin of every copy is set
against the worst slack that flat timing of the routed hierarchy finds through
the same pin. The top's view is timed alone in a netlist of one instance, with
every port delay zero against the clock edge at the port, against the flat top
under the same constraints. Both modes and both sign-off corners are run for
each revision, and the tolerance is 5 ps of optimism in either mode and 10 ps
of pessimism in the functional mode (integration notes, timing views).
``check-views-faults`` moves the hold check of one scan input of the tile's
fast view by 20 ps and sees the check fail on it, and fails it on a missing
view. Run on the layouts of release 1.0, it gave::

    func   fast   lut_tile   scan_in        input        +0.2    +19.8 !  u_tile3/scan_in[9] u_tile0/scan_in[1]
    FAIL  can't run: build/checks/views_faults/absent_fast.lib is missing
    the view check failed on every faulty input

Before the fix
--------------

The views of commit aa41057, with the layouts of that commit, gave the
following worst differences, view slack minus flat slack in ps, over both
modes and corners (A0; B0 gave the same within a few ps). A positive figure is
an optimistic view. The tile's inputs were up to 62 ps optimistic on hold and
its outputs up to 135 ps on setup, and the top's ports up to 361 ps.

==============  =================  ===  ============  ===========
Level           Ports              Dir  Setup  Hold
==============  =================  ===  ============  ===========
``classifier``  ``cfg_coherence``  inp  -19.3         +22.9
``classifier``  ``cfg_strength``   inp  -19.8         +23.4
``classifier``  ``class_data``     out  +32.3         -28.6
``classifier``  ``class_valid``    out  +38.7         -35.0
``classifier``  ``col_data``       inp  -27.1         +32.4
``classifier``  ``col_first``      inp  -26.9         +30.0
``classifier``  ``col_frame``      inp  -25.1         +30.5
``classifier``  ``col_item``       inp  +12.9         +3.7
``classifier``  ``col_valid``      inp  -4.2          +9.0
``classifier``  ``rst_n``          inp  -19.6         +22.7
``classifier``  ``scan_in``        inp  -26.6         +31.1
``classifier``  ``scan_out``       out  +49.0         -44.4
``lut_tile``    ``class_data``     inp  -55.3         +61.9
``lut_tile``    ``diff_data``      inp  -41.0         +44.5
``lut_tile``    ``diff_valid``     inp  -29.5         +34.3
``lut_tile``    ``res_data``       out  +135.3        -122.2
``lut_tile``    ``res_valid``      out  +87.5         -79.6
``lut_tile``    ``rst_n``          inp  +64.2         +28.5
``lut_tile``    ``scan_in``        inp  -51.0         +56.8
``lut_tile``    ``scan_out``       out  +92.5         -85.8
``lut_tile``    ``tbl_addr``       inp  +60.1         +35.3
``lut_tile``    ``tbl_beat``       inp  +40.0         +9.4
``lut_tile``    ``tbl_data``       inp  +17.6         +18.6
``lut_tile``    ``tbl_load``       inp  -59.1         -46.4
``lut_tile``    ``tbl_write``      inp  +50.3         +17.8
``zoom_top``    ``ahb_haddr``      inp  -58.4         +114.4
``zoom_top``    ``ahb_hrdata``     out  +174.8        -152.8
``zoom_top``    ``ahb_hready``     inp  -40.8         +73.9
``zoom_top``    ``ahb_hreadyout``  out  +163.2        -142.1
``zoom_top``    ``ahb_hresp``      out  +154.8        -141.5
``zoom_top``    ``ahb_hsel``       inp  -43.9         +76.5
``zoom_top``    ``ahb_hsize``      inp  -32.0         +59.4
``zoom_top``    ``ahb_htrans``     inp  -38.4         +72.2
``zoom_top``    ``ahb_hwdata``     inp  -44.8         +81.5
``zoom_top``    ``ahb_hwrite``     inp  -24.0         +40.5
``zoom_top``    ``in_data``        inp  -55.2         +95.5
``zoom_top``    ``in_eol``         inp  -12.8         +39.0
``zoom_top``    ``in_ready``       out  +361.4        -316.4
``zoom_top``    ``in_sof``         inp  -56.1         +69.9
``zoom_top``    ``in_valid``       inp  -58.6         +63.7
``zoom_top``    ``irq``            out  +200.3        -175.7
``zoom_top``    ``out_data``       out  +276.3        -241.1
``zoom_top``    ``out_eol``        out  +213.5        -184.3
``zoom_top``    ``out_ready``      inp  -78.7         +116.6
``zoom_top``    ``out_sof``        out  +211.2        -183.1
``zoom_top``    ``out_valid``      out  +270.5        -215.0
``zoom_top``    ``rst_core_n``     inp  +457.4
``zoom_top``    ``rst_fabric_n``   inp  +153.4        -96.8
``zoom_top``    ``scan_in``        inp  -159.0        +172.4
``zoom_top``    ``scan_out``       out  +326.7        -299.4
==============  =================  ===  ============  ===========


Cause
-----

The pattern in every group was the same: inputs pessimistic on setup and
optimistic on hold, outputs the other way round, by an amount that grew from
the fast corner to the slow one. That is a view that leaves out part of the
clock insertion delay inside the block. The view sessions extracted the
routed layout, but an extraction reaches the timer only through a SPEF, which
the flow's finish stage writes and reads back and the view stage did not. Each
view was therefore timed without wires, the clock tree's included. At the
tile's scan input ``scan_in[1]`` the fast view's hold constraint (first row)
moved once the wires were read::

    before   values("21.04,19.56,18.09,15.36,11.67,6.82,0.66,-6.41", ...
    after    values("50.5,49.03,47.56,44.87,41.17,36.29,30.01,22.72", ...

With the flow's own extraction read back, the tile's outputs still stood at
-15.2 ps (setup) and +12.7 ps (hold) at the slow corner (``res_data``), because
the flow's extraction gives more capacitance than the sign-off's: 16.53 pF
against 15.12 pF summed over the 19,026 nets of the tile. The views are now
timed on the parasitics of a parasitics-only run of the sign-off command on
the same layout (``make abstract``, ``build/parasitics/LEVEL/``), and the
partitions' groups all came within 2 ps in the functional mode.

The top's view gave ``rst_core_n`` an arc 403 ps optimistic. The core reset is
asynchronous and bounded inside by ``set_max_delay -ignore_clock_latency`` of
one core period, which an arc counted from the clock pin cannot express, so
the view gives it none and the check leaves it out.

After the fix
-------------

Worst differences in the functional mode over both corners, ps, for the views
and layouts of this change (A0 and B0 of the top rebuilt on the corrected
partition views, below). The partitions' views and every port of the top's
lie within 2.1 ps of optimism and 10 ps of pessimism but one.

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
``lut_tile``    ``tbl_addr``       inp  +0.3      -1.3     +0.3      -1.3
``lut_tile``    ``tbl_beat``       inp  -0.1      -6.7     -0.1      -6.7
``lut_tile``    ``tbl_data``       inp  +0.3      -1.3     +0.3      -1.3
``lut_tile``    ``tbl_load``       inp  -0.1      -6.6     -0.1      -6.6
``lut_tile``    ``tbl_write``      inp  -0.2      -0.4     -0.2      -0.4
``zoom_top``    ``ahb_haddr``      inp  -0.3      -0.8     -0.3      -0.8
``zoom_top``    ``ahb_hrdata``     out  -0.7      -0.2     -0.7      -0.2
``zoom_top``    ``ahb_hready``     inp  -0.1      -0.2     -0.1      -0.2
``zoom_top``    ``ahb_hreadyout``  out  -0.7      -0.2     -0.8      -0.2
``zoom_top``    ``ahb_hresp``      out  -0.7      -0.2     -0.7      -0.2
``zoom_top``    ``ahb_hsel``       inp  -0.1      -0.2     -0.1      -0.2
``zoom_top``    ``ahb_hsize``      inp  +0.1      -0.3     +0.1      -0.3
``zoom_top``    ``ahb_htrans``     inp  +0.1      -0.2     +0.1      -0.2
``zoom_top``    ``ahb_hwdata``     inp  -6.0      +2.1     -6.0      +2.1
``zoom_top``    ``ahb_hwrite``     inp  -0.7      +0.2     -0.7      +0.2
``zoom_top``    ``in_data``        inp  -0.4      +0.4     -0.4      +0.4
``zoom_top``    ``in_eol``         inp  -0.4      -0.0     -0.4      -0.0
``zoom_top``    ``in_ready``       out  +0.7      -0.4     +0.7      -0.4
``zoom_top``    ``in_sof``         inp  -3.6      -1.6     -1.8      -0.8
``zoom_top``    ``in_valid``       inp  -10.3     -24.4    -6.3      -23.1
``zoom_top``    ``irq``            out  -0.7      -0.2     -0.7      -0.2
``zoom_top``    ``out_data``       out  -0.8      -0.8     -0.8      -0.8
``zoom_top``    ``out_eol``        out  -0.8      -0.4     -0.8      -0.4
``zoom_top``    ``out_ready``      inp  -0.2      -5.7     -2.4      -5.7
``zoom_top``    ``out_sof``        out  -0.6      -0.4     -0.6      -0.4
``zoom_top``    ``out_valid``      out  +1.0      -0.5     +1.0      -0.5
``zoom_top``    ``rst_fabric_n``   inp  -0.7      +0.0     -0.7      +0.0
``zoom_top``    ``scan_in``        inp  -0.7      -0.6     -0.7      -0.5
``zoom_top``    ``scan_out``       out  -1.5      -0.7     -1.5      -0.7
==============  =================  ===  ========  =======  ========  =======

The miss is ``in_valid`` at the top: its view asks 24.4 ps (A0) and 23.1 ps
(B0) more hold at the slow corner than any flat path through it, and 12.4 and
11.3 ps at the fast corner. Flat timing finds the worst hold path through
``in_valid`` at ``u_input.in_ready_q`` with -0.2746 ns under zero port delay,
for a rising and a falling input alike, and the view gives -0.2990 ns. The
view is pessimistic there, which costs the SoC hold margin at that one input
and hides nothing, but it is outside the tolerance, so ``check-views`` fails
and the miss stands in ``signoff/pending``. The cause is the timer of the
router, which writes the views: timed in the view session on the same layout,
parasitics and Liberty, the path reaches ``u_input.in_ready_q`` 20 ps earlier
than in the sign-off's timer, because the router's timer gives the OA332x2
cell ``_12849_`` on it 19.4 ps of minimum delay where the sign-off's gives
37.5 ps (the two report lines are in ``tools/README.rst``). The same layout
read by OpenROAD's own view writer gave one scalar value an arc, without
transition tables, and was not taken. The miss stays until the router's timer
and the sign-off's agree on that cell.

In shift the views still time the functional ports, which flat timing leaves
untimed there (16 to 198 checks of the partitions, 236 of the top), and they
are up to 95.9 ps pessimistic at the tile's ``tbl_load`` and ``tbl_write``,
whose paths run into clock-gate enables that the scan enable holds open. No
view is more than 2.1 ps optimistic in either mode (``ahb_hwdata`` at the fast
corner).

The top on the corrected views
------------------------------

The partition views changed the top's layout from synthesis on, since its
placement and repair read them. The three buffers before each scan input of
``u_tile0`` and ``u_tile1`` were taken out of the flow (``PAD_PINS``,
``PAD_COUNT`` and the procedure that placed them): the top's own hold repair
now sees the hold that those inputs need.

=============================================  =======================  ======================================
Figure                                         Before, commit e48f0d2   After
=============================================  =======================  ======================================
hold endpoints found by repair after the tree  1,888                    2,106
hold buffers inserted there                    2,209                    2,301
buffers placed by hand before scan inputs      72                       0
A0 sign-off, setup SS                          +28.3 ps                 +21.2 ps
A0 sign-off, hold FF                           +18.5 ps                 +17.5 ps
A0 flat timing, setup SS func                  +29 ps                   +21 ps
A0 flat timing, hold FF func                   +8 ps                    +16 ps
B0 sign-off, setup SS                          +9.8 ps                  +12.7 ps
B0 flat timing, setup SS and hold FF, func     +13 ps, +8 ps            +12 ps, +16 ps
B0 ECO at the top                              no change                13 cells resized, 2 pins swapped
top's standard-cell area                       3,574 um2                3,497 um2
=============================================  =======================  ======================================

The before column of the first three rows comes from a rebuild of commit
e48f0d2 in a folder of its own; the rest from its recorded runs. The B0 top's
worst setup path before the change ran from ``scan_in[13]`` through the
buffers to ``u_tile1/scan_in[1]`` (+9.8 ps). It is no longer among the 15
worst paths of the B0 sign-off, whose worst now runs from ``scan_in[37]`` into
``u_tile3`` at +12.7 ps. Since the ECO now changes the top, the sign-off's
frozen check runs there: the B0 top adds no cell and moves 0.026% of them, and
the two pending rows of the B0 top (the frozen check's stop on an unchanged
layout, and the goals that rest on it) were removed.

Sign-off
--------

Slack per level, mode and corner from the sign-off runs of these layouts
(``runs/signoff.csv``), in ps. Shift-mode setup is against the 10 ns shift
clock.

====================  =========  =========  =========  ========  ========  ========  ==========
Level and mode        Setup SS   Setup TT   Setup FF   Hold SS   Hold TT   Hold FF   Verdict
====================  =========  =========  =========  ========  ========  ========  ==========
lut_tile func         +28.9      +235.2     +306.0     +43.7     +26.0     +16.7     PASS
lut_tile shift        +5527.3    +5654.7    +5725.5    +43.7     +26.0     +16.7     PASS
classifier func       +38.3      +302.1     +437.7     +42.5     +25.7     +16.0     PASS
classifier shift      +5754.7    +5821.0    +5857.1    +42.5     +25.7     +16.0     PASS
zoom_top func         +21.2      +150.0     +214.0     +46.4     +29.6     +17.5     PASS
zoom_top shift        +672.2     +760.9     +806.9     +46.4     +29.6     +17.5     PASS
lut_tile_b0 func      +18.7      +213.2     +283.8     +43.7     +26.2     +16.7     PASS
lut_tile_b0 shift     +5527.3    +5654.8    +5725.5    +43.7     +26.2     +16.7     PASS
classifier_b0 func    +13.2      +272.4     +408.3     +42.5     +25.7     +16.0     PASS
classifier_b0 shift   +5754.8    +5822.0    +5857.2    +42.5     +25.7     +16.0     PASS
zoom_top_b0 func      +12.7      +135.3     +197.5     +46.4     +29.6     +17.5     FAIL, note
zoom_top_b0 shift     +635.2     +723.9     +769.9     +46.4     +29.6     +17.5     FAIL, note
====================  =========  =========  =========  ========  ========  ========  ==========

The partitions' layouts and their A0 and B0 sign-off runs are unchanged by this
change (the same DEF, bit for bit). The top's A0 run gave SIGNOFF PASS. The
top's B0 run failed only on the two pending rows that nothing failed under
any more, which were then removed. Flat timing (``check-flat-timing``) passes
in every mode and corner of both revisions.

The ``in_valid`` miss was closed later in the generation of the views
(``runs/view_gate_inputs.rst``).
