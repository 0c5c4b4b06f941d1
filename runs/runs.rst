Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the clock uncertainty, under
ideal clocks up to placement and propagated from the clock tree on. Hold is the
fast corner's (FF), timed from the clock tree on, and overflow and DRC from
routing on. Rows that reached sign-off give its figures. An overflow
marked as a trial counts the tracks left over by a global route tried on the
placed design outside the flow. Cell area is the
standard-cell area without taps, fill and decap, but for the top, whose figure
includes its taps.

=====================================  ==========  ==================  ========  ========  ==========  ===========  ==========  ===========  ==========
Run                                    Level       Stage reached       WNS (ns)  TNS (ns)  Hold        GR overflow  DRC         Cell area    Die (um)
=====================================  ==========  ==================  ========  ========  ==========  ===========  ==========  ===========  ==========
first floorplan, 10 um bank channels   lut_tile    detailed placement  +0.055    0         not timed   not run      not routed  1,978        110.6 x 103.7
sized floorplan, small cells barred    lut_tile    detailed placement  +0.044    0         not timed   1 (trial)    not routed  2,016        104.1 x 104.2
synthesis with 5% margin               lut_tile    detailed placement  +0.034    0         not timed   not run      not routed  2,012        104.1 x 104.2
bank channels of 10 um                 lut_tile    detailed placement  +0.064    0         not timed   3 (trial)    not routed  2,012        109.3 x 98.8
ports buffered, strip chains           lut_tile    detailed placement  +0.043    0         not timed   not run      not routed  2,022        109.3 x 98.8
first floorplan                        classifier  detailed placement  +0.029    0         not timed   not run      not routed  1,980        94.6 x 44.3
synthesis with 5% margin               classifier  detailed placement  +0.037    0         not timed   not run      not routed  1,985        94.6 x 44.3
ports buffered, strip chains           classifier  detailed placement  +0.042    0         not timed   not run      not routed  2,007        94.6 x 44.3
first floorplan, 16 top chains         zoom_top    scan stitching      failed    failed    not timed   not run      not routed  not placed   373.2 x 303.5
twenty top chains                      zoom_top    detailed placement  -0.179    -4.85     not timed   not run      not routed  about 3,070  381.5 x 290.0
ports buffered                         zoom_top    detailed placement  -0.125    -4.05     not timed   not run      not routed  about 3,070  381.5 x 290.0
strip chains, spread scan pins         zoom_top    detailed placement  -0.039    -1.71     not timed   not run      not routed  about 3,070  381.5 x 290.0
routed, first clock tree               lut_tile    sign-off, 3 checks  +0.035    0         +0.016      0            0           2,602        109.3 x 105.8
banks on own clock buffers, sized      lut_tile    sign-off PASS       +0.029    0         +0.017      0            0           2,600        109.3 x 100.4
routed, sized for 6% growth            classifier  sign-off OPEN       +0.038    0         +0.016      0            0           2,062        91.2 x 42.7
routed, tile assertion removed         classifier  sign-off PASS       +0.038    0         +0.016      0            0           2,062        91.2 x 42.7
routed, first sign-off                 zoom_top    sign-off FAIL       +0.040    0         +0.017      0            0           3,534        381.5 x 294.3
upper straps every 5.4 um              zoom_top    sign-off FAIL       +0.049    0         +0.018      0            0           3,424        381.5 x 294.3
flow slew limit of 290 ps              zoom_top    sign-off FAIL       +0.023    0         +0.018      0            0           3,557        381.5 x 294.3
test controls freed in repair          zoom_top    sign-off PASS       +0.019    0         +0.018      0            0           3,582        381.5 x 294.3
B0 ECO at 1.125 GHz                    lut_tile    sign-off PASS       +0.019    0         +0.017      0            0           2,600        109.3 x 100.4
B0 ECO at 1.125 GHz                    classifier  sign-off PASS       +0.013    0         +0.016      0            0           2,062        91.2 x 42.7
B0 ECO at 1.125 GHz, first top         zoom_top    sign-off PASS       +0.018    0         +0.018      0            0           3,582        381.5 x 294.3
south scan inputs buffered             zoom_top    sign-off PASS       +0.028    0         +0.019      0            0           3,574        381.5 x 294.3
B0 ECO at 1.125 GHz, no change         zoom_top    sign-off OPEN       +0.010    0         +0.019      0            0           3,574        381.5 x 294.3
views on sign-off RC, no scan pads     zoom_top    sign-off PASS       +0.021    0         +0.018      113          0           3,497        381.5 x 294.3
B0 ECO on the rebuilt top              zoom_top    sign-off FAIL       +0.013    0         +0.018      113          0           3,497        381.5 x 294.3
release 1.0, clean checkout, A0        zoom_top    sign-off PASS       +0.021    0         +0.018      113          0           3,497        381.5 x 294.3
release 1.0, clean checkout, B0        zoom_top    sign-off PASS       +0.013    0         +0.018      113          0           3,497        381.5 x 294.3
gate inputs apart, clean build         zoom_top    sign-off FAIL       -0.015    -0.466    +0.019      not kept     0           3,601        381.5 x 294.3
input stage beside its pins            zoom_top    sign-off PASS       +0.017    0         +0.017      756          0           3,646        381.5 x 294.3
B0 ECO on the input-stage top          zoom_top    sign-off PASS       +0.011    0         +0.015      756          0           3,647        381.5 x 294.3
release 1.1, clean checkout, A0        zoom_top    sign-off PASS       +0.017    0         +0.017      756          0           3,646        381.5 x 294.3
release 1.1, clean checkout, B0        zoom_top    sign-off PASS       +0.011    0         +0.015      756          0           3,647        381.5 x 294.3
sum stage in column channel            zoom_top    detailed route      +0.006    0         +0.018      not counted  not run     3,700        381.5 x 294.3
chains by branch, margins by level     lut_tile    sign-off PASS       +0.035    0         +0.005      2            0           2,474        109.3 x 100.4
chains by branch, margins by level     classifier  sign-off PASS       +0.027    0         +0.011      2            0           2,039        91.2 x 42.7
sum region, wide column, corridor      zoom_top    sign-off PASS       +0.034    0         +0.017      22           0           3,335        381.5 x 294.3
B0 ECO, margins by level               lut_tile    sign-off PASS       +0.021    0         +0.009      2            0           2,484        109.3 x 100.4
B0 ECO, margins by level               classifier  sign-off PASS       +0.015    0         +0.011      2            0           2,042        91.2 x 42.7
B0 ECO on the rebuilt top              zoom_top    sign-off PASS       +0.015    0         +0.017      22           0           3,338        381.5 x 294.3
release 1.2, clean checkout, A0        zoom_top    sign-off PASS       +0.034    0         +0.017      22           0           3,335        381.5 x 294.3
release 1.2, clean checkout, B0        zoom_top    sign-off PASS       +0.015    0         +0.017      22           0           3,338        381.5 x 294.3
spare cells, A0                        lut_tile    sign-off PASS       +0.025    0         +0.008      18           0           2,500        109.3 x 100.4
spare cells, A0                        classifier  sign-off PASS       +0.030    0         +0.010      1            0           2,056        91.2 x 42.7
spare cells, A0                        zoom_top    sign-off PASS       +0.049    0         +0.017      147          0           3,434        381.5 x 294.3
spare cells, B0                        zoom_top    sign-off PASS       +0.019    0         +0.017      147          0           3,436        381.5 x 294.3
A1, first patch                        zoom_top    ECO route (flow)    -0.248    -0.717    -0.064      not run      0           3,434        381.5 x 294.3
A1, two register-file clusters         zoom_top    sign-off, 1 check   +0.042    0         +0.018      not run      0           3,434        381.5 x 294.3
A1, four register-file clusters        zoom_top    ECO route (flow)    +0.009    0         +0.017      not run      0           3,459        381.5 x 294.3
release 1.3 first run, A0              zoom_top    sign-off PASS       +0.049    0         +0.017      147          0           3,434        381.5 x 294.3
release 1.3 first run, B0              zoom_top    sign-off PASS       +0.019    0         +0.017      147          0           3,436        381.5 x 294.3
A1, rectified read-back patch          zoom_top    sign-off, stopped   +0.042    0         +0.018      not run      0           3,434        381.5 x 294.3
spares out of channels, A0             classifier  sign-off PASS       +0.025    0         +0.011      1            0           2,059        91.2 x 42.7
spares out of channels, B0             classifier  sign-off PASS       +0.016    0         +0.011      1            0           2,063        91.2 x 42.7
spares out of channels, A0             zoom_top    sign-off PASS       +0.009    0         +0.014      147          0           3,446        381.5 x 294.3
spares out of channels, B0             zoom_top    sign-off PASS       +0.011    0         +0.014      147          0           3,448        381.5 x 294.3
B1, taps on frame-start gates          zoom_top    ECO route (flow)    -0.005    not read  +0.016      not run      0           3,448        381.5 x 294.3
A1, taps behind repeaters              zoom_top    sign-off PASS       +0.007    0         +0.014      not run      0           3,446        381.5 x 294.3
B1, taps behind repeaters              zoom_top    sign-off PASS       +0.009    0         +0.014      not run      0           3,448        381.5 x 294.3
release 1.3, clean checkout, A0        zoom_top    sign-off PASS       +0.009    0         +0.014      147          0           3,446        381.5 x 294.3
release 1.3, clean checkout, B0        zoom_top    sign-off PASS       +0.011    0         +0.014      147          0           3,448        381.5 x 294.3
release 1.3, clean checkout, A1        zoom_top    sign-off PASS       +0.007    0         +0.014      not run      0           3,446        381.5 x 294.3
release 1.3, clean checkout, B1        zoom_top    sign-off PASS       +0.009    0         +0.014      not run      0           3,448        381.5 x 294.3
release 1.3.1, clean checkout, A0      zoom_top    sign-off PASS       +0.009    0         +0.014      147          0           3,446        381.5 x 294.3
release 1.3.1, clean checkout, B0      zoom_top    sign-off PASS       +0.011    0         +0.014      147          0           3,448        381.5 x 294.3
release 1.3.1, clean checkout, A1      zoom_top    sign-off PASS       +0.007    0         +0.014      not run      0           3,446        381.5 x 294.3
release 1.3.1, clean checkout, B1      zoom_top    sign-off PASS       +0.009    0         +0.014      not run      0           3,448        381.5 x 294.3
C0, spares before placement            lut_tile    detailed route      +0.006    0         +0.009      not kept     0           2,551        109.3 x 100.4
C0, spares after placement             lut_tile    sign-off PASS       +0.020    0         +0.009      not kept     0           2,557        109.3 x 100.4
C0, spares least crowded               lut_tile    sign-off PASS       +0.036    0         +0.008      0            0           2,558        109.3 x 100.4
C0, spares before placement            classifier  detailed route      +0.017    0         +0.008      not kept     0           2,089        91.2 x 42.7
C0, spares after placement             classifier  sign-off PASS       +0.024    0         +0.011      not kept     0           2,090        91.2 x 42.7
C0, spares least crowded               classifier  sign-off PASS       +0.023    0         +0.011      0            0           2,090        91.2 x 42.7
C0, first placement                    zoom_top    global route        -0.071    not kept  +0.015      329          not routed  not kept     381.5 x 294.3
C0, scan inputs false in func          zoom_top    sign-off FAIL       -0.001    -0.001    +0.012      not kept     0           3,478        381.5 x 294.3
C0, fan-out regions                    zoom_top    global route        +0.037    0         +0.015      995          not routed  not kept     381.5 x 294.3
C0, margin, every port net held        zoom_top    sign-off, stopped   +0.021    0         +0.017      424          0           not kept     381.5 x 294.3
C0, buffered port nets held            zoom_top    sign-off PASS       +0.030    0         +0.017      438          0           3,493        381.5 x 294.3
release 1.4, clean checkout, C0        zoom_top    sign-off PASS       +0.030    0         +0.017      438          0           3,493        381.5 x 294.3
table low half held, A0 first          zoom_top    sign-off FAIL       +0.045    0         +0.018      486          0           3,504        381.5 x 294.3
table low half held, C0 first          zoom_top    sign-off FAIL       +0.020    0         +0.015      358          0           3,421        381.5 x 294.3
clock ECO, A0, release 1.5             zoom_top    sign-off PASS       +0.048    0         +0.018      486          0           3,504        381.5 x 294.3
clock ECO, C0, release 1.5             zoom_top    sign-off PASS       +0.021    0         +0.017      358          0           3,428        381.5 x 294.3
B0 ECO, no change, working build       zoom_top    sign-off OPEN       +0.024    0         +0.018      486          0           3,504        381.5 x 294.3
A1 on the new A0, old crossing list    zoom_top    sign-off FAIL       +0.042    0         +0.018      not run      0           3,504        381.5 x 294.3
A1, crossing list of the new base      zoom_top    sign-off PASS       +0.042    0         +0.018      not run      0           3,504        381.5 x 294.3
B1, crossing list of the new base      zoom_top    sign-off PASS       +0.019    0         +0.018      not run      0           3,504        381.5 x 294.3
=====================================  ==========  ==================  ========  ========  ==========  ===========  ==========  ===========  ==========

The records:

* ``lut_tile_placement.rst``: the tile's floorplan sized from its measured
  area, and the small cells barred in repair.
* ``zoom_top_placement.rst``: the top's floorplan, its scan chains and the
  paths that cross it to the partitions' scan ports.
* ``lut_tile_routed.rst``: the tile's clock tree, routing and sign-off.
* ``classifier_routed.rst``: the classifier's sizing and sign-off, and the
  gate simulation's stop in the tile's RTL.
* ``zoom_top_routed.rst``: the top's drop, its scan enable slew, its sign-off
  and the flat timing of the whole hierarchy.
* ``b0_eco.rst``: the B0 timing ECO of every level, its sign-off, and the
  flat timing check's hold miss on the tiles' scan inputs.
* ``timing_views.rst``: the views against flat timing, the missing wires in
  the views and their fix, the top rebuilt on the corrected views without the
  scan input buffers, and its B0 ECO. The B0 run failed only on two pending
  rows that nothing failed under any more. The global-route overflow of the
  top counts the tracks left after the router's extra rounds (282 at commit
  e48f0d2, whose rows above give 0 from the trial route); detailed routing
  ends clean in both.
* ``release_1_0.rst``: release 1.0, ``make signoff`` and the release runs of
  every level and revision on a clean checkout.
* ``view_gate_inputs.rst``: the top's view pessimistic at ``in_valid``, its
  cause in the timer that writes the views, and the views measured again.
* ``input_stage.rst``: the clean build's setup miss in the pixel input
  stage, the stale stages that had hidden it, and the stage placed beside its
  pins. Its global route leaves 756 tracks of overflow, nearly all in the
  channels beside the keep-out, which detailed routing clears.
* ``release_1_1.rst``: release 1.1, ``make signoff`` and the release runs of
  every level and revision on a clean checkout.
* ``hold_repair.rst``: the hold buffers of every level by the pins they serve,
  their causes (scan stitches across clock branches, the repair margin, the
  skew between gated branches), the scan order and margins that halved them,
  the ensemble sum's region and the wider column channel at the top, the
  trials that were not kept, and the figures after. The first row above is
  the trial whose de-rotation gate fed both ends of the column channel; its
  overflow was not counted in tracks.
* ``release_1_2.rst``: release 1.2, ``make signoff`` and the release runs of
  every level and revision on a clean checkout.
* ``spare_cells.rst``: spare cells in every level's base, A0 and B0 signed
  off on them, against release 1.2.
* ``release_1_3.rst``: release 1.3, ``make signoff`` with the release bars on
  a clean checkout, every configuration passing, and the first run that
  failed on two items.
* ``metal_eco.rst``: the metal-only ECO of the bypass function in A1 and B1,
  its patch, its three attempts at the slew limit, the smaller patch that met
  it, and the taps moved off a tight port path on B1.
* ``release_1_3_1.rst``: release 1.3.1, the bypass function as a patch in
  ``eco/`` and the ECO tool in modules, ``make signoff`` with the release bars
  on a clean checkout, every configuration passing with the layouts of
  release 1.3.
* ``c0.rst``: revision C0 at 1.2 GHz at every level, its worst paths at
  placement and their causes, the scan inputs and the spares, the fixes after
  the first sign-off of the top, and the sign-off, power and margin of each
  level against A0 and B0.
* ``release_1_4.rst``: release 1.4, all eleven configurations signed off by
  one ``make signoff`` with the release bars on a clean checkout, with A0, B0,
  A1 and B1 unchanged.
* ``release_1_5.rst``: release 1.5, the stored table low half held through a
  fabric reset, every top laid out again, the clock ECO of the A0 and C0 tops,
  the B0 top left as A0's, and the A1 and B1 crossing lists.

``lut_tile_placed.png`` is the placed tile as ``make picture`` draws it
(``flow/picture.tcl``): the eight banks in facing pairs, the port logic in the
south band, the z interpolation in the east strip and the keep-out corner at
the north-east.
``zoom_top_placed.png`` is the placed top drawn the same way: the tile cluster
around the keep-out at 35% of the width and 40% of the height, the classifier
north of it and the line buffers at the north-east. Its own cells are too small
to show at this size.
``lut_tile_routed.png``, ``classifier_routed.png`` and ``zoom_top_routed.png``
are the routed levels as ``make picture`` draws them from the final DEF.
``zoom_top_a1_routed.png`` is the top of A1 after the metal-only ECO, drawn
the same way; its cells are those of A0, in the same places. The partitions'
pictures are those of release 1.3, and the pictures of the tops those of
release 1.5. ``zoom_top_c0_routed.png`` is the routed top of C0.

Closed work
-----------

Each item names the record that holds its runs.

* The specification, interface, design review (T1 to T8 on the bypass
  function and spare cells), test plan and integration notes in ``doc/``.
* The RTL of every level, frozen at commit 8346076 and mended in place at the
  top for the table low half in a fabric reset (commit c64b869), with the
  reference model and its cases, and the testbench: eleven runs of the base
  function passing on the RTL and on the synthesized and routed netlists, and
  twelve of the bypass function (``doc/test_plan.rst``, and the sign-off
  records below).
* The tile's interpolation weight of 6 bits, the widest allowed, at 15,482
  placed cells (``weight_bits.rst``, ``hold_repair.rst``).
* The flow to GDS at every level, with timing views, hand-off views and the
  own checks of scan shift, four-state reset, latency, cell mix, utilization,
  outline and keep-out, top routes, flat timing, the views against flat
  timing, the hand-off LEF and the monitor's corridor
  (``lut_tile_routed.rst``, ``classifier_routed.rst``, ``zoom_top_routed.rst``).
* A0 at 1.08 GHz, SIGNOFF PASS at every level (``lut_tile_routed.rst``,
  ``classifier_routed.rst``, ``timing_views.rst``).
* B0 at 1.125 GHz by one timing ECO on each routed A0 database (``make eco``),
  each level under its own configuration with a ``[frozen]`` table and the ECO
  limits as goals. At the top the ECO adds 0.113% of the cells and moves
  0.050% (``b0_eco.rst``, ``spare_cells.rst``).
* Timing views timed on the sign-off's own extraction, one corner at a time,
  with each input of a gate taken alone. In release 1.2 every port lay within
  0.9 ps optimistic and 2.6 ps pessimistic of flat timing in the functional
  mode, and in release 1.3 ``check-views`` passes at every revision within its
  tolerance (``timing_views.rst``, ``view_gate_inputs.rst``,
  ``release_1_2.rst``, ``release_1_3.rst``).
* The pixel input stage beside its west pins (``input_stage.rst``).
* Hold repair: chains walk each clock branch before they cross to the next,
  the top's chains take gated branches whole, and the repair margins come from
  the measured difference between the flow's hold and the sign-off's (8 ps in
  the tile, 6 ps in the classifier, 15 ps at the top). The ensemble sum stands
  against the tiles' east face and the channel between the west and east tiles
  is 11.9 um wide. Release 1.1 held about 103,000 cells, 16,715 of them hold
  buffers, against 6,913 hold buffers after the change (``hold_repair.rst``).
* The process-monitor corridor (15 M7 tracks from the keep-out's centre line
  to the south edge, and the via stacks on M5 and M6) and the hand-off LEF that
  leaves the keep-out free on M1 to M4 (``release_1_2.rst``, and
  ``doc/integration.rst``).
* Spare cells in the base layers of every level: 208 in each tile, 192 in the
  classifier and 288 at the top (``spare_cells.rst``).
* A1 and B1 by the metal-only ECO (``make eco-metal``): 56 spare gates, 6 spare
  buffers and 6 spare flip-flops, every new flip-flop in a chain of its domain,
  SIGNOFF PASS of A1 at 1.08 GHz and B1 at 1.125 GHz (``metal_eco.rst``).
* The two items that the first release run of release 1.3 (commit a2ed33e)
  left open. The patch now writes each rectified root as its base net combined
  with a small function of nets that the base already has, which took it from
  78 to 56 spare gates and from 13 to 6 spare buffers, all but one gate beside
  the register file (``metal_eco.rst``). A spare cluster that falls in a
  channel between two partitions now moves to the channel's end, which
  cleared ``check-top-routes`` (``spare_cells.rst``). Release 1.3 then passed
  from a clean checkout of commit 29c7968 (``release_1_3.rst``).
* The bypass function moved out of ``rtl/`` and ``tb/``, where a define
  selected it, into the change ``eco/bypass.patch`` with its request in
  ``eco/bypass.rst`` (release 1.3.1). ``make bypass-sources`` applies it to a
  copy under ``build/eco/bypass/``, which ``designs/zoom_top_bypass.json``
  points at, and stops with an error when it no longer applies. ``rtl/`` is
  again the RTL of the freeze (``release_1_3_1.rst``).
* ``make -n`` at the top stays a dry run, since the top passes its flags (dry
  run, keep going and silent) to the make of each partition and a dry
  ``make signoff`` only echoes the sign-off command (``release_1_3_1.rst``).
* The metal-only ECO tool split by step into ``flow/metal_eco/`` under
  ``flow/eco_patch.py``, with the same edits, records and patched netlists, and
  its fault script mended so that all five faults reach the self-check
  (``release_1_3_1.rst``).
