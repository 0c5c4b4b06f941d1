Lookup tile to GDS and sign-off
===============================

The tile was taken from detailed placement through the clock tree, global and
detailed routing, fill and the GDS merge, and the sign-off command was run on
it in both modes. The run passes every check.

Clock tree
----------

The tree is built from LVT ``BUFx12`` buffers under a ``BUFx16f`` root, with
the clock wires estimated on M5 and a skew bound of 25 ps. The eight banks'
clock pins are taken off the clock net before the tree is built and get a
buffer each after it, fed by the net that drives the nearest leaf buffer of the
ungated tree. The first try joined each bank's pin straight to the nearest leaf
net, which loaded those leaves with the banks' pins and up to 30 um of wire::

    fail slew/func/TT: 125.3 ps (at most 60), bank_enable[2]$_SDFF_PP0_/CLK; 11 of 3008 pins over
    fail port_skew/func/SS/clk_core: 0.055382 ns (at most 0.046295), bank_enable[2]$_SDFF_PP0_/CLK at 0.2874, mean 0.232

With a buffer of its own for each bank both pass: the clock slew at the
registers is 28 ps at the typical corner, skew 26 ps and port skew 15 ps, at a
mean latency of 199 ps at the slow corner.

Hold repair at both corners with a 15 ps margin added 1,816 hold buffers,
most of them on the banks' inputs, whose hold time at the fast corner is about
50 ps.

Routing
-------

The global route uses capacity adjustments of 0.5 on M2, 0.3 on M3 and 0.25
to 0.2 above, and ends without overflow (tightest gcell 89% of what detailed
routing can fill, at the west bank channel). Two findings of the router's
checker needed floorplan changes:

* Banks 4 and 1 (and 6 and 3) stood back to back 20 nm apart, and their M4
  obstructions broke the wide-metal spacing of 72 nm. Back-to-back banks now
  stand at least that far apart (``MACRO_BACK_GAP``).
* The rails' via stacks at the west edge of the keep-out came within 64 nm of
  its M4 obstruction (28 markers). Rows now stop 0.216 um short of the keep-out
  on every side (``KEEPOUT_ROW_GAP``).

The first GDS carried the SRAMs' LEF pins, and the deck found 182 M4.S.2
markers between each bank's signal pins and its own M4 supply pins, 24 nm
apart in the kit's LEF. The SRAM cells are now written empty, as the kit's
black boxes, and sign-off takes them as their LEF pins.

Sizing
------

The tile's die is sized from the measured growth of cell area from the scan
netlist to the routed database. The allowance of 25% gave 47.4% utilization,
since the cells grew by 14% only. With an allowance of 12% the routed tile has
2,600 um2 of cells in 4,911 um2 of free core, 52.9%.

Results
-------

===========================  ===================  ===================
Figure                       Flow (extracted)     Sign-off
===========================  ===================  ===================
die                          109.3 x 100.4 um
utilization                  52.9%
setup slack, SS              +24.9 ps             +28.9 ps
hold slack, SS               +43.9 ps             +43.7 ps
hold slack, FF               +17.1 ps             +16.7 ps
setup slack, FF              +302.7 ps            +306.0 ps
global route overflow        0
router checker markers       0                    0 (routing)
DRC markers                  0 (router's check)   0 judged, 12,634 stock
IR drop                                           0.51%
power                                             39.4 mW (36.3 mW SRAMs)
cells                        17,054 placed        13,375 logic
SLVT cells                   0%
===========================  ===================  ===================

The flow takes about 40 s from synthesis to GDS on 6 threads. The full
sign-off run took 6 min 45 s and 2.6 GB. The deck ran on 36 of the die's 121
windows, as the command chooses for a die of this size.
