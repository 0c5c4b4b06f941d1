Hold repair and top-level margin
================================

Release 1.1 repairs hold at every level with 15 ps in hand, on top of the
specification's 8 ps hold uncertainty, and signs off with hold of +16 to
+17 ps at FF. Its layouts carry 2,821 hold buffers in each tile, 561 in the
classifier and 4,870 among the top's own cells, where they are nearly a fifth
of the placed cells. This record takes the buffers apart by the pins that
they serve, finds what sets the hold there, and follows the fixes.

Before
------

The figures come from the routed layouts of release 1.1 (commit f0d91e7,
rebuilt unchanged by ``make signoff`` of b81d1de) and their sign-off runs.
``make hold-table LEVEL=...`` runs ``scripts/hold_table.tcl`` on the final
database. It walks each tree of buffers named ``hold*`` from the net that
feeds it to the pins that its buffers drive, and groups the trees by those
pins. It then times each end at FF in the functional mode on the flow's own
extraction of the routed layout. The slack before repair is that path's
slack less the delay from the input of each run of hold buffers on it to the
output of the run's last buffer, so the clock arrivals are the routed ones.
The medians of the path's parts are those of the path without its buffers.
``scripts/hold_table.py`` adds the sign-off's own hold slack of every end
(``timing/*/FF/sta.tsv`` of the run).

A scan stitch "across branches" joins two flops of one unit whose clock pins
hang on different leaf nets of the tree. "Across units" joins flops of two
RTL units. The buffers of a tree that ends at several pins are shared out
over them.

``lut_tile`` (2,821 buffers in 1,684 trees; 17,054 placed cells, 2,600.0 um2
of cells, 103,542 um of wire, 3.10 mW without its SRAMs at the workload):

==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
Ends                            Ends   Buffers  Slack < 0, 0-15, >15  Median   Launch, capture  CRPR   Clk-QN  Wire  Hold
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
logic inputs                    341    835      148, 94, 99           9.2      106.2, 133.6     3.8    38.3    17.7  50.0
scan stitches across units      507    717      45, 350, 112          9.9      107.9, 127.8     3.8    38.7    0.2   8.8
scan stitches across branches   530    602      36, 386, 108          10.5     108.3, 127.9     8.9    36.5    0.1   7.3
data inputs (D)                 370    444      30, 59, 281           19.2     107.9, 130.2     3.8    37.4    7.0   4.6
SRAM pins                       125    150      51, 28, 46            6.7      106.1, 144.8     3.8    39.3    59.3  50.0
scan inputs from ports          12     38       12, 0, 0              -20.4    111.7, 130.1     0.0    0.0     15.4  9.4
scan inputs, one branch         34     34       0, 26, 8              13.7     108.3, 127.7     19.0   30.8    0.1   9.3
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====

``classifier`` (561 buffers in 428 trees; 12,999 cells, 2,062.3 um2,
48,266 um, 2.01 mW):

==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
Ends                            Ends   Buffers  Slack < 0, 0-15, >15  Median   Launch, capture  CRPR   Clk-QN  Wire  Hold
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
scan stitches across branches   240    244      3, 181, 56            12.6     88.6, 105.0      4.3    41.0    0.2   8.5
data inputs (D)                 79     182      75, 1, 3              -12.6    92.1, 107.1      0.0    0.0     12.1  3.9
scan stitches across units      90     90       0, 79, 11             12.0     90.3, 106.0      4.3    37.7    0.1   8.8
scan inputs from ports          12     33       12, 0, 0              -17.0    92.1, 106.3      0.0    0.0     14.2  7.6
logic inputs                    5      10       5, 0, 0               -7.7     92.2, 105.7      0.0    0.0     16.1  2.3
scan inputs, one branch         2      2        0, 2, 0               13.1     87.8, 103.1      14.7   30.9    0.1   9.3
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====

``zoom_top`` (4,870 buffers in 3,357 trees; 24,596 placed cells,
3,646.0 um2, 262,558 um, 5.22 mW without the line buffers and partitions):

==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
Ends                            Ends   Buffers  Slack < 0, 0-15, >15  Median   Launch, capture  CRPR   Clk-QN  Wire  Hold
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
scan stitches across branches   2,337  2,911    97, 1760, 480         12.7     276.8, 316.5     29.0   37.2    0.1   6.7
data inputs (D)                 653    1,070    36, 135, 482          20.7     280.3, 316.6     20.4   38.4    6.7   7.1
scan stitches across units      151    374      62, 62, 27            1.8      280.7, 318.6     14.3   38.6    0.2   7.0
logic inputs                    137    190      17, 61, 59            12.7     276.4, 320.8     23.5   36.3    21.2  7.7
SRAM pins                       86     157      25, 21, 40            12.7     269.2, 331.3     23.5   37.0    72.5  50.0
scan inputs behind logic        79     150      3, 32, 44             17.1     279.1, 320.4     14.3   34.2    20.6  7.5
scan inputs, one branch         8      8        0, 8, 0               13.9     281.3, 319.9     38.0   28.5    0.1   6.5
partition pins                  6      6        0, 0, 6               23.1     289.2, 230.1     0.0    0.0     24.3  52.0
scan inputs from ports          1      4        1, 0, 0               -19.6    287.3, 305.5     0.0    0.0     13.3  6.7
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====

All times are in ps at FF. The slack before repair counts the 8 ps hold
uncertainty, which every group has, and no repair margin. Launch and capture
are the clock arrivals at the two flops (for a port, the input delay's
reference), CRPR the credit for their common clock path, Clk-QN the launching
flop's delay and Wire the rest of the data path. The logic inputs of the tile
are the address and write-data gates in front of its banks, whose hold time
is the SRAM's 50 ps.

What sets the hold:

- Scan stitches are most of the buffers at every level (2,453 in the tile,
  336 in the classifier, 3,443 at the top). A stitch is QN straight to SI, so
  its slack is the flop's own delay (31 to 41 ps) less the hold time, the
  uncertainty and the skew between the two clock pins that CRPR does not give
  back. On one leaf net that skew is small and the median slack is 13 to
  14 ps. The stitcher orders flops by place alone, and most stitches cross
  to another leaf or to a branch behind another clock gate, where the
  uncredited skew is 11 ps (across branches) to 16 ps (across units) in the
  tile and 11 to 24 ps at the top. Nearly all stitch ends then lie under the
  margin of 15 ps. About a fifth of the buffered stitch ends had 15 ps or
  more before repair on the routed layout: they were buffered at the clock
  tree or global route stage, whose estimates read them lower.
- The margin. Against the sign-off on the same routed layout, the flow's FF
  hold slack is +0.5 ps higher in the median. At ends with less than 40 ps at
  sign-off it is at most +4.2 ps higher in the tile, +2.2 ps in the classifier
  and +6.9 ps at the top on paths from registers, and +5.2, +2.6 and +12.8 ps
  on paths from input ports. The top's port paths are read up to 12.8 ps
  better (median +10.1 ps), because the flow times both corners in one
  session, where the port budgets count from the register that lies nearest
  the mean clock arrival at both corners at once. The sign-off takes one
  corner a run and a register nearest that corner's mean.
- Data inputs and SRAM pins: short paths between registers on different
  gated branches, where the capture clock comes 22 ps (tile) to 36 ps (top)
  after the launch and CRPR gives back 4 to 20 ps of it, and the SRAMs'
  50 ps hold time.

The top's setup, slow corner, in the flow and at sign-off:

========================  ========  ==========  ============  ==============  =========
Revision                  Placed    Clock tree  Global route  Detailed route  Sign-off
========================  ========  ==========  ============  ==============  =========
A0                        +62.1     -26.6       -67.8         +6.0            +16.9
B0 (ECO)                                                                      +11.2
========================  ========  ==========  ============  ==============  =========

The placed figure is timed with ideal clocks. The hold repair at the clock
tree stage inserted 1,966 buffers, global route 1,139 more and the repair
after detailed routing 1,765.

Fixes
-----

Scan order. ``flow/scan_stitch.tcl`` still cuts each clock domain into
strips along the scan pins' edge, one a chain, but now walks each half of a
strip from flop to nearest flop, where a flop behind another clock gate
counts 8 um farther (``SCAN_BRANCH_PENALTY``). A stitch between gated
branches carries 11 to 24 ps of skew that CRPR does not give back, which a
few um of wire do not make up. At the top the strips take whole branches
(``SCAN_STRIPS = branches``), since the 39 FIFO entries and the base delay
stages of the output stage each have a clock gate, and their flops lie
interleaved: cut by place, half of the
top's 5,190 stitches crossed between gated branches, and now 195 do. The
partitions keep strips cut by place (see the trials below).

Repair margin. Each level's ``HOLD_MARGIN`` is now the largest difference
seen between the flow's FF hold and the sign-off's at ends under 40 ps, plus
3 ps for the scatter between layouts and for flat timing, where the release's
partitions read their worst internal hold within 1 ps of their own sign-off
(classifier +16 against +16.0, tiles +17 against +16.7). That gives 8 ps for
the tile (5.2 ps seen) and 6 ps for the classifier (2.6 ps). The top keeps
15 ps, since its port paths were read up to 12.8 ps better. The flow times
both corners in one session, so its port budgets count from the register
nearest the mean clock arrival at both corners at once, while the sign-off
takes one corner a run. The B0 ECO keeps each level's A0 margin in place of
its former 5 ps.

The ensemble sum. Its operands leave the four tiles from their south and
north edges and would meet in the keep-out. Left to the placer, the de-rotation,
pair and total registers of ``u_residual`` filled the column channel
between ``u_tile0`` and ``u_tile1`` from the south strip to the classifier's
channel, with one clock gate a stage. The first layout with the new stitches
showed why this costs hold as well as setup: the gate of the de-rotation
stage stood in the channel south of the keep-out and fed flops 210 um apart,
its branch reached them 126 ps after the residual input registers that feed
them at global route and 89 ps after on the routed layout, and the hold repair put in 3,000 buffers at global route
(``u_fan1.resid_data[35]`` to ``u_residual.turned[95]``: -51.6 ps after global
route). The lines of that report that make the miss (FF, ps)::

      322.63 ^ u_fan1.resid_data[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      383.74   data arrival time
      254.60 ^ clkbuf_leaf_5_clk_core/Y (BUFx12_ASAP7_75t_L)
      366.94 ^ u_residual.u_gate_turned.u_icg/GCLK (ICGx5_ASAP7_75t_L)
      448.57 ^ u_residual.turned[95]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -26.58   clock reconvergence pessimism
      -51.59   slack (VIOLATED)

The floorplan now holds ``u_residual`` in a region of 12 x 64 um
against the cluster's east face, under the line buffers and toward the output
stage (``SUM_STAGE``), where its stages and their gates lie together. The
column channel is widened from 8.1 to 11.9 um, the most that the 12 um limit
allows on the placement grid, and the east logic's allowance gives the room,
so the outline is unchanged.

The monitor's corridor is reserved as described in the integration notes and
checked by ``check-corridor``.

Trials
------

Flow figures of the top (slow setup in ps, hold buffers, stitches between
gated branches), each a full layout with the partitions of the final
configuration and a hold margin of 15 ps. The congestion total is the last
line of the global router's table, not its overflow count.

==========================================  ==========  ============  ==============  =======  ==========  ==========
Top configuration                           Clock tree  Global route  Detailed route  Buffers  Crossings   Congestion
==========================================  ==========  ============  ==============  =======  ==========  ==========
release 1.1                                 -26.6       -67.8         +6.0            4,870    2,560       437
walk by place, column channel 11.9 um       -20.4       -23.0         +6.0            6,022                289
as above, column 8.1 um, sum region         -23.5       +0.5          +6.9            3,403                23
column 11.9 um, sum region                  -10.9       +20.6         +23.5           3,117    1,152       23
as above, branch penalty 25 um              -26.6       +12.0         +33.6           2,760    1,001       197
strips by branch, penalty 8 um (kept)       -38.0       -8.3          +17.4           1,471    195         22
strips by branch, penalty 25 um             -4.5        +25.2         +23.0           2,121    122         247
==========================================  ==========  ============  ==============  =======  ==========  ==========

The second row is the layout whose de-rotation gate fed both ends of the
column channel. The setup figures scatter by 20 ps or so from one layout to
the next, so only the buffer counts, the crossings and the congestion mark a
trend. The kept configuration has the fewest buffers and meets the aim of
-46 ps after global route.

In the partitions, strips cut by whole branches halved the crossings again
but not the cost:

=========================================  =======  ===========  ===========  ===========  ==========
Partition configuration (margin 8 / 6 ps)  Buffers  Stitch wire  Utilization  Setup, flow  Hold, flow
=========================================  =======  ===========  ===========  ===========  ==========
tile, walk by place (kept)                 1,302    6,342 um     50.4%        +28.8        +9.1
tile, strips by branch                     889      8,576 um     49.8%        +28.9        +8.9
tile, each branch walked whole, first try  934      8,952 um     49.9%        +30.4        +9.5
classifier, walk by place (kept)           234      3,846 um     56.6%        +23.8        +11.1
classifier, strips by branch               182      4,012 um     56.3%        +15.3        +10.6
classifier, each branch walked whole       192      3,723 um     56.4%        +18.0        +6.7
=========================================  =======  ===========  ===========  ===========  ==========

Cut by branch, the tile falls under the lower edge of its utilization band
(52% with 2 points either way, ``check-utilization``), and the classifier
loses 8 ps of setup, so both keep strips cut by place. Release 1.1 had
5,592 um of stitch wire in the tile and 3,618 um in the classifier.

After
-----

The figures come from the working build of this change, whose sign-off runs
gave SIGNOFF PASS at every level in A0 and B0; the release record gives them
again from a clean checkout. M is the level's repair margin (8, 6 and 15 ps).

``lut_tile`` (1,302 buffers in 568 trees, -54%; 15,482 placed cells,
2,474.1 um2, 99,560 um of wire, 2.95 mW without its SRAMs):

==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
Ends                            Ends   Buffers  Slack < 0, 0-M, >M    Median   Launch, capture  CRPR   Clk-QN  Wire  Hold
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
logic inputs                    163    706      149, 5, 9             -24.9    108.8, 142.5     6.6    38.4    18.9  50.0
data inputs (D)                 167    205      29, 6, 132            11.5     105.6, 129.5     3.9    37.0    6.6   4.0
scan stitches across units      114    181      19, 42, 53            7.5      104.5, 126.9     3.9    38.3    0.2   7.8
scan stitches across branches   87     94       8, 34, 45             8.2      105.9, 126.8     8.1    36.3    0.1   7.2
SRAM pins                       64     86       4, 13, 47             11.5     110.4, 142.2     6.6    38.1    56.7  50.0
scan inputs from ports          12     30       12, 0, 0              -18.6    111.2, 128.6     0.0    0.0     16.1  9.0
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====

``classifier`` (234 buffers in 140 trees, -58%; 12,650 cells, 2,039.3 um2,
48,731 um, 2.01 mW):

==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
Ends                            Ends   Buffers  Slack < 0, 0-M, >M    Median   Launch, capture  CRPR   Clk-QN  Wire  Hold
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
data inputs (D)                 78     154      77, 0, 1              -12.3    89.9, 106.4      0.0    0.0     16.2  3.6
scan stitches across branches   29     29       0, 6, 23              10.0     87.9, 104.7      4.1    37.8    0.2   9.4
scan inputs from ports          12     28       12, 0, 0              -15.8    89.9, 106.2      0.0    0.0     16.4  7.7
scan stitches across units      19     19       0, 2, 17              8.9      89.8, 105.8      4.1    36.7    0.1   7.9
logic inputs                    2      4        2, 0, 0               -14.0    89.9, 106.5      0.0    0.0     16.8  6.1
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====

``zoom_top`` (1,471 buffers in 875 trees, -70%; 20,747 placed cells,
3,335.2 um2, 269,722 um, 5.06 mW without the line buffers and partitions):

==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
Ends                            Ends   Buffers  Slack < 0, 0-M, >M    Median   Launch, capture  CRPR   Clk-QN  Wire  Hold
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
data inputs (D)                 499    898      21, 70, 408           20.4     290.2, 331.5     23.2   38.5    6.8   7.2
scan stitches across branches   212    238      1, 111, 100           14.7     287.8, 329.3     33.9   37.5    0.2   7.2
logic inputs                    73     146      9, 9, 55              36.3     298.5, 333.1     18.9   0.0     41.9  0.0
SRAM pins                       56     93       12, 24, 20            9.1      289.3, 350.2     27.5   37.5    60.0  50.0
scan inputs behind logic        22     50       4, 4, 14              19.2     287.6, 329.2     17.4   33.5    23.2  6.8
scan stitches across units      14     26       1, 9, 4               10.2     290.5, 329.6     23.2   38.5    0.2   6.9
scan inputs, one branch         5      5        0, 4, 1               12.6     290.4, 334.0     42.8   29.1    0.2   7.6
partition pins                  2      2        0, 0, 2               23.3     290.9, 195.2     0.0    0.0     16.0  80.5
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====

Against the sign-off on the new layouts, the flow read FF hold at ends under
40 ps at most +6.5 ps better in the tile (a port path, against 8 ps of
margin), +2.6 ps in the classifier and +8.0 ps at the top (+6.3 ps on port
paths).

The top's setup, slow corner, in the flow and at sign-off, against release 1.1
(placed with ideal clocks):

========================  ========  ==========  ============  ==============  =========
Revision                  Placed    Clock tree  Global route  Detailed route  Sign-off
========================  ========  ==========  ============  ==============  =========
A0, release 1.1           +62.1     -26.6       -67.8         +6.0            +16.9
A0                        +47.1     -38.0       -8.3          +17.4           +33.7
B0 (ECO), release 1.1                                                         +11.2
B0 (ECO)                                                      +10.4           +15.3
========================  ========  ==========  ============  ==============  =========

The B0 figure under detailed route is the ECO's own final report. Global route
now leaves 22 tracks of overflow, against 756, and the hold repair put in 370
buffers at the clock tree stage, 669 at global route and 432 after detailed
routing, against 1,966, 1,139 and 1,765.

What remains, and why:

- The tile's logic inputs (706 buffers) are the address and data gates in
  front of its banks, whose hold time is the SRAM's 50 ps at every corner.
  They need the delay. The kit's own hold cells are barred in layout with the
  other fractional-drive cells, so BUFx2 cells give it.
- Data inputs, most of the top's buffers (898): short paths between
  registers on different gated branches of the top's tree, whose capture
  clock comes 41 ps after the launch with 23 ps given back by CRPR, and the
  classifier's column inputs, whose input delay is 0 against a capture clock
  16 ps late inside the partition.
- Scan stitches across branches (264 at the top, 275 in the tile, 48 in the
  classifier): the crossings that the strips must make, and the ends whose
  skew the walk could not avoid.
- Scan inputs from ports (30 in the tile, 28 in the classifier): the first
  flop of each chain, whose input delay is 0.
