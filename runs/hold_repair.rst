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
pins. It then times each end at FF in the functional mode twice: on the
flow's own extraction of the routed layout, and with every hold buffer
removed, on placement estimates (the slack before repair). The medians of the
path's parts are given for the latter. ``scripts/hold_table.py`` adds the
sign-off's own hold slack of every end (``timing/*/FF/sta.tsv`` of the run).

A scan stitch "across branches" joins two flops of one unit whose clock pins
hang on different leaf nets of the tree. "Across units" joins flops of two
RTL units. The buffers of a tree that ends at several pins are shared out
over them.

``lut_tile`` (2,821 buffers in 1,684 trees; 17,054 placed cells, 2,600.0 um2
of cells, 103,542 um of wire, 3.10 mW without its SRAMs at the workload):

==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
Ends                            Ends   Buffers  Slack < 0, 0-15, >15  Median   Launch, capture  CRPR   Clk-QN  Wire  Hold
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
logic inputs (to SRAM pins)     341    835      148, 114, 79          4.7      115.2, 149.3     3.9    38.7    22.4  50.0
scan stitches across units      507    717      38, 303, 166          11.3     119.1, 141.3     3.9    39.1    0.1   6.0
scan stitches across branches   530    602      39, 320, 171          12.2     120.0, 140.9     9.4    37.2    0.1   5.3
data inputs (D)                 370    444      30, 76, 264           19.0     119.8, 144.9     3.9    37.8    7.3   3.1
SRAM pins                       125    150      3, 66, 56             7.6      113.9, 163.0     3.9    39.2    71.0  50.0
scan inputs from ports          12     38       12, 0, 0              -18.1    125.0, 143.2     0      0       15.3  8.5
scan inputs, one branch         34     34       0, 9, 25              15.7     120.0, 140.6     20.9   31.1    0.1   7.3
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====

``classifier`` (561 buffers in 428 trees; 12,999 cells, 2,062.3 um2,
48,266 um, 2.01 mW):

==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
Ends                            Ends   Buffers  Slack < 0, 0-15, >15  Median   Launch, capture  CRPR   Clk-QN  Wire  Hold
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
scan stitches across branches   240    244      1, 92, 147            15.9     96.4, 113.4      4.7    41.7    0.1   6.0
data inputs (D), from ports     79     182      74, 1, 4              -12.5    100.1, 115.5     0      0       12.4  4.1
scan stitches across units      90     90       0, 49, 41             14.6     97.4, 114.2      4.7    38.2    0.1   6.2
scan inputs from ports          12     33       12, 0, 0              -17.3    100.1, 114.3     0      0       14.5  7.8
logic inputs                    5      10       5, 0, 0               -7.9     100.0, 113.8     0      0       16.2  2.3
scan inputs, one branch         2      2        0, 0, 2               15.7     94.3, 110.4      15.6   31.5    0.1   7.4
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====

``zoom_top`` (4,870 buffers in 3,357 trees; 24,596 placed cells,
3,646.0 um2, 262,558 um, 5.22 mW without the line buffers and partitions):

==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
Ends                            Ends   Buffers  Slack < 0, 0-15, >15  Median   Launch, capture  CRPR   Clk-QN  Wire  Hold
==============================  =====  =======  ====================  =======  ===============  =====  ======  ====  =====
scan stitches across branches   2,337  2,911    72, 1148, 1117        14.8     312.4, 356.9     33.8   37.5    0.1   4.6
data inputs (D)                 653    1,070    44, 182, 427          18.6     318.8, 364.7     24.3   38.7    7.0   4.8
scan stitches across units      151    374      66, 61, 24            2.5      320.2, 366.3     17.3   38.9    0.1   4.7
logic inputs                    137    190      14, 61, 62            14.0     316.6, 367.3     27.7   38.1    21.5  7.1
SRAM pins                       86     157      20, 14, 52            21.4     315.5, 397.2     27.7   37.6    91.9  50.0
scan inputs behind logic        79     150      3, 25, 51             19.0     320.3, 364.0     17.3   34.2    20.3  5.9
scan inputs, one branch         8      8        0, 5, 3               14.6     316.6, 359.9     42.7   29.1    0.1   6.1
partition pins                  6      6        0, 0, 6               33.0     323.8, 268.8     0      0       30.6  44.3
scan inputs from ports          1      4        1, 0, 0               -35.7    320.8, 357.8     0      0       15.3  5.9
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
  its slack is the flop's own delay (about 38 ps) less the hold time, the
  uncertainty and the skew between the two clock pins that CRPR does not give
  back. On one leaf that skew is nil and the median slack is about 15 ps. The
  stitcher orders flops by place alone, and most stitches cross to another
  leaf or a branch behind another clock gate, where the uncredited skew is 12
  to 22 ps in the tile and 11 ps at the top. The margin of 15 ps then
  buffers about half of them. A third of the buffered stitch ends had 15 ps
  or more before repair on the final layout: they were buffered at the clock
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
  gated branches, where the capture clock comes 25 to 45 ps after the launch
  and CRPR gives back about half of it, and the SRAMs' 50 ps hold time.

The top's setup, slow corner, in the flow and at sign-off:

========================  ========  ==========  ============  ==============  =========
Revision                  Placed    Clock tree  Global route  Detailed route  Sign-off
========================  ========  ==========  ============  ==============  =========
A0                        +62.1     -26.6       -67.8         +6.0            +16.9
B0 (ECO)                                                                      +11.2
========================  ========  ==========  ============  ==============  =========

The placed figure is timed with ideal clocks. The hold repair at the clock
tree stage inserted 1,942 buffers, global route 1,139 more and the repair
after detailed routing 1,765.
