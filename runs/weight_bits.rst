Interpolation weight width
==========================

The statement of work allows an interpolation weight of 4 to 6 bits after
trial synthesis, chosen so that the lookup tile comes nearest its estimate of
22,000 cells. The first synthesis of every level was made with the planned 5
bits, and the tile was then synthesized again with 6.

Synthesis of the lookup tile at the slow corner, A0 period, 5% synthesis
margin, with the project's flow (``make place LEVEL=lut_tile``):

============  ===========  =========  ==================  ==========  ============
Weight bits   Commit       Cells      Flip-flops          Cell area   Placed WNS
============  ===========  =========  ==================  ==========  ============
5             8737885      11,218     2,872               1,754 um2   +0.043 ns
6             this change  13,396     3,008               2,037 um2   +0.037 ns
============  ===========  =========  ==================  ==========  ============

Cells count every instance of the synthesized netlist but the eight banks, and
cell area is that of the placed netlist without taps. With 6 bits the tile
placed with 16,076 instances, 2,180 of them taps. A trial synthesis of the
tile's RTL alone at 4 bits gave about 9,400 cells, so 4 bits moves away from
the estimate.

The width is set to 6, which comes nearest the estimate. The tile still
stays at about 61% of it, because its size is set by the datapath that the
statement of work describes, and no logic is added to reach a size. The
other levels do not depend on the width: the classifier synthesized to 11,918
cells and the top to 11,717 cells of its own, both at commit 8737885.

The generated testbench cases depend on the width and were made again by the
model's case generator. The top-level bench passed all ten runs at 6 bits
(``make signoff-sources LEVEL=zoom_top``, throughput 100%).
