Integration notes
=================

``zoom_top`` is a hard block for the ISP of the SoC, delivered in two
revisions. A0 runs its core clock at 1.08 GHz and B0 at 1.125 GHz. B0 is a
timing ECO of the routed A0 database, so both have the same outline, pins,
macros, power grid and clock root, and one set of integration rules serves
both. What is seen at the ports and registers is given in the interface
document.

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
again, since CTRL.ENABLE returns to 0 and no new frame starts until it is set.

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
interface, not from the clock pin. The port registers of one interface share a
clock branch and lie within 30 ps of their mean, so the SoC clocks its own
registers at each interface to arrive at that mean. The insertion delays below
are the mean clock arrival at the port registers of each clock, from the A0
sign-off run of the routed top with its south scan inputs buffered
(``runs/zoom_top_routed.rst``). B0 has the same top layout.

============================  ==============  ========  ========  ========  ====================
Interface                     Clock           SS        TT        FF        Farthest from mean
============================  ==============  ========  ========  ========  ====================
pixel input and output        ``clk_core``    0.461 ns  0.350 ns  0.286 ns  23 ps
AHB and ``irq``               ``clk_fabric``  0.257 ns  0.199 ns  0.166 ns  1 ps
============================  ==============  ========  ========  ========  ====================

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
clocks, resets, ``scan_en``, ``test_mode``, scan chains   north
========================================================  =====================================

The block routes signals on M1 to M7 and builds its power grid on M7 to M9.
M8 and M9 carry power only. The partitions inside route on M1 to M6.

Process-monitor keep-out
------------------------

A square of 40 x 40 um is kept free for the SoC's process monitor. Its centre
lies at 35% of the width from the west edge and 40% of the height from the
south edge, at (133.5, 117.7) um on the fixed outline. The area
holds no cells, no routing on M1 to M4 and no supply rails of the partitions
around it. Layers above M4 are not kept free. The monitor sits there because
adaptive voltage scaling needs it inside the hottest logic, and the four lookup
tiles are placed around it.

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

Hand-off views
--------------

The Makefile builds the views below from the routed database of each revision,
A0 with ``make handoff`` and B0 with ``make handoff-b0``, into
``build/handoff/``. The Liberty views are written one corner at a time, from
constraints without the input drivers. B0 uses the same constraints file with
``CORE_PERIOD`` set to 888.9 (ps).

==========  ====================================================================
View        Content
==========  ====================================================================
GDS         the layout, partitions merged
LEF         the abstract with outline, pins, keep-out and routing obstructions
Liberty     the timing model of the ports at the sign-off corners
netlist     the routed netlist with scan chains
SPEF        the parasitics of the top level
SDC         the constraints of both modes, by clock and interface
==========  ====================================================================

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
most about 0.18 ms. This is an upper bound, not a measurement. Two lines of
vertical blanking at a width of 1,920 last about 3.6 us, so a full load is done
at start-up, and a few tens of words can be changed in each blanking interval.
A write during a frame is also allowed. It lands between two items, and it can
hold the bus for up to one input row while it waits for an empty slot.
