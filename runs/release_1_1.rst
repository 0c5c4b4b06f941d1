Release 1.1
===========

Release 1.1 is commit f0d91e7. It differs from release 1.0 in the timing
views, which now time each input of a gate alone (``runs/view_gate_inputs.rst``),
in the layout stages' inputs, which now include the partitions' views, and in
the top's floorplan, which places the pixel input stage beside its pins
(``runs/input_stage.rst``). The partitions' layouts are the same files as in
release 1.0. The top's layouts are the same files, bit for bit, as those of
the runs in ``runs/input_stage.rst`` (A0 and B0 DEF).

A clean clone of the commit, with an empty build folder, ran ``make signoff``
once. Then ``signoff run signoff/NAME.toml --release``, each with a folder of
its own under ``build/release/``, ran on every level's A0 and B0
configuration. The partitions' release runs went one after another beside the
B0 part of ``make signoff``, and the top's two beside the last partition run,
so their times are longer than those of runs alone.

Verdicts
--------

==================  ============================  ============================  ==============
Configuration       ``make signoff``              ``--release``                 Release time
==================  ============================  ============================  ==============
``lut_tile``        SIGNOFF PASS, 29 passed       SIGNOFF PASS, 29 passed       309 s
``classifier``      SIGNOFF PASS, 28 passed       SIGNOFF PASS, 28 passed       324 s
``zoom_top``        SIGNOFF PASS, 30 passed       SIGNOFF PASS, 30 passed       694 s
``lut_tile_b0``     SIGNOFF PASS, 30 passed       SIGNOFF PASS, 30 passed       240 s
``classifier_b0``   SIGNOFF PASS, 29 passed       SIGNOFF PASS, 29 passed       313 s
``zoom_top_b0``     SIGNOFF PASS, 31 passed       SIGNOFF PASS, 31 passed       633 s
==================  ============================  ============================  ==============

The release bars held no item open, and no check failed or stopped. The
checks that were not applicable are those of release 1.0. The last lines of
the release runs::

    SIGNOFF PASS lut_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lut_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS zoom_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
----------

``make signoff`` took 4,873 s on 15 cores and ended with
``sign-off: 0 failed among the levels of A0 and B0 and their own checks``.
In each revision 3 own checks passed at each partition and all 9 at the top
(latency, four-state reset, cell mix, scan shift, outline, top routes, flat
timing, hand-off LEF and the views against flat timing). The ECO limits check
counted, against each level's A0 layout, 0 cells added and 11 moved (0.064%)
at the tile, 2 added (0.015%) and 1 moved at the classifier, and 1 added
(0.004%) and 41 moved (0.167%) at the top.

======================  =====================  =====================
Check                   A0                     B0
======================  =====================  =====================
top sign-off, setup SS  +16.9 ps               +11.2 ps
top sign-off, hold FF   +17.2 ps               +15.5 ps
flat timing, func       setup +17, hold +16    setup +11, hold +15
views, func             +1.2 to -2.5 ps        +1.2 to -2.5 ps
views, shift            +1.4 to -95.6 ps       +1.4 to -95.6 ps
top drop, VDD and VSS   1.42%, 1.54%           1.46%, 1.58%
======================  =====================  =====================

The view figures are the largest optimism and pessimism of any port group at
either corner (positive: the view gives more slack than flat timing). In the
functional mode the worst are the top's ``scan_out`` (setup, 2.5 ps
pessimistic at the slow corner) and the tile's ``res_data`` (1.8 ps). The
shift figures are the tile's table-load inputs, which the views time and
flat timing leaves untimed in shift, as in release 1.0.

Clock insertion at the ports
----------------------------

The insertion delays in the integration notes are the mean clock arrivals at
the port registers that the top's A0 run in ``make signoff`` reports (its B0 run
gives the same to the picosecond)::

    port_skew/func/SS/clk_core    0.018659 ns (at most 0.046295), u_line_buffers.sram_address[5]$_DFF_P_/CLK at 0.4755, mean 0.4942
    port_skew/func/SS/clk_fabric  0.00584 ns (at most 0.125), u_ahb_regs.ahb_hrdata[31]$_SDFFE_PP0P_/CLK at 0.2718, mean 0.2776
    port_skew/func/TT/clk_core    0.014588 ns (at most 0.046295), u_line_buffers.sram_address[5]$_DFF_P_/CLK at 0.3577, mean 0.3723
    port_skew/func/TT/clk_fabric  0.0041105 ns (at most 0.125), u_ahb_regs.cfg_word[7]$_DFFE_PP_/CLK at 0.2192, mean 0.2151
    port_skew/func/FF/clk_core    0.012702 ns (at most 0.046295), u_line_buffers.sram_address[5]$_DFF_P_/CLK at 0.2904, mean 0.3031
    port_skew/func/FF/clk_fabric  0.0045534 ns (at most 0.125), u_ahb_regs.cfg_word[7]$_DFFE_PP_/CLK at 0.1835, mean 0.1789

The monitor-track figures of the integration notes come from
``monitor-tracks`` on the top's A0 and B0 layouts of the working build, whose
DEF files are the same, bit for bit, as those of this release run.
