Revision B0 by timing ECO
=========================

Revision B0 runs the core at 1.125 GHz (0.8889 ns) against 1.08 GHz in A0. It
is reached by one timing ECO on the routed A0 database of each level
(``make eco``, ``flow/eco.tcl``), with the partitions first and the top on
their B0 views. The frozen netlist, outline, pins, macros, power grid and
clock tree are kept. Each level has its own sign-off configuration
(``signoff/LEVEL_b0.toml``) with the locked limits of A0, a ``[frozen]`` table
whose start is the A0 layout, and the B0 targets as goals: a period of at most
0.8889 ns, at most 3% of the instances added and at most 5% moved.

The ECO
-------

The constraints take the B0 period from ``CORE_PERIOD``, so the port budgets
and the crossing bounds shrink with it. The ECO reads the routed A0 database,
frees the SLVT cells beside the RVT and LVT ones, removes the fill and runs
the router's repair on extracted wires, held to sizes, threshold swaps, buffers
and pin swaps. No cell moves for timing, no logic is rebuilt, no register is
copied and the clock tree is left alone. The changed nets are routed again,
the rows are filled and the final files are written as in A0.

The ECO aims at 10 ps of setup slack, about 1% of the period, for the
difference between the flow's extraction and the sign-off's. Hold keeps a
margin of 5 ps. A first run with the A0 hold margin of 15 ps added 381 hold
buffers to the tile and 154 to the classifier, although the A0 layouts already
met hold by 16 to 17 ps at the fast corner, since the repair reads most nets
from quicker estimates. With 5 ps the ECO buffers only the ends that its own
changes bring close.

=============  ===========  ===========  ===========
Figure         lut_tile     classifier   zoom_top
=============  ===========  ===========  ===========
failing ends   8            27           0
resized        14           39           0
  of them Vt   7            34           0
added          0            2            0
pins swapped   5            14           0
=============  ===========  ===========  ===========

The failing ends are those under the target at the start, at the B0 period.
Every threshold swap went from RVT to LVT: no SLVT cell was needed. The top,
as first laid out, had three ends under the target and took six resized
cells. Laid out again with the buffers before the south tiles' scan inputs
(below), it met the target at the B0 period, and the ECO left its routed A0
layout as it was. Two tries to change it anyway were taken back: a margin of
20 ps, whose resizes the repair weighed as too small and undid in every
round, and a swap of the cells of the paths under 20 ps to LVT, which reached
the hold buffers on the south tiles' scan inputs.

Sign-off
--------

===========================  ===========  ===========  ===========
Figure                       lut_tile     classifier   zoom_top
===========================  ===========  ===========  ===========
verdict                      PASS         PASS         OPEN
setup slack, SS, A0          +28.9 ps     +38.3 ps     +28.3 ps
setup slack, SS, B0          +18.7 ps     +13.2 ps     +9.8 ps
hold slack, FF, B0           +16.7 ps     +16.0 ps     +18.5 ps
cells added                  0 (0%)       2 (0.015%)   0
cells moved                  11 (0.065%)  1 (0.008%)   0
nets routed again            115          305          0
power                        40.5 mW      2.09 mW      188.0 mW
IR drop                      0.53%        0.14%        1.58%
SLVT cells                   0%           0%           0%
===========================  ===========  ===========  ===========

The power and the drop come from the workload run at the B0 period
(``[power] workload`` with ``+period_ns=0.8889``). A first run of the tile
without it stopped there::

    fail period/clk_core: the workload test=workload runs clk_core at 0.926 ns, and the mode func signs it off at 0.8889 ns; pass the bench that period in power.workload

The top's B0 run passes every check but two, which stand in
``signoff/pending``. The frozen check stops when the start is the final
layout, and the goals on the share of cells added and moved read figures that
only that check measures::

    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    OPEN  goals        2 of 4 items passed
            error eco_added_pct: this run measured no figure cells_added
    SIGNOFF OPEN zoom_top_b0 (not signed off): 28 passed; open: frozen, goals

The top's B0 layout is its A0 layout, so nothing was added, moved or resized.
Its worst B0 setup path runs from ``scan_in[13]`` to ``u_tile1/scan_in[1]``
through the buffers before the south tiles' scan inputs, at +9.8 ps. The
partitions' B0 runs::

    SIGNOFF PASS lut_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS classifier_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The record check was not compared in these runs, since each wrote its
figures into ``runs/signoff.csv`` (``--record``).

Flat timing
-----------

The flat timing check was changed twice while B0 was checked. The first flat
runs had counted port budgets from the mean clock arrival over every register
of the hierarchy, which the partitions' registers move 55 ps later than the
mean over the top's own registers that the top's sign-off and the integration
notes use. B0 then missed setup by 5 ps at ``out_ready``. The check now reads
the constraints as the top's sign-off wrote them out, reference pins included.
It also read the parasitics twice with no timing between the readings, which
doubled every wire load (17.8 fF became 35.7 fF on one tile net) and failed 31
tile paths by up to 25 ps. The parasitics are now read once, after the
constraints, which need none.

With both changes, paths from ``scan_in`` into the south tiles' scan
flip-flops missed hold in the functional mode by up to 6 ps::

    scan_in[17] -> u_tile1/input976 -> u_tile1/hold2112..2114 -> u_tile1/u_weight_z_delay.data[79]$_DFF_P_/SI
    data arrival 0.346 ns, clock at the flip-flop 0.334 ns, hold 0.009 ns, uncertainty 0.008 ns: -0.006 ns

The buffers that now stand before those inputs (``runs/zoom_top_routed.rst``)
cure it. On the final layouts:

=======  ======  ====================  ====================
Mode     Corner  A0 setup / hold       B0 setup / hold
=======  ======  ====================  ====================
func     slow    +0.029 / +0.042 ns    +0.013 / +0.042 ns
func     fast    +0.223 / +0.008 ns    +0.205 / +0.008 ns
shift    slow    +0.670 / +0.046 ns    +0.633 / +0.046 ns
shift    fast    +0.805 / +0.017 ns    +0.768 / +0.017 ns
=======  ======  ====================  ====================

All own checks pass on the B0 layouts, as on A0.

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a clean checkout of commit 9d419b7 rebuilt A0 and B0 at
every level in 45 min 28 s, with every GDS equal bit for bit to those above::

    SIGNOFF PASS lut_tile_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS classifier_b0: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN zoom_top_b0 (not signed off): 28 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, faults
    sign-off: 0 failed among the levels of A0 and B0 and their own checks

The ECO limits check (``check-eco-limits``) came one commit later, and gives
on these layouts 0 cells added and 11 moved in the tile, 2 added and 1 moved
in the classifier, and none at the top.
