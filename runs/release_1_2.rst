Release 1.2
===========

Release 1.2 is commit 60b9d25. It differs from release 1.1 in the hold repair
and the top's floorplan (``runs/hold_repair.rst``): the scan chains walk each
clock branch before they cross to the next and the top's chains take gated
branches whole, each partition repairs hold with a margin measured against the
sign-off (8 ps in the tile, 6 ps in the classifier, 15 ps kept at the top),
the B0 ECO keeps the A0 margin, the ensemble sum is held in a region against
the cluster's east face, and the channel between the west and east tiles is
11.9 um wide. The grid stage reserves the process monitor's corridor, which
``check-corridor`` checks (``doc/integration.rst``). RTL, constraints,
testbench, cases and locked limits are those of release 1.1.

A clean clone of the commit, with an empty build folder, ran ``make signoff``
once. Then ``signoff run signoff/NAME.toml --release``, each with a folder of
its own under ``build/release/``, ran on every level's A0 configuration, three
side by side, and then on every B0 configuration in the same way, so their
times are longer than those of runs alone. The layouts (DEF of A0 and B0, and
the A0 GDS) are the same files, bit for bit, as those of the working build
whose figures ``runs/hold_repair.rst`` gives.

Verdicts
--------

==================  ============================  ============================  ==============
Configuration       ``make signoff``              ``--release``                 Release time
==================  ============================  ============================  ==============
``lut_tile``        SIGNOFF PASS, 29 passed       SIGNOFF PASS, 29 passed       380 s
``classifier``      SIGNOFF PASS, 28 passed       SIGNOFF PASS, 28 passed       413 s
``zoom_top``        SIGNOFF PASS, 30 passed       SIGNOFF PASS, 30 passed       741 s
``lut_tile_b0``     SIGNOFF PASS, 30 passed       SIGNOFF PASS, 30 passed       377 s
``classifier_b0``   SIGNOFF PASS, 29 passed       SIGNOFF PASS, 29 passed       381 s
``zoom_top_b0``     SIGNOFF PASS, 31 passed       SIGNOFF PASS, 31 passed       736 s
==================  ============================  ============================  ==============

The release bars held no item open, and no check failed or stopped. The last
lines of the release runs::

    SIGNOFF PASS lut_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lut_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
----------

``make signoff`` took 3,877 s on 15 cores and ended with
``sign-off: 0 failed among the levels of A0 and B0 and their own checks``.
In each revision 3 own checks passed at each partition and all 10 at the top
(latency, four-state reset, cell mix, scan shift, outline, top routes, flat
timing, hand-off LEF, the monitor's corridor and the views against flat
timing). The ECO limits check counted, against each level's A0 layout,
117 cells added (0.755%) and 13 moved (0.084%) at the tile, 18 added
(0.142%) and 10 moved (0.079%) at the classifier, and 32 added (0.154%) and
none moved at the top. The tile's B0 ECO adds hold buffers where its resizing
for the B0 period takes an end below the 8 ps margin.

======================  =====================  =====================
Check                   A0                     B0
======================  =====================  =====================
tile sign-off           +34.9 / +5.5 ps        +20.6 / +8.7 ps
classifier sign-off     +26.6 / +10.7 ps       +14.6 / +10.8 ps
top sign-off            +33.7 / +17.4 ps       +15.3 / +17.4 ps
flat timing, func       setup +27, hold +8     setup +15, hold +9
views, func             +0.9 to -2.6 ps        +0.9 to -2.6 ps
views, shift            +1.1 to -109.3 ps      +1.1 to -109.3 ps
top drop, VDD and VSS   1.48%, 1.32%           1.53%, 1.36%
======================  =====================  =====================

Sign-off figures are setup at SS and hold at FF. The flat timing's worst
functional hold, +8 ps at FF, lies inside the tiles, whose own sign-off reads
+5.5 ps. The view figures are the largest optimism and pessimism of any port
group at either corner (positive: the view gives more slack than flat
timing). The shift figures are the tile's table-load inputs, which the views
time and flat timing leaves untimed in shift, as in release 1.1.

Clock insertion at the ports
----------------------------

The insertion delays in the integration notes are the mean clock arrivals at
the port registers that the top's A0 run in ``make signoff`` reports (its B0
run gives the same to the picosecond)::

    port_skew/func/SS/clk_core    0.016684 ns (at most 0.046295), u_output.read_pointer[38]$_DFFE_PP_/CLK at 0.501, mean 0.5177
    port_skew/func/SS/clk_fabric  0.0060651 ns (at most 0.125), u_ahb_regs.ahb_hrdata[29]$_SDFFE_PP0P_/CLK at 0.2128, mean 0.2067
    port_skew/func/TT/clk_core    0.011694 ns (at most 0.046295), u_output.read_pointer[38]$_DFFE_PP_/CLK at 0.3814, mean 0.393
    port_skew/func/TT/clk_fabric  0.0062335 ns (at most 0.125), u_ahb_regs.ahb_hrdata[29]$_SDFFE_PP0P_/CLK at 0.1693, mean 0.1631
    port_skew/func/FF/clk_core    0.010991 ns (at most 0.046295), u_line_buffers.slot2[2]$_DFF_P_/CLK at 0.3114, mean 0.3223
    port_skew/func/FF/clk_fabric  0.0061368 ns (at most 0.125), u_ahb_regs.ahb_hrdata[29]$_SDFFE_PP0P_/CLK at 0.1437, mean 0.1376

The monitor-track figures of the integration notes come from
``monitor-tracks`` on the top's A0 and B0 layouts of the working build, whose
DEF files are the same, bit for bit, as those of this release run.

Not run in this release: ``own-checks-faults-all``. The corridor check's
faulty inputs were run on the working build's A0 layouts, placed and routed,
and each failed with its own message.
