Spare cells in the base layers
==============================

Release 1.2 had no spare cells, so any functional change after the base masks
meant new base layers. A flow stage after scan stitching (``flow/spares.tcl``)
now places logic clusters on a grid over each level's free placement area and
beside the units likeliest to change, and bus clusters beside the top's
ensemble sum and output stage. The mix and the counts are derived in the
specification (spare cells). Every spare input is tied low through the
cluster's own tie cells, at most eight cells to a tie, the outputs are open,
and the gates, buffers, ties and tie nets carry the database's dont-touch
flag. The flip-flops carry none, because the clock tree builder stops at a
dont-touch flip-flop; their clock is tied low instead, so they are no clock
sinks, and the flow's constraint check leaves their pins out by name. The
chain checks leave out unused spare flip-flops.

First runs
----------

The first stage stopped on ``ODB-0373``: a tie net flagged dont-touch before
its loads were connected refuses them, so the flags are set last. The second
stopped in the grid check, which reads the cells' rails as open before
detailed placement has legalized them; the stage now joins the supplies and
leaves the check to detailed placement. A 4 x 3 grid gave the tile only eight
clusters (0.8% of its cells), because the banks cover the west half of its
core, so the tile takes a 6 x 4 grid. The design review of the change added a
flip-flop and an inverter to each bus cluster and a second AO22 and OR2 to
each logic cluster (``doc/design_review.rst``, T3 and T5).

Result
------

Working build of commit 9a8eeb0, A0 from the flow and B0 by the unchanged
timing ECO, each signed off with the hold margins of release 1.2 (8, 6 and
15 ps). Every check passed at every level in both revisions except ``record``,
whose figures moved and are recorded again with this change.

==============  =======  ======  =====  ===========  ===========
Level           Logic    Bus     Spare  Tie cells    Of placed
==============  =======  ======  =====  ===========  ===========
``lut_tile``    13       0       208    26           1.33%
``classifier``  12       0       192    24           1.49%
``zoom_top``    12       3       288    36           1.30%
==============  =======  ======  =====  ===========  ===========

Sign-off, slow setup and FF hold in ps, against release 1.2:

==============  ===================  ===================  ===================  ===================
Level           A0, release 1.2      A0, spares           B0, release 1.2      B0, spares
==============  ===================  ===================  ===================  ===================
``lut_tile``    +34.9 / +5.5         +24.7 / +8.1         +20.6 / +8.7         +19.2 / +10.4
``classifier``  +26.6 / +10.7        +30.3 / +9.9         +14.6 / +10.8        +13.5 / +10.8
``zoom_top``    +33.7 / +17.4        +48.9 / +16.9        +15.3 / +17.4        +18.9 / +16.9
==============  ===================  ===================  ===================  ===================

============================  ===============  ===============  ===============
Figure                        ``lut_tile``     ``classifier``   ``zoom_top``
============================  ===============  ===============  ===============
utilization, release 1.2      50.4%            56.6%
utilization, spares           50.9%            57.0%
cell area, um2                2,474.1 to       2,039.3 to       3,335.2 to
                              2,499.7          2,055.6          3,434.2
power, mW (A0)                39.24 to 39.31   2.007 to 1.997   182.18 to 182.51
hold buffers                  1,302 to 1,284   234 to 217       1,471 to 1,514
global-route overflow         18 tracks        1 track          147 tracks (22)
B0 cells added, moved         0.527%, 0.057%   0.334%, 0.008%   0.118%, 0%
============================  ===============  ===============  ===============

Slow setup in the flow by stage (ps), with the sign-off figure last:

==============  ==========  ============  ==============  =========
Level           Clock tree  Global route  Detailed route  Sign-off
==============  ==========  ============  ==============  =========
``lut_tile``    +19.6       +12.6         +15.7           +24.7
``classifier``  +20.2       +15.7         +24.1           +30.3
``zoom_top``    -12.8       +18.4         +42.7           +48.9
``zoom_top``,   -38.0       -8.3          +17.4           +33.7
release 1.2
==============  ==========  ============  ==============  =========

The spares cost each partition about half a point of utilization, which
moves both toward their targets of 52% and 58%. The tile's FF hold at
sign-off rose from +5.5 to +8.1 ps on this layout. Its hold table
(``make hold-table LEVEL=lut_tile`` on the same layout and sign-off run) gives
the flow's FF hold against the sign-off's at ends that the sign-off reads under
40 ps:

==========================  =====  ===================  ===================
Ends                        Count  Largest, flow better  Median
==========================  =====  ===================  ===================
from ports                  137    +7.2 ps (valid[23])  +4.3 ps
from registers              4,140  +4.2 ps (an SRAM's    +0.5 ps
                                   write data)
==========================  =====  ===================  ===================

The tile's margin of 8 ps was set from differences of at most 5.2 and 6.5 ps
on two layouts of release 1.2. On this third layout the largest is 7.2 ps, so
the margin still covers it, by 0.8 ps, and no end failed at sign-off.

The top's global route left 147
tracks of overflow against 22, all resolved by detailed routing with no
violation, and its setup improved at every stage; of the 99 um2 of extra cell
area at the top, 28 um2 are spares and ties; the rest came with a placement
that the spares changed and was not taken apart. Power moved by under 0.5%.

Spares out of the channels
--------------------------

The first release run of release 1.3 (commit a2ed33e) failed one own check,
``check-top-routes``: its trial global route of the top, which sets every
wire aside and routes the whole top again, left 3,208 routing cells over
capacity around the tile cluster, 2,283 of them on M3 over the tiles, where
release 1.2, rebuilt from its commit and checked the same way, left none.
Cells over the tiles have almost no tracks, so an overflow there is read as
the router's spill from a shortage nearby, not as its source: 801 nets had
guides on M3, M5 or M6 over the tiles, at most six guide boxes each. The
shortage was traced to the placement: the top's register file lies partly in
the 11.9 um channel between
the two south tiles (208 of its 283 cells at x = 120 to 140 um), and the
second of its spare clusters, placed at the median of those cells, stood in
that channel at (134.0, 45.7) um, with 16 cells and two tie nets on the
vertical tracks that the south tiles' buses use. A cluster whose centre falls
in a channel between two partitions now moves to the nearer free end of the
channel, and no cluster overlaps one placed before (two clusters of the
classifier had the same centre). The register-file clusters now stand side
by side in the south strip.

=================================  ===============  ===============
``check-top-routes``, top          A0               B0
=================================  ===============  ===============
commit a2ed33e                     3,208 over       2,945 over
this change                        0 over           0 over
=================================  ===============  ===============

The tile's layout does not change, since it has no partition channels and no
two of its clusters overlap. The classifier's and the top's do, and were
signed off again on the working build of commit 8730529 (recorded in
``runs/signoff.csv``):

==============  ===================  ===================  ===================  ===================
Sign-off (ps)   A0, commit a2ed33e   A0, this change      B0, commit a2ed33e   B0, this change
==============  ===================  ===================  ===================  ===================
``classifier``  +30.3 / +9.9         +25.1 / +10.8        +13.5 / +10.8        +16.1 / +10.8
``zoom_top``    +48.9 / +16.9        +9.3 / +13.7         +18.9 / +16.9        +11.1 / +13.7
==============  ===================  ===================  ===================  ===================

Slow setup and FF hold, each SIGNOFF PASS. The top's setup fell by 40 ps in
A0: the classifier's new timing views and the moved clusters gave a different
global placement, and the worst path is now ``scan_in[63]`` to
``u_fan3.resid_data[10]``, a scan-input port path timed in the functional
mode. The B0 ECO then adds 0.248% of the
classifier's cells and moves 0.101%, and 0.113% and 0.050% at the top.
Utilization is 57.1% in the classifier (57.0% before), power 2.003 mW and
182.61 mW in A0, and the top's global route keeps its 147 tracks of
overflow, which detailed routing clears; they are not the source of the
check's failure. Static drop at the top is 1.49% in A0 and 1.53% in B0.

Not checked here: the release run, which gives these figures again from a
clean checkout (``runs/release_1_3.rst``).
