Input stage beside its pins
===========================

With the timing views of ``runs/view_gate_inputs.rst``, a clean build of
every level gave SIGNOFF PASS at both partitions and failed at the top: setup
-15.4 ps at the slow corner (A0), from ``in_sof`` to
``u_input.in_ready_q``, with 56 endpoints missing by 0.466 ns in all, all of
them in the pixel input stage. B0 failed the same way (-37.6 ps, 122
endpoints). The partitions' layouts were the same files as those of release
1.0, bit for bit.

Stale stages
------------

The working build had not shown the miss. Every layout stage reads the
partitions' Liberty views, but only the clock-tree stage counted them among
its inputs, so the new tile views redid that stage alone, which wrote the
same database, and the top kept its release 1.0 placement. A clean build
placed the top on the new views, and the slightly different placement
missed. Every stage now counts the macros' and partitions' LEF and Liberty
views among its inputs (``STAGE_SCRIPTS`` in the ``Makefile``).

Cause of the miss
-----------------

The pixel input pins lie on the west edge between the north-west tile and the
die's north-west corner, and the placer put the input stage in the east logic
beside the line buffers it feeds. Each input path then ran about 250 um east
along the north strip and 100 to 140 um south, through seven repeaters of
about 25 ps each, before eight levels of logic. The path has 60% of the
period after the 40% input delay. The sign-off report of the clean build::

    0.9015 ^ input external delay
    0.9064 ^ in_sof (in)
    1.0834 ^ rebuffer3603/Y (BUFx12f_ASAP7_75t_L)     seventh repeater
    1.3469 ^ u_input.in_ready_q$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
    1.3315   data required time
   -0.0154   slack (VIOLATED)

The path already missed after placement with ideal clocks (-63.6 ps in the
flow), so neither the clock tree nor the repairs after routing could be
relied on to close it. Release 1.0's top, with the stage in the same place,
had met setup with +21.2 ps, which the small change of the views undid.

Fix
---

The floorplan now places the input stage in a region 40 um wide at the
core's west edge, from the north-west tile's channel to the core's top, next
to all fourteen pixel input pins (``INPUT_STAGE`` and ``INPUT_STAGE_WIDTH`` in
``flow/zoom_top.mk``, ``flow/floorplan.py`` and ``flow/floorplan.tcl``). The
region is inclusive: the stage's 223 named cells must lie in it, and other
cells may. Its outputs toward the line buffers and the window have a whole
period for the wire along the north strip. The scan flop swap destroyed and
created each flop, which dropped it from the region's group, so it now puts
each scan flop back into the group of the flop it replaces
(``flow/scan_swap.tcl``). A setup margin of 10 ps for the top's repairs was
also tried on top of the region: A0 came out the same (+6.5 ps in the flow),
and the B0 ECO then found no change worth keeping and ended at -12.1 ps, so
the margin stays at 0.

Figures
-------

Slow-corner setup of the top, ps. Flow figures come from the stage logs, the
sign-off's from ``signoff run signoff/zoom_top.toml`` and
``signoff/zoom_top_b0.toml`` on the same layouts.

==============================  ====================  ======================
Point                           Before (clean build)  After (input region)
==============================  ====================  ======================
detailed placement, ideal       -63.6                 +62.1
after the clock tree            -107.6                -26.6
after global route and repair   -42.4                 -67.8
after detailed route, flow      -14.8                 +6.0
A0 sign-off, setup SS           -15.4                 +16.9
A0 sign-off, hold FF            +18.6                 +17.2
B0 ECO start, flow              not kept              -30.9
B0 ECO end, flow                no change kept        +11.8
B0 sign-off, setup SS           -37.6                 +11.2
B0 sign-off, hold FF            +18.6                 +15.5
==============================  ====================  ======================

In the clean build before the fix, the B0 ECO found no change worth keeping,
so its start figure was not kept and the B0 sign-off's frozen check stopped
on a start equal to the final layout.

After global route the worst path is a ripple adder of the ensemble sum
(``u_residual.paired`` to ``u_residual.total``), whose cells lie in the
narrow channel beside the keep-out. It fell from +9.7 ps after the setup
repair to -67.8 ps once the hold repair had added 1,112 buffers and the
placement had been legalized again, and the repairs after detailed routing
brought it back. After routing, the worst paths in the flow are that adder
(+6.0 ps), the ``out_ready`` paths into the output FIFO (+19.5 ps) and the
window's paths into the output delay line (+20.9 ps). The pixel input paths
now have +34.8 ps in the flow. In the run with the 10 ps margin the worst
``out_ready`` path also carried seven hold buffers at the port, which delayed
its longest paths too.

The input paths' wire moved to the stage's outputs: the top's wire length
rose from 222,810 um to 262,560 um and its cell area from 3,601 to 3,646
um2 (sign-off figures). The B0 ECO resized 34 cells and added one hold
buffer, 0.004% of the cells added and 0.167% moved by the sign-off's count.
