Top level to GDS and sign-off
=============================

The top was laid out around the views of the routed partitions, through the
clock tree, global and detailed routing, fill and the GDS merge, and the
sign-off command was run on it in both modes. Four runs were needed. The first
failed on the static drop, on the slew of the scan enable nets and on one unread
AHB input. The last passes every check.

First run
---------

The partitions' own runs, which now pass, give the top the power of each copy:
39.4 mW for a tile, of which 36.3 mW are its eight banks with the 1.5 mW of
each added, and 2.0 mW for the classifier. At 183 mW in all, the drop was::

    fail drop/VDD: 5.2791 % (at most 2), 37 mV at u_tile0 (74.808, 63.807)
    fail drop/VSS: 5.1486 % (at most 2), 36 mV at u_tile0 (74.808, 63.423)
    fail slew/func/SS: 41 pins over; worst u_output.g_entry[7].u_entry.q[23]$_DFF_P_/SE 0.3227 ns (at most 0.32)
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]

The drop solver joins a partition's load to each of its M6 supply pins at the
middle of the pin, and the current leaves the pin at the nearest via to an M7
strap. With M7, M8 and M9 straps 21.6 um apart on each rail, the nearest via
lay 6 to 15 um along a 0.288 um pin, which gave about 13 mV, and the sparse
upper straps gave the other 24 mV between the bumps and M7. All three upper
layers now carry a strap of each rail every 5.4 um (M7 0.544 um wide, M8 and M9
1.6 um). The bumps, 50 um apart on each rail, form a staggered array, and each
16 um pad feeds every strap of its rail beneath it, which ``flow/bumps.py``
writes into ``signoff/zoom_top_bumps.toml``.

``ahb_htrans[0]`` is unread because NONSEQ and SEQ differ from IDLE and BUSY in
bit 1 alone. It stands under ``[[allow]]`` with that reason.

Slew of the scan enable nets
----------------------------

With the new grid the drop fell to 1.54%, and the DRC run stayed clean with
the denser M8 and M9 straps. The slew misses grew to 78 pins at 0.3289 ns,
all of them ``SE`` pins and the buffers of the scan enable tree. A limit of
290 ps set in the flow alone (``SLEW_LIMIT``) left 42 pins at 0.3275 ns.

The flow's timer gave these pins 8 to 12 ps. The modes hold ``scan_en`` and
``test_mode`` constant and give them no input delay, so the timer propagates
no slew into their nets, and repair never sees them. Sign-off times them all
the same. Repair of slew, capacitance and fanout now runs with the case
analysis lifted and the two ports arriving with ``clk_core``
(``repair_limits`` in ``flow/common.tcl``), and then restores both. The
partitions' layouts came out unchanged, bit for bit, and the top's scan
enable tree met the limit.

Results
-------

===========================  ==========  ==========  ==========  ==========
Figure                       Run 1       Run 2       Run 3       Run 4
===========================  ==========  ==========  ==========  ==========
upper strap pitch            21.6 um     5.4 um      5.4 um      5.4 um
repair of test controls      no          no          no          yes
flow slew limit              320 ps      320 ps      290 ps      290 ps
IR drop                      5.28%       1.54%       1.54%       1.54%
slew misses                  41          78          42          0
setup slack, SS              +40.4 ps    +48.6 ps    +22.9 ps    +19.0 ps
hold slack, FF               +17.4 ps    +17.6 ps    +17.8 ps    +18.0 ps
verdict                      FAIL        FAIL        FAIL        PASS
===========================  ==========  ==========  ==========  ==========

The passing run::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 234 of the die's 1170 windows; --seed draws others
            note: 293386 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed
    SIGNOFF PASS zoom_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  =====================================
Figure                       Sign-off, run 4
===========================  =====================================
die                          381.456 x 294.3 um, aspect 1.296
setup slack, SS / TT / FF    +19.0 / +155.2 / +222.4 ps
hold slack, SS / TT / FF     +49.1 / +30.7 / +18.0 ps
shift setup, SS              +672 ps
clock latency, SS            462 ps mean, 49 ps skew
port registers, SS           24 ps from their mean at most
power                        182.7 mW (177.7 mW in partitions and SRAMs)
IR drop                      1.54% (10.8 mV)
router violations            0
DRC                          0 judged, 293,386 stock markers
cells                        23,788 placed, 11,729 synthesized
===========================  =====================================

Setup is closest on the pixel inputs, whose budget is 40% of the period
(``in_valid`` to ``u_input.col_third``). The record check was not compared in
these runs, since each wrote its figures into ``runs/signoff.csv``
(``--record``).

Flat timing
-----------

``make own-checks`` timed the top flat with each partition copy's final
netlist and the parasitics of its sign-off run, in both modes:

=======  ======  ==========  ==========
Mode     Corner  Setup WNS   Hold WNS
=======  ======  ==========  ==========
func     slow    +0.012 ns   +0.042 ns
func     fast    +0.203 ns   +0.010 ns
shift    slow    +0.672 ns   +0.049 ns
shift    fast    +0.805 ns   +0.015 ns
=======  ======  ==========  ==========

The worst flat setup path is the top's own, from ``out_ready`` to
``u_output.out_data[11]``, 7 ps below the top's sign-off figure, whose cause
was not analysed. The worst flat hold path runs from ``scan_in[17]`` into
``u_tile1``, 7 ps below the tile's own run. All four pass. The first run of
the check stopped on warnings from pins on no net, which the annotation step
had looked up. Those pins load nothing, and the check now passes them over. It still
fails on each of its faulty inputs (``check-flat-timing-faults``).

These figures come from the first form of the check, which counted port
budgets from the mean clock arrival over every register of the hierarchy. In
its present form it reads the constraints as the top's sign-off wrote them out
(``runs/b0_eco.rst``). A0 then missed hold by 4 ps in the functional mode at
the fast corner, on the south tiles' scan inputs, and three buffers now stand
before each of them (below).

Scan inputs of the south tiles
------------------------------

The scan ports of the south tiles lie on the south edge close under them, so
the paths from ``scan_in`` to the tiles' scan flip-flops are short. The tiles'
clock reaches those flip-flops 67 ps after the top's mean at the fast corner,
and the tile's fast timing view gave the top's sign-off +0.034 ns at
``u_tile1/scan_in[5]``, where flat timing finds -0.004 ns. The flow now puts a
chain of three ``BUFx2`` cells before each scan input of ``u_tile0`` and
``u_tile1`` in the clock tree stage and keeps them from repair
(``PAD_PINS``, ``PAD_COUNT``). Padding the north tiles' inputs too, which come
from the north edge, cost 24 ps of setup on ``scan_in[37]`` into ``u_tile3``
at the flow's own timing, so they are left alone.

===========================  =================  =================
Figure                       Before             After
===========================  =================  =================
sign-off verdict             PASS               PASS
setup slack, SS              +19.0 ps           +28.3 ps
hold slack, FF               +18.0 ps           +18.5 ps
flat hold, func, FF          -0.004 ns          +0.008 ns
flat setup, func, SS         +0.019 ns          +0.029 ns
placed cells                 23,788             23,829
IR drop                      1.54%              1.54%
===========================  =================  =================

Setup moved with the new run of the stages from the clock tree on. The
buffers lie on paths that had 0.29 ns of setup to spare (``scan_in[17]`` to
``u_tile1/scan_in[5]``). All seven own checks of the top pass on the new
layout.

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a clean checkout of commit 179a3d4 rebuilt every level to
GDS, ran the sign-off command on each and then the own checks, in 22 min 52 s
on 15 cores. Each level gave ``SIGNOFF PASS`` with the figures above, bit for
bit, and all 13 own checks passed::

    SIGNOFF PASS lut_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS classifier: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS zoom_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    sign-off: 0 failed among the levels and the own checks

The lock check had nothing to compare there, since the checkout stood apart
from the locked limits. It passed in the runs above.
