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
tree stage inserted 1,942 buffers, global route 1,139 more and the repair
after detailed routing 1,765.
