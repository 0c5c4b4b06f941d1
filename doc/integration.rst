Integration notes
=================

``zoom_top`` is a hard block for the ISP of the SoC. A0 runs its core clock
at 1.08 GHz and B0 at 1.125 GHz. B0 is a timing ECO of the routed A0
database, so both have the same outline, pins, macros, power grid and clock
root, and one set of integration rules serves both. A1 and B1 add the bypass
function to them in metal alone. C0 is a speed grade at 1.2 GHz, laid out
afresh as a drop-in for A0 (Revision C0, below). What is seen at the ports and
registers is given in the interface document.

Clocks
------

==============  ======================  ======================  =========  ==================
Clock           A0                      B0                      Shift      Setup uncertainty
==============  ======================  ======================  =========  ==================
``clk_core``    1.08 GHz (0.9259 ns)    1.125 GHz (0.8889 ns)   100 MHz    25 ps
``clk_fabric``  400 MHz (2.5 ns)        400 MHz (2.5 ns)        100 MHz    50 ps
==============  ======================  ======================  =========  ==================

The two clocks are asynchronous, and the SoC must not time paths between them.
Inside the block every crossing goes through a synchronizer and is bounded by a
maximum delay of one core period. Hold is checked with 8 ps of uncertainty.
Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.

Resets
------

``rst_core_n`` is asynchronous and active low. It is synchronized by three
flip-flops on ``clk_core`` at both assertion and release, so it must be low for
at least four ``clk_core`` cycles with the clock running. A reset asserted while
``clk_core`` is stopped takes effect only once the clock runs. ``test_mode`` at 1
bypasses the synchronizer, and it must be 0 in functional use.

``rst_fabric_n`` is the AHB-Lite reset of the bus. The system asserts and
releases it synchronously to ``clk_fabric``, in the same cycle as for the bus
master, because the block takes it without a synchronizer.

The two resets are independent and may be asserted and released in any order.
Either can be applied alone while the other domain runs, with the results given
in the interface document. The lookup tables are not touched by any reset, so
after power-up they hold no defined value until firmware loads them. A typical
start-up is:

#. Start both clocks, assert both resets, and release them.
#. Program FRAME_SIZE, the two thresholds and IRQ_ENABLE.
#. Wait for CORE_READY in STATUS.
#. Load the tables as described below.
#. Set CTRL.ENABLE and start the pixel source with a frame.

Before a core reset alone, the pixel source and sink should be stopped or reset
with it, because the frame in progress is abandoned. The next frame must begin
with ``in_sof``. After a fabric reset alone, firmware programs the registers
again. The core keeps its configuration until the reset values reach it, within
the crossing time after the release, and from then on no new frame starts until
CTRL.ENABLE is set again.

Port budgets
------------

The SoC may use the following share of the clock period outside the block, for
every signal of the interface in either direction. The budgets assume each
port driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

=============  =====================================  ======================  ========  ========
Interface      Ports                                  Budget                  A0        B0
=============  =====================================  ======================  ========  ========
pixel input    ``in_*``                               40% of ``clk_core``     0.370 ns  0.356 ns
pixel output   ``out_*``                              50% of ``clk_core``     0.463 ns  0.444 ns
AHB            ``ahb_*``, ``irq``                     1.1 ns                  1.1 ns    1.1 ns
other          ``rst_fabric_n``, scan and test ports  50% of their clock      
=============  =====================================  ======================  ========  ========

Port budgets count from the mean clock arrival at the port registers of each
interface, not from the clock pin, so the SoC clocks its own registers at each
interface to arrive at that mean. The insertion delays below are the mean
clock arrival at the port registers of each clock, from the A0 sign-off run of
release 1.5 (``runs/release_1_5.rst``). B0 has the same layout at the top and
the same figures. The sign-off allows a port register 5% of the period from its
clock's mean. The farthest is ``u_output.credit_return``, the register of
``out_ready``, at 42.1 ps after the mean at SS, since it stands between the
output stage and the credit counter of the input stage, on a tree buffer
resized for it (``CLOCK_RESIZES``).

============================  ==============  ========  ========  ========
Interface                     Clock           SS        TT        FF
============================  ==============  ========  ========  ========
pixel input and output        ``clk_core``    0.464 ns  0.350 ns  0.284 ns
AHB and ``irq``               ``clk_fabric``  0.285 ns  0.220 ns  0.182 ns
============================  ==============  ========  ========  ========

Outline and pins
----------------

The outline is a rectangle of 381.456 x 294.3 um (aspect 1.296), fixed at RTL
freeze from the measured cell areas and the utilization targets. The first
estimate, before synthesis, was about 378 x 315 um.

========================================================  =====================================
Ports                                                     Edge
========================================================  =====================================
``in_*``                                                  west, north of the tile cluster
``out_*``                                                 east
``ahb_*``, ``irq``                                        south, east of the tile cluster
clocks, resets, ``scan_en``, ``test_mode``, scan chains   north, but scan chains 0 to 23 south
========================================================  =====================================

The block routes signals on M1 to M7 and builds its power grid on M7 to M9.
M8 and M9 carry power only. The partitions inside route on M1 to M6.

Process-monitor keep-out
------------------------

A square of 40 x 40 um is kept free for the SoC's process monitor. Its centre
lies at 35% of the width from the west edge and 40% of the height from the
south edge, at (133.5, 117.7) um on the fixed outline. The area
holds no cells, no routing on M1 to M4 and no supply rails of the partitions
around it. Above M4 only the monitor's corridor is kept free (next section).
The monitor sits there because adaptive voltage scaling needs it inside the
hottest logic, and the four lookup tiles are placed around it.

Process-monitor access
----------------------

The figures below come from ``scripts/monitor_tracks.py``
(``make -f tests/checks.mk monitor-tracks LAYOUT_NAME=final``, and
``LAYOUT_NAME=b0/final`` for B0) on the layouts of release 1.2
(``runs/release_1_2.rst``). The script counts the routing tracks of the top's
DEF that cross the keep-out, in each layer's own direction, and finds which of
them are free over the keep-out, over a band of 10 um beyond each of its two
edges that the tracks cross, and over the corridor from the keep-out's edge to
the die edge. A track is free over a span when no wire, via, supply wire, pin,
blockage or cell shape of the top, or of a partition read in its own routed
DEF, comes within the layer's spacing of a wire on the track. The spacing is
taken for a long parallel run. The top's routing blockages above M4 close no
track, because they reserve tracks for the SoC, and the script counts the free
tracks inside them apart as reserved. The keep-out is the square of the
specification, (113.510, 97.720) to (153.510, 137.720) um.

The table counts the shapes of the partitions' own layouts. Counted with each
partition's outline closed on M1 to M6, as its abstract shows it, M5 keeps 79
free tracks over the keep-out and 33 to the south edge, M6 keeps 2 and 82 to
the west edge, and M7, which the partitions do not use, is unchanged.

======  ==========  =========  ======  ====  ===========  ===========  ====================
Layer   Direction   Pitch, um  Across  Free  South/west   North/east   Corridor to the
                                             band         band         nearest edge
======  ==========  =========  ======  ====  ===========  ===========  ====================
M5      vertical    0.048      833     592   520          510          72, south
M6      horizontal  0.064      625     299   410          317          192, west
M7      vertical    0.064      625     353   414          406          357, south, 15 of
                                                                       them reserved
M8      horizontal  0.080      499     0     0            0            0, west
M9      vertical    0.080      500     0     0            0            0, south
======  ==========  =========  ======  ====  ===========  ===========  ====================

The corridors to the far edges hold 19 tracks on M5 (north, across the
classifier), 51 on M6 (east), 334 on M7 (north) and none on M8 and M9. B0
gives the same figures but for one track less on M5 to the north edge (18).

The free tracks lie as follows in A0.

======  ========================================================================
Layer   Free tracks from the keep-out's centre line to the nearest edge
======  ========================================================================
M5      63, in 34 runs of one to nine tracks, the widest at x 126.924 to
        127.308 um (9) and 127.788 to 128.028 um (6)
M6      166, in 64 runs of one to twelve tracks, the widest at y 116.560 to
        117.264 um (12)
M7      318, in 58 runs, the widest at x 145.104 to 147.664 um (41), 118.672 to
        121.104 um (39) and 124.432 to 126.864 um (39), which holds the
        reserved corridor
M8, M9  none
======  ========================================================================

M8 and M9 hold no free track anywhere near the keep-out. Their straps are
1.6 um wide in pairs at a pitch of 5.4 um, which leaves gaps of 1.0 and 1.2 um,
and a wire beside a strap of that width needs 1.0 um of space on any run of
1.8 um or more.

The SoC should wire the monitor as follows. The monitor's own pins stand on
M1 to M4 inside the keep-out. Each signal climbs by a stack of vias to M7 at
the keep-out's centre line (y 117.72 um), which lies in the channel between
the north and south tiles, where the top owns M5 and M6. Over the tiles'
corners inside the keep-out M5 and M6 belong to the tiles, so no stack may
stand there. From the stack the signal runs straight south on M7 in the
corridor that the top reserves for it, over ``u_tile0`` and the south strip,
and leaves the block at the south edge. The corridor lies between the M7
straps at x 122.984 um (VDD) and 127.008 um (VSS), inside a run of 39 free
tracks at x 124.432 to 126.864 um in release 1.2. The M6 tracks
to the west edge and the M5 tracks to the south edge are a reserve. The
hand-off LEF gives the exact shapes of M5 to M9 over the whole die, so the
SoC's router sees these tracks.

The monitor takes VDD and VSS from the block's grid inside the keep-out. The
top's M7 straps cross the keep-out at a pitch of 5.4 um, and the pair over the
channel between ``u_tile0`` and ``u_tile1`` (VSS at x 132.408 to 132.952 um,
VDD at x 133.240 to 133.784 um) is reached by stacks of vias from M4 inside
the channel, with M8 and M9 above it. The tiles' corners carry no rails, so the
monitor's M1 and M2 rails stand alone and join the grid only through these
stacks. A monitor that needs a supply of its own would bring it on M7 from the
south edge beside its signals, which takes a wider corridor than the one
reserved.

What was assumed about the monitor:

- It has up to eight digital signals, for example a clock, an enable, a few
  select bits, a serial result and a valid flag, and one supply pair.
- The supply pair is the block's VDD and VSS, because adaptive voltage
  scaling wants the monitor on the rail of the logic it stands for.
- Its pins are on M1 to M4, and it needs nothing on M5 and above inside the
  keep-out beyond the stacks of vias.

Obstructions on M7, M5 and M6 reserve the corridor. They keep the top's own
router out of it, and the hand-off LEF leaves them out, so that the SoC's
router sees the corridor free.

======  ==================  ===================  ==========================================
Layer   x, um               y, um                Reserved for
======  ==================  ===================  ==========================================
M7      124.528 to 125.488  0 to 118.720         15 tracks at x 124.560 to 125.456 um, from
                                                 the south edge to the north end of the
                                                 stacks
M5, M6  124.528 to 125.488  116.720 to 118.720   the stacks of vias, on the keep-out's
                                                 centre line in the channel between
                                                 ``u_tile0`` and ``u_tile2``
======  ==================  ===================  ==========================================

The corridor holds eight signals with a free track between neighbours. The
supply pair is the block's, reached by the stacks under the straps over the
channel between ``u_tile0`` and ``u_tile1``, so it takes no room in the
corridor. The stack area is 2 um long,
so that each stack can stand on M5 and M6 tracks of its own. The M7 blockage
runs 1 um past the centre line, to the north end of the stacks, so that the
top's wires keep clear of the stacks' landings on M7.

The grid stage places the corridor once the grid is built
(``flow/corridor.tcl``, with the ``CORRIDOR_*`` settings of
``flow/zoom_top.mk``). It reads the keep-out from the placement blockage that
the floorplan also obstructs on M1 to M4, and the straps from the grid's supply
shapes on M7. Of the gaps between straps that hold the corridor with the
wide-metal spacing of 0.072 um on both sides, it takes the one nearest the
keep-out's centre that lies over ``u_tile0`` and inside the keep-out, and in it
the 15 tracks nearest the gap's middle. The stage stops if the stacks would
stand on a partition or macro, or if a blockage would overlap a supply shape,
so no strap is cut. ``u_tile0`` is named because release 1.1 left 26 free
tracks side by side in its gap nearest the keep-out's centre, while the nearest
gap over ``u_tile1`` had 10, and the two gaps over the channel between the
tiles carried 2,011 and 3,125 um of the top's M7 wire south of the centre line.

``check-corridor`` in ``tests/checks.mk``, which ``make signoff`` runs, fails
when a blockage is missing or differs from the size that the settings give,
when a wire, via, special wire, pin or cell of the top enters the corridor or
the stack area, when the revision's hand-off LEF blocks them, and when it cannot
read its inputs. ``check-corridor-faults`` sees it fail on a signal wire and a
supply strap put into the corridor, on the M7 blockage narrowed by four tracks
and removed, on a DEF cut short, on a missing DEF and on a LEF that blocks the
corridor.

The corridor takes 0.17% of the M7 routing resources that the global router
counts. It was first tried on the partitions and floorplan of release 1.1,
where the top's global route ended with 697 tracks of overflow against 756
without it, and detailed routing with no violation in either case, so the
reservation cost that route nothing that could be measured. One pair of
routes does not tell the corridor's effect apart from the differences between
two routes of the same design. Release 1.2, with its other changes to the
top, routes with 22 tracks of overflow and no violation, and
``check-corridor`` passes on its A0 and B0 layouts.

Power
-----

The static IR-drop limit is 3% of the supply per rail, counted from the block's
supply pins. The drops of the two levels add, so the limit is shared out as 1%
inside each partition and 2% at the top level. Each SRAM is counted at 1.5 mW,
its draw at full rate, which comes to 54 mW for the 36 SRAMs. The SoC's own drop
up to the block's supply pins is outside this budget.

Scan
----

Scan flip-flops and chains are inserted by the implementation flow, so the RTL
drives every ``scan_out`` bit low. Each chain holds at most 300 flip-flops and
one clock domain, and every chain of every level reaches a top-level port.

==========  ================  ======
Bits        Level             Chains
==========  ================  ======
11:0        ``u_tile0``       12
23:12       ``u_tile1``       12
35:24       ``u_tile2``       12
47:36       ``u_tile3``       12
59:48       ``u_classifier``  12
79:60       top               20
==========  ================  ======

========  ============  ==============  ========================
Mode      ``scan_en``   ``test_mode``   Clocks
========  ============  ==============  ========================
func      0             0               functional frequencies
shift     1             1               100 MHz on both
========  ============  ==============  ========================

In shift mode every clock gate is held open by ``scan_en``, and the core reset
follows ``rst_core_n`` directly because ``test_mode`` bypasses its synchronizer.
``rst_core_n`` must stay high while shifting.

Timing views
------------

Every level has a Liberty view per corner (slow, typical and fast), written
from its routed database by ``make abstract`` for A0 and ``make eco-abstract``
for B0. The top's flow and sign-off read the partitions' views, and the SoC
reads the top's. Each view is written in a session of its own corner, from the
level's constraints without the input drivers, and on the parasitics of the
sign-off's own extraction of the layout, which a parasitics run of the sign-off
command writes into ``build/parasitics/LEVEL/``. The timer that writes it
takes each input of a gate alone, as the sign-off's timer does, so that a
signal reaching one gate at several inputs gets no shorter minimum delay than
at sign-off. Its arcs count from the clock pin, so they hold the block's clock
insertion delay. The views are written in
the functional mode, since the sign-off takes one view a corner for both modes.
In shift they still time the functional ports that the scan enable leaves
untimed, which makes them pessimistic there and never optimistic. The core
reset has no arc in the top's view, because it is asynchronous and the block
bounds it inside by a maximum delay of one core period.

``check-views`` in ``tests/checks.mk`` holds the views to flat timing of the
routed hierarchy in both modes at both sign-off corners, for each revision.
Each partition's view is timed inside the top, under the constraints that the
top's sign-off wrote out, and its slack at every pin of every copy is compared
with the slack that flat timing of the same hierarchy finds through that pin.
The top's view stands alone in a netlist of one instance, with every port
delay set to zero against the clock edge at the port, and is compared port by
port with the flat top under the same constraints. A view may give at most
5 ps more slack than flat timing in either mode, a third of the 15 ps hold
margin of the top's repair and less than the 8 ps of hold uncertainty, since
an optimistic view hides a miss at the level above. It may give at most 10 ps
less in the functional mode, the setup margin that the B0 ECO keeps for
differences of extraction, since a pessimistic view costs the SoC margin
alone. The check fails once on a tile view whose hold check at one scan input
is made 20 ps easier (``check-views-faults``).

Spare cells
-----------

Every level carries spare cells in its base layers for changes in metal alone.
The mix of a cluster, the counts and the reasons for them are given in the
specification (spare cells). The clusters stand at the centres below, in um
from the level's own origin, as the layouts of releases 1.3 and 1.3.1 place
them.
``make layout`` writes the same list to ``build/LEVEL/spares.txt``.

================  ======  ==========================================================
Level             Kind    Cluster (centre x, y)
================  ======  ==========================================================
``lut_tile``      logic   difference_0 (9.6, 1.3), table_word_0 (66.2, 42.9),
                          grid0 to grid5 along y = 13.4 at x = 10.0, 27.9, 45.7, 63.6,
                          81.4, 99.3, grid6 and grid7 at y = 37.9, grid8 and grid9
                          at y = 62.5 (x = 63.6, 99.3), grid10 (63.6, 87.1)
``classifier``    logic   u_grade_0 (75.4, 12.1), u_grade_1 (74.3, 29.6),
                          class_data_0 (79.6, 1.8), class_data_1 (79.5, 2.9), grid0 to grid3
                          along y = 11.2 and grid4 to grid7 along y = 31.4, at
                          x = 12.2, 34.5, 56.7, 79.0
``zoom_top``      logic   u_ahb_regs_0 (133.4, 12.2), u_ahb_regs_1 (142.0, 6.1),
                          u_core_link_0 (134.1, 10.3), u_input_0 (38.1, 234.0),
                          grid0 (266.6, 37.6), grid1 (342.4, 37.6), grid2 (266.6, 110.6),
                          grid3 (342.4, 110.6), grid4 (342.4, 183.7), grid5 (39.0, 256.7),
                          grid6 (190.7, 256.7), grid7 (342.4, 256.7)
``zoom_top``      bus     u_residual_0 (259.3, 65.9), u_residual_1 (261.2, 107.9),
                          u_output_0 (297.8, 92.6)
================  ======  ==========================================================

A spare is named ``spare_CLUSTER_N``, its tie cells ``spare_CLUSTER_tieK`` and
the tie nets ``spare_CLUSTER_lowK``. Every input of a spare is on a tie net and
every output is open. The gates, buffers and tie cells and the tie nets carry
the database's dont-touch flag, so that repair leaves them alone, and a change
clears it on the cells and nets that it rewires. The spare flip-flops carry no
flag, because the clock tree builder stops at a dont-touch flip-flop, and their
clock pin is tied low, so they are no clock sinks. A flip-flop taken into use
needs a clock from a leaf of the right tree, its scan enable from the level's
``scan_en`` tree, and a place in a chain of its clock domain with room under
300 flip-flops; the chain list of the revision must then be updated.

Revisions A1 and B1 use spares of the top only. The partitions are those of
A0 and B0.

A later change in metal goes the way of the bypass function. Its RTL and
testbench edits are a patch in ``eco/`` that make applies to a copy, a design
description lists the copy, and ``flow/eco_patch.py`` derives the wiring edits
from the routed base netlist and the change's synthesized netlist. The tool
takes the steps below in order, each in a module of ``flow/metal_eco/``, and
writes ``eco_edits.tcl`` (the edits that ``flow/eco_metal.tcl`` applies to the
routed database), ``eco_patch.json`` (the record of every step) and
``patched.v``. It stops with ``FAIL`` when its self-check does.

=========================================  ==========================================
Step                                       Modules
=========================================  ==========================================
read Liberty, netlists and DEF places      ``liberty``, ``netlist``, ``design``,
                                           ``inputs``
compare both netlists by random            ``simulation``, ``compare``
simulation with the test inputs held
cut each differing point to base nets,     ``signatures``, ``rectify``, ``network``,
or write it as its base net with a small   ``patch``
function of base nets
cover the patch with the spare types       ``cover``
place it on free spares, link new          ``locations``, ``placement``, ``scan``,
flip-flops to clock and chain, buffer      ``buffering``
long nets
write the edits and the patched netlist    ``edits``, ``writers``
self-check the patched netlist against     ``check``
the change's netlist
=========================================  ==========================================

The self-check compares the patched netlist with the change's netlist over
eight clock cycles of random vectors and on vectors near the points where the
base and the change differ, and checks open inputs, clocks and scan chains.
``make -f tests/checks.mk check-eco-patch-faults`` runs it on five faulty edit
files of the A1 patch, each of which it must fail. The proof of a revision is
the sign-off's equivalence check against the change's netlist.

Revision C0
-----------

C0 runs the core clock at 1.2 GHz (0.8333 ns) for sensor modes above B0's.
Every level is laid out afresh by the layout flow on the outlines, pins,
keep-out, monitor corridor and power grid of A0, so that the SoC takes C0 in
A0's place and changes only its timing models. The partitions are built from
the frozen RTL and the top from the bypass function, so the register map is
that of A1 and B1. The figures below come from the C0 runs of release 1.5
(``runs/release_1_5.rst``).

================================  ============================================================
Item                              C0 against A0
================================  ============================================================
``clk_core``                      1.2 GHz (0.8333 ns); ``clk_fabric`` and shift unchanged
pixel input and output budgets    0.333 ns and 0.417 ns (40% and 50% of the period)
AHB and ``irq`` budgets           1.1 ns, unchanged
register map                      that of A1 and B1, with CTRL.BYPASS
timing models                     new Liberty views of the top at the C0 period, each corner
outline and pins                  equal at every level (``check-lef-same``)
hand-off LEF obstructions         equal on M1 to M4, M8 and M9; the top's own shapes on M5 to
                                  M7 follow its new routing (``signoff/pending``)
keep-out and monitor corridor     equal; ``check-lef`` and ``check-corridor`` pass on C0
power grid and supply pins        equal; same feed points (``signoff/zoom_top_bumps.toml``)
scan chains                       same ports, counts and bit ranges; new chain contents
SLVT share                        tile 7.3%, classifier 5.1%, top 8.5% of cells (A0: none)
================================  ============================================================

Port budgets count from the mean clock arrival at the port registers, as in
A0. At C0 those arrivals are:

============================  ==============  ========  ========  ========
Interface                     Clock           SS        TT        FF
============================  ==============  ========  ========  ========
pixel input and output        ``clk_core``    0.442 ns  0.334 ns  0.273 ns
AHB and ``irq``               ``clk_fabric``  0.281 ns  0.214 ns  0.175 ns
============================  ==============  ========  ========  ========

In the functional mode C0 constrains no setup from the scan inputs, because
with ``scan_en`` at 0 no register takes them (``constraints/zoom_top_c0.sdc``).
The SoC's own timing of C0 should do the same, and time the scan inputs in
shift alone. Their hold check stays in both modes. The top's Liberty views keep
the scan inputs' setup arcs, since one view serves both modes, so in ``func``
they are pessimistic there. C0 draws 195.9 mW on the
workload at 0.8333 ns against 182.6 mW for A0 at 0.9259 ns, with a static
drop of 1.59% at the top.

Hand-off
--------

Each level's views are copied into ``build/handoff/LEVEL/`` for A0 and
``build/handoff/LEVEL_b0/`` for B0, and ``LEVEL`` below stands for
``zoom_top``, ``lut_tile`` or ``classifier``. ``make handoff`` and
``make handoff-b0`` copy the views of the flow and run on their own.
``make handoff-signoff`` and ``make handoff-signoff-b0`` copy the views that
only a sign-off run writes, and ``make signoff`` calls them after each level's
run. ``make signoff`` builds every view from a clean checkout. The other
targets of the top need the partitions' layouts first, which
``make layout`` and ``make eco`` of each partition build. The statuses are
those of the release run (README, status).

====  ===============================  ============================================  ===========================  ===================
Rev.  Deliverable                      Files                                         Make target                  Status
====  ===============================  ============================================  ===========================  ===================
both  routed database                  ``build/LEVEL/final.odb``, ``final.def``;     ``make layout``,             signed off
                                       B0 in ``build/LEVEL/b0/``                     ``make eco``
both  GDS, every partition merged      ``LEVEL.gds``                                 ``make handoff``,            signed off
                                                                                     ``make handoff-b0``
both  LEF abstract                     ``LEVEL.lef``                                 ``make handoff``,            signed off,
                                                                                     ``make handoff-b0``          ``check-lef``
both  Liberty per corner               ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,    ``make handoff``,            signed off,
                                       ``LEVEL_fast.lib``                            ``make handoff-b0``          ``check-views``
both  SDC per mode, as signed off      ``LEVEL_MODE_CORNER.sdc``, and the source     ``make signoff``, collected  signed off
                                       ``LEVEL.sdc``                                 by ``handoff-signoff``
both  routed netlist with scan chains  ``LEVEL.v``, ``LEVEL_scan_chains.txt``        ``make handoff``,            signed off
                                                                                     ``make handoff-b0``
both  SPEF per corner                  ``LEVEL_slow.spef``, ``LEVEL_typical.spef``,  ``make signoff``, collected  signed off
                                       ``LEVEL_fast.spef``                           by ``handoff-signoff``
B0    ECO scripts                      ``flow/eco.tcl`` and the ECO steps of         ``make eco``                 signed off
                                       ``tools/layout_hooks.tcl``
A1,   top, every view above            ``build/handoff/zoom_top_a1/`` and            ``make handoff-a1``,         signed off
B1                                     ``zoom_top_b1/``; the SDC joins               ``make handoff-b1``,
                                       ``constraints/zoom_top_bypass.sdc``           ``handoff-signoff-a1``, -b1
C0    every level, every view above    ``build/handoff/LEVEL_c0/``, from             ``make handoff``,            signed off
                                       ``build/LEVEL/c0/``; the top's SDC joins      ``handoff-signoff``, each
                                       ``constraints/zoom_top_c0.sdc``               with ``REVISION=c0``
A1,   metal-only ECO scripts           ``flow/eco_patch.py`` over                    ``make eco-metal``           signed off
B1                                     ``flow/metal_eco/``, ``flow/eco_metal.tcl``,
                                       ``flow/eco_chains.py``, the change
                                       ``eco/bypass.patch``
====  ===============================  ============================================  ===========================  ===================

Every level of A0 and B0 is signed off. The Liberty views pass the comparison
with flat timing at every port of every level, both corners and both
revisions, and lie within 0.9 ps optimistic and 2.6 ps pessimistic of it in
the functional mode (release 1.2).

``MODE`` is ``func`` or ``shift`` and ``CORNER`` is ``slow``, ``typical`` or
``fast``. The SDC of a mode and corner is the file that the sign-off wrote as
it applied the constraints (``effective.sdc``), and ``LEVEL.sdc`` is the source
it read. The SPEF of each corner is the sign-off's own extraction, on which
the Liberty views are also timed. B0 takes the scan chain file of A0, since
the ECO does not stitch again. A1 and B1 change only the top. Their
partitions are those of A0 and B0, and their chain files add the spare
flip-flops that the change links into chains 60, 61, 66 and 78.

The Liberty views of A0 are written under ``constraints/LEVEL.sdc`` at the A0
core period, and those of B0 under the same file with ``CORE_PERIOD`` set to
888.9 (ps).

=========  ========================  ===============================
View       Kit corner                Standard cells
=========  ========================  ===============================
slow       SS, 0.63 V, 100 C         NLDM, SS
typical    TT, 0.70 V, 25 C          NLDM, TT
fast       FF, 0.77 V, 0 C           NLDM, FF
=========  ========================  ===============================

The SRAMs (``fakeram_256x64`` in the tiles, ``fakeram7_2048x39`` at the top)
have one timing view, typical at 0.7 V and 25 C, in every corner. Their
delays are derated by 10% each way, later by 1.10 and earlier by 0.90. So
these figures are estimates: the setup and hold slack of every path that
starts or ends at an SRAM, at every corner and in both revisions, the arcs of
the tiles' Liberty views that pass an SRAM, and the power and IR-drop figures,
which count each SRAM at its Liberty power plus 1.5 mW.

The LEF blocks the cell layers and M1 to M4 over the whole die except the
process-monitor keep-out, where they carry no obstruction. M5 to M9 carry the
shapes of the layout as they are over the whole die, so that the SoC's router
sees the free tracks above the monitor and from it to the edges. The
blockages that reserve the monitor's corridor are left out, so the corridor
shows free. The corners of the four tiles that reach into the keep-out stay
blocked on M5 and M6 as the tiles' own abstracts give
them. The supply pins ``VDD`` and ``VSS`` are the M9 straps of the grid, where
the bumps land. ``check-lef`` in ``tests/checks.mk`` checks the outline, the
keep-out, the pin edges and the supply pins of each revision's hand-off LEF.

Table load
----------

Firmware loads the lookup tables through the table window. A table word at bank
``b`` (0 to 7) and word ``w`` (0 to 249) has its low half at byte address
``0x4000 + 0x800 b + 8 w`` and its high half 4 bytes above. What each word
holds follows the specification, section Quantization and table layout. The
procedure is:

#. Wait for CORE_READY in STATUS.
#. For each word, write the low half and then the high half. The high-half
   transfer completes only when the word is in all four tiles.
#. If the high half gets an ERROR response, wait for CORE_READY and write both
   halves again.

A full table is 2,000 words. With the engine idle, the wait bound of the
interface document gives at most about 90 ns per word, so a full load takes at
most about 0.18 ms. This is an upper bound, not a measurement. The first two
lines of vertical blanking are the engine's flush rows, in which one word
completes per line. After them the engine is idle and takes a word in at most
about 90 ns. A full load is therefore done at start-up.
A write during a frame is also allowed. It lands between two items, and it can
hold the bus for up to one input row while it waits for an empty slot.

Make targets
------------

Each stage saves its database under ``build/LEVEL/`` and runs again only when
the content of its inputs or settings changed. ``LEVEL`` is ``lut_tile``,
``classifier`` or ``zoom_top``. The top's make passes its own flags (dry run,
keep going and silent) to the make of each partition, so ``make -n`` at the
top runs nothing in the partitions either, and ``make -n signoff`` only echoes
the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Command
     - Does
   * - ``make layout LEVEL=lut_tile``
     - one level to GDS
   * - ``make abstract LEVEL=lut_tile``
     - the level's LEF and a Liberty view per corner, each corner timed on its
       own, on the parasitics of a parasitics-only run of the sign-off
       command (``eco-abstract`` for B0)
   * - ``make eco LEVEL=lut_tile``
     - the B0 timing ECO of a level on its routed A0 database, partitions first
   * - ``make handoff LEVEL=zoom_top``
     - the flow's hand-off views in ``build/handoff/LEVEL/``: GDS, LEF,
       Liberty per corner, netlist with its scan chains
   * - ``make handoff-b0 LEVEL=zoom_top``
     - the same views of B0 in ``build/handoff/LEVEL_b0/``, whose SDC takes the
       B0 period from ``CORE_PERIOD=888.9``
   * - ``make handoff-signoff LEVEL=zoom_top``
     - after the level's sign-off run, the SDC of each mode and corner as the
       sign-off applied it and the SPEF of each corner, into the same folder
       (``handoff-signoff-b0``, ``-a1`` and ``-b1`` for the other revisions)
   * - ``make bypass-sources``
     - the bypass function's sources: ``eco/bypass.patch`` applied to a copy of
       ``rtl/`` and ``tb/`` under ``build/eco/bypass/``. A patch that no
       longer applies stops make with an error.
   * - ``make synth-bypass LEVEL=zoom_top``
     - the bypass function's netlist, from that copy through
       ``designs/zoom_top_bypass.json``
   * - ``make eco-metal LEVEL=zoom_top``
     - A1 and B1, the metal-only ECO of the bypass function on the routed A0
       and B0 top
   * - ``make handoff-a1 LEVEL=zoom_top``
     - the hand-off views of A1 in ``build/handoff/zoom_top_a1/``
       (``handoff-b1`` for B1)
   * - ``make signoff``
     - every level of A0 and then of B0 from a clean checkout to GDS, then A1
       and B1, the sign-off command on each, then the own checks
   * - ``make ci``
     - the steps that CI runs after ``.ci/run`` has installed its packages:
       ``signoff-sources`` of every level, ``signoff-sources-bypass``, the
       tile's ``place`` and ``equiv``, ``signoff-early`` of every level, and
       the tile's ``check`` and ``check-faults``
   * - ``make own-checks``
     - the own checks on the routed layouts of A0 and B0
   * - ``make -f tests/checks.mk own-checks-faults-all``
     - each own check against its faulty inputs
   * - ``make hold-table LEVEL=zoom_top``
     - the routed level's hold buffers by the pins they serve, with each end's
       hold before repair and the flow's hold against the last sign-off's
   * - ``make -f tests/checks.mk monitor-tracks LAYOUT_NAME=final``
     - the free routing tracks over the process-monitor keep-out and to the
       die edges, a measurement (``LAYOUT_NAME=b0/final`` for B0)
   * - ``make picture LEVEL=zoom_top``
     - the layout picture
   * - ``make versions``
     - the design tools' versions

What the sign-off evidence does not cover
-----------------------------------------

The sign-off runs and the own checks leave the following uncovered, or covered
only in part. Each item names the run or release that its figures come from.
Releases 1.3 (commit 29c7968) and 1.3.1 (commit d3e1e3d) have byte-identical
layouts, so a layout figure of one holds for the other.

SRAM models. The SRAMs have one typical timing view, derated by 10% each way
(see Hand-off). The setup and hold slack of every path that touches an SRAM
is therefore an estimate, as are the power and IR-drop figures, which count
each SRAM at its Liberty power plus 1.5 mW.

Layout against schematic. The kit has no LVS deck. The sign-off traces the
metal and vias of the GDS to the pins of the cells and extracts no device. The
SRAMs are black boxes in the GDS and are taken as their LEF pins.

Design rules. The DRC deck runs only on the windows that the sign-off command
samples: 36 of 121 at the tile, 36 of 50 in the classifier and 234 of 1,170 at
the top (release 1.3.1). Markers of the rules that stock blocks also break are
not judged, so the DRC figure of every level counts judged markers only.

RTL against netlist. In release 1.3.1 the sign-off's comparison proves the
next states of 2,874 of the tile's 3,008 registers (2,757 in release 1.3, on
the same netlist) and
1,688 of the classifier's 2,312. The remaining registers rest on 64 random runs
of 20,000 cycles, which found no difference. At the top every register is
proved. The equivalence check in CI (``make equiv``) proves only
the placed tile's netlist equal to the RTL, with scan held off.

Timing views in shift. The views are written in the functional mode, because
the sign-off takes one view a corner for both modes (see Timing views). In
shift they are up to 109 ps pessimistic at the tile's table-load inputs
(release 1.2, ``runs/release_1_2.rst``), and they still time functional ports
that flat timing leaves untimed there.

Hold margin of the tile. The tile's FF hold slack is +8.1 ps at sign-off on the
layout with spare cells (release 1.3). Its repair margin of 8 ps rests on the
differences between the flow's hold and the sign-off's measured on three
layouts, at most 5.2 and 6.5 ps on two layouts of release 1.2 and 7.2 ps on the
layout with spare cells (``runs/hold_repair.rst``, ``runs/spare_cells.rst``).

Utilization of the tile. The tile's utilization is 50.9% (release 1.3), within
the band of 2 points around its 52% target that ``check-utilization`` allows.
Its scan chains stay cut by place. Cut by clock branch they would take out 400
more hold buffers but leave the tile at 49.8%, under the band
(``runs/hold_repair.rst``).

Hold margin of the top. The top keeps a repair margin of 15 ps. With both
corners timed together the flow counts the port budgets from another register
than the sign-off does at FF, and in release 1.1 it read the top's port paths
up to 12.8 ps better than the sign-off (``runs/hold_repair.rst``).

Scatter of setup. The setup figures of single layouts scatter by about 20 ps
when the scan order or the floorplan changes. The trials in
``runs/hold_repair.rst`` therefore mark trends in buffer counts and overflow
more than in slack.

Metal-only patch. The cut points of the A1 and B1 patch and the supports of its
rectified roots rest on random simulation. The support of read-data bit 1
rests on 16 vectors where the netlists differ. The sign-off's equivalence check
of A1 and B1 against the bypass netlist is the proof (``runs/metal_eco.rst``).
A spare flip-flop taken into use takes its clock from the leaf of its nearest
sibling register on the same clock.

Clock ECO of the top. The tops of release 1.5 each carry one tree buffer
resized on the routed database (``flow/clock_eco.tcl``), a leaf of the core
clock in A0 and the root buffer of a gated branch in C0, which the first
sign-off of each layout asked for (``runs/release_1_5.rst``). The list names
instances of one layout, and the stage stops on a name that no longer is a
tree buffer, so every new layout of the top needs its own list. In A0 the
register of ``out_ready`` stays the farthest port register from its clock's
mean, 42.1 ps at SS against a limit of 46.3 ps.

Spare flip-flops in the crossing list. The configurations of A1 and B1 name
the spare flip-flop that holds the BYPASS bit of the configuration word
(``spare_u_ahb_regs_0_0``) as a source of the qualified crossing. The
metal-only ECO picks the spare anew on each base layout, so the name follows
the base.
