Zoom engine interface
=====================

``zoom_top`` has two pixel streams on ``clk_core`` and an AHB-Lite slave with
one interrupt on ``clk_fabric``. The input stream carries one 10-bit luma pixel
per transfer in raster order. The output stream returns one 2x2 quad of 10-bit
pixels for every input pixel, so the output frame is twice as wide and twice as
high. The register port sets the frame size, the classifier thresholds and the
enable, reports status and frame events, and loads the lookup tables. The two
clocks are asynchronous and each has its own reset.

The value of each output quad is defined in the specification, and the reset
sequencing, port budgets and scan use in the integration notes.

Ports
-----

==================  ===  =====  ===========  ==================================================
Port                Dir  Width  Clock        Description
==================  ===  =====  ===========  ==================================================
``clk_core``        in   1                   core clock
``rst_core_n``      in   1      async        core reset, active low
``clk_fabric``      in   1                   AHB clock
``rst_fabric_n``    in   1      clk_fabric   AHB reset, active low, synchronous
``in_data``         in   10     clk_core     input pixel, unsigned
``in_valid``        in   1      clk_core     a pixel is offered
``in_sof``          in   1      clk_core     first pixel of a frame
``in_eol``          in   1      clk_core     last pixel of a row
``in_ready``        out  1      clk_core     the engine takes the offered pixel
``out_data``        out  40     clk_core     output quad
``out_valid``       out  1      clk_core     a quad is offered
``out_sof``         out  1      clk_core     first quad of a frame
``out_eol``         out  1      clk_core     last quad of a quad row
``out_ready``       in   1      clk_core     the sink takes the offered quad
``ahb_hsel``        in   1      clk_fabric   slave select
``ahb_haddr``       in   16     clk_fabric   byte address within the block
``ahb_htrans``      in   2      clk_fabric   transfer type
``ahb_hwrite``      in   1      clk_fabric   write when high
``ahb_hsize``       in   3      clk_fabric   transfer size, only ``3'b010`` is accepted
``ahb_hburst``      in   3      clk_fabric   ignored
``ahb_hprot``       in   4      clk_fabric   ignored
``ahb_hwdata``      in   32     clk_fabric   write data
``ahb_hready``      in   1      clk_fabric   the bus's previous transfer has completed
``ahb_hrdata``      out  32     clk_fabric   read data
``ahb_hreadyout``   out  1      clk_fabric   this slave's transfer completes
``ahb_hresp``       out  1      clk_fabric   ERROR response when high
``irq``             out  1      clk_fabric   interrupt, level, active high
``scan_en``         in   1      both         scan enable
``test_mode``       in   1      both         test mode, bypasses the core reset synchronizer
``scan_in``         in   80     both         scan chain inputs
``scan_out``        out  80     both         scan chain outputs
==================  ===  =====  ===========  ==================================================

In functional use ``scan_en`` and ``test_mode`` are held at 0. The scan ports
are described in the integration notes.

Pixel input
-----------

A pixel is transferred at a rising ``clk_core`` edge at which ``in_valid`` and
``in_ready`` are both high. ``in_data``, ``in_sof`` and ``in_eol`` are sampled
only at a transfer. ``in_ready`` comes from a register and does not depend on
``in_valid`` in the same cycle. The source may withdraw a pixel that has not
been taken, because the engine sees only transfers.

A frame is ``W`` x ``H`` pixels in raster order. Its first pixel carries
``in_sof`` and the last pixel of every row carries ``in_eol``. ``W`` and ``H``
are the FRAME_SIZE fields held by the core when the first pixel is taken, each
clamped to 8..4,096.

While the engine is idle and enabled it takes every offered pixel. A pixel taken
with ``in_sof`` starts a frame. A pixel taken without ``in_sof`` while idle is
dropped and sets FRAME_ERROR. Within a frame the engine counts pixels against
the latched geometry and does not resynchronize to the flags. A flag in the
wrong place sets FRAME_ERROR, and the pixel is still used at its counted place:

=================================================  ===========================================
Pixel taken                                        Result
=================================================  ===========================================
without ``in_sof`` while idle                      dropped, FRAME_ERROR
with ``in_sof``, not the first pixel of the frame  FRAME_ERROR, used as the next pixel
with ``in_eol`` in a column other than ``W - 1``   FRAME_ERROR, used as the next pixel
without ``in_eol`` in column ``W - 1``             FRAME_ERROR, the row ends all the same
=================================================  ===========================================

A frame therefore always takes exactly ``W`` x ``H`` pixels, and a short frame
from the source runs on into the pixels of the next one.

Output quad ``(r, c)`` is created when pixel ``(r + 2, c + 2)`` is taken, or
by a flush step where that pixel does not exist. After the last pixel of each
row ``y`` from row 2 onward the engine makes two flush steps, which create quads
``(y - 2, W - 2)`` and ``(y - 2, W - 1)``. After the last row it makes two flush
rows of ``W + 2`` cycles each, which create quad rows ``H - 2`` and ``H - 1``.
``in_ready`` is low during all flush steps. The frame then ends and the engine
is idle again. The input therefore runs at one pixel per cycle when every row is
followed by at least two cycles of horizontal blanking, and every frame by at
least two further blanking lines of ``W + 2`` cycles.

Every quad takes one of 40 credits when the pixel or flush step that creates it
is taken, and the credit returns when the quad leaves the output FIFO. Pixels of
rows 0 and 1, and of columns 0 and 1 of every row, create no quad and need no
credit. ``in_ready`` is low in these cases:

* the next pixel would create a quad and no credit is free,
* during flush steps,
* while the core is in reset, and until it holds its configuration,
* while the engine is idle and disabled.

A credit freed by a transfer at one ``clk_core`` edge can be used by a flush
step at the next edge and by a pixel at the edge after that.

Pixel output
------------

A quad is transferred at a rising ``clk_core`` edge at which ``out_valid`` and
``out_ready`` are both high. ``out_valid`` comes from a register. Once
``out_valid`` is high, it stays high, and ``out_data``, ``out_sof`` and
``out_eol`` hold, until the transfer or until the core enters reset.
``out_ready`` drives only registers and may stay low for any time. The engine
then stops taking pixels once its credits are used, and no quad is lost.

Quad ``(r, c)`` covers output pixels ``(2r + sy, 2c + sx)``. Quads leave in
raster order, ``H`` quad rows of ``W`` quads. ``out_sof`` marks quad ``(0, 0)``
and ``out_eol`` the quads of column ``W - 1``. There is no end-of-frame flag,
and the sink counts quad rows.

======  =================
Bits    Output pixel
======  =================
9:0     ``(2r, 2c)``
19:10   ``(2r, 2c + 1)``
29:20   ``(2r + 1, 2c)``
39:30   ``(2r + 1, 2c + 1)``
======  =================

The nominal latency from a pixel transfer to the first offer of the quad it
creates is 37 ``clk_core`` cycles with an empty FIFO (6 to the window register,
30 to the FIFO write and 1 in the FIFO output register), so the quad can first
be transferred at the 37th rising edge after the pixel's. Sinks must not depend
on it.

Registers
---------

The registers are 32 bits wide and take word transfers only. Bits not listed
read as zero and ignore writes. Offsets 0x020 to 0x3FFF and 0x8000 to 0xFFFF are
unmapped.

======  ===================  ======  ==========
Offset  Register             Access  Reset
======  ===================  ======  ==========
0x000   ID                   RO      see below
0x004   CTRL                 RW      0x00000000
0x008   STATUS               RO      0x00000000
0x00C   IRQ_STATUS           W1C     0x00000000
0x010   IRQ_ENABLE           RW      0x00000000
0x014   FRAME_SIZE           RW      0x04380780
0x018   STRENGTH_THRESHOLD   RW      0x00000100
0x01C   COHERENCE_THRESHOLD  RW      0x00000040
0x4000  TABLE window         WO      none
======  ===================  ======  ==========

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 8 50

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ID
     - 31:0
     - ID
     - 0x5A4D0A00 or 0x5A4D0A01
     - identification, constant: 0x5A4D0A00 in the base function, 0x5A4D0A01
       in the bypass function
   * - CTRL
     - 0
     - ENABLE
     - 0
     - the engine may start frames, taken at frame start
   * - CTRL
     - 1
     - BYPASS
     - 0
     - bypass function only: every quad of the frame is the bilinear base
       alone, taken at frame start. Reads 0 and ignores writes in the base
       function
   * - STATUS
     - 0
     - CORE_READY
     - 0
     - the core is out of reset and holds a configuration
   * - STATUS
     - 1
     - BUSY
     - 0
     - a frame is in progress, from its first pixel until its last quad has been
       transferred
   * - IRQ_STATUS
     - 0
     - FRAME_DONE
     - 0
     - the last quad of a frame has been transferred on the output port
   * - IRQ_STATUS
     - 1
     - FRAME_ERROR
     - 0
     - a flag error was seen on the input (see Pixel input)
   * - IRQ_ENABLE
     - 1:0
     - ENABLE
     - 0
     - enables of the IRQ_STATUS bits of the same position
   * - FRAME_SIZE
     - 12:0
     - WIDTH
     - 1920
     - ``W`` as written, clamped to 8..4,096 at frame start
   * - FRAME_SIZE
     - 28:16
     - HEIGHT
     - 1080
     - ``H`` as written, clamped to 8..4,096 at frame start
   * - STRENGTH_THRESHOLD
     - 15:0
     - TS
     - 256
     - strength threshold of the classifier
   * - COHERENCE_THRESHOLD
     - 7:0
     - TC
     - 64
     - coherence threshold of the classifier, in units of 1/256

The engine exists in two functions. The base function is the frozen RTL and
makes revisions A0 and B0. The bypass function (revisions A1 and B1) is that RTL
with the change in ``eco/bypass.patch``. It adds CTRL.BYPASS and reports
0x5A4D0A01 in ID, so that firmware can tell whether BYPASS exists. Every other
register, port and timing is the same in both.

FRAME_SIZE reads back as written, so a value outside 8..4,096 is kept and only
the frame uses the clamped value. STATUS follows the core through synchronizers,
so a fabric reset does not change it. Its reset value is what it reads while the
core is in reset.

An IRQ_STATUS bit is set by its event whether or not it is enabled. Writing 1
clears it and writing 0 leaves it. A bit whose event arrives in the same cycle
as a write of 1 to it stays set. ``irq`` is high while any IRQ_STATUS bit and
its enable are both set. It follows a change of either register at the next
rising ``clk_fabric`` edge at the latest.

Events that meet in the crossing are merged, so a status bit does not count
them. An event that arrives while the previous event of its kind is still
crossing is delivered after it, and can set a bit again that firmware has just
cleared.

Configuration
-------------

CTRL, FRAME_SIZE and the two thresholds reach the core as one word. The fabric
copies the four registers whenever the crossing is idle, so a value written
once is held by the core within the crossing time below and stays there. A
frame uses the whole word as the core holds it when the frame's first pixel is
taken. The geometry and the enable apply from that pixel, the thresholds from
the frame's first item at the classifier, and BYPASS from the frame's first
item at the residual average. The items of the previous frame that are still
in the pipeline keep the previous thresholds and BYPASS. A write of BYPASS
during a frame therefore applies from the next frame on, and every quad of one
frame is either bypassed or not. The tiles keep running and the tables load
in the same way whatever BYPASS holds.

The crossing time is at most 16 ``clk_fabric`` cycles plus 16 ``clk_core``
cycles, about 55 ns at 400 MHz and 1.08 GHz. It bounds the time from the end of
a register write to the core holding the value, from a core event to its
IRQ_STATUS bit (two crossing times for an event that arrives while the previous
one of its kind is crossing), from a change in the core to STATUS, and from the
release of a fabric reset to the core holding the reset values.

Table window
------------

The table window at 0x4000 to 0x7FFF loads the 64-bit words of the lookup
tables. The address selects the bank in bits 13:11, the word in bits 10:3 and
the half in bit 2:

=========  ===================================================================
Half       Write
=========  ===================================================================
low (0)    bits 31:0 of the word, stored in the fabric
high (1)   bits 63:32 of the word, sent with the stored low half to bank and word
           of all four tiles
=========  ===================================================================

The stored low half is the last one written to any table address, and it stays
until the next low-half write. It has no reset. The high half takes its bank
and word from its own address. Words 250 to 255 of each bank can be written and
are never read by a lookup.

The high-half transfer completes with OKAY only when the word is in its bank in
all four tiles. Until then ``ahb_hreadyout`` is low, so the bus is held. The
wait lasts at most 16 ``clk_fabric`` plus 48 ``clk_core`` cycles, plus at most
``W + 2`` ``clk_core`` cycles for an empty pipeline slot, where ``W`` is that of
the widest frame in progress during the wait. A write that follows an ERROR
can take up to twice as long, because the core may still be completing the
abandoned word.

The high-half transfer gets ERROR without wait states when CORE_READY is low at
its data phase, and ERROR after its wait states when CORE_READY falls during
them. After an ERROR the word may or may not have been written to any of the
tiles, and firmware writes it again once CORE_READY is high.

AHB-Lite transfers
------------------

The slave takes an address phase at a rising ``clk_fabric`` edge at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY
transfers complete at once with OKAY and have no effect. Bursts are taken as a
sequence of single transfers. A write takes effect at the end of its data phase,
and a read returns the register as it stands in its data phase, so a read right
after a write to the same register returns the new value.

Every transfer completes in its first data-phase cycle with OKAY, except a
high-half table write and an ERROR. An ERROR takes two cycles, the first with
``ahb_hreadyout`` low and the second with it high, and ``ahb_hresp`` high in
both. An access that gets ERROR for its size or alignment changes nothing.

==================================================  ========================
Cause of ERROR                                      Response
==================================================  ========================
``ahb_hsize`` other than 32 bits                    first data-phase cycle
``ahb_haddr[1:0]`` not zero                         first data-phase cycle
high-half table write with CORE_READY low           first data-phase cycle
CORE_READY falls while a high-half write waits      when the fabric sees it
==================================================  ========================

Reads of the table window and of unmapped offsets return zero. Writes to ID,
STATUS and unmapped offsets are ignored. All of these complete with OKAY.

Resets
------

``rst_core_n`` passes through a three-stage synchronizer on ``clk_core`` at
assertion and at release, so the core enters and leaves reset at clock edges.
Transfers on both pixel ports stay valid until the synchronized reset asserts,
at most four ``clk_core`` edges after ``rst_core_n`` falls. From that edge
``in_ready`` and ``out_valid`` are low, and they change only just after rising
``clk_core`` edges, never between them. A pixel taken at one of the edges before
is lost with the pipeline, as is every quad not yet transferred. After the release the core leaves reset at most four edges
later and takes a fresh copy of the configuration within the crossing time, and
CORE_READY then rises. The minimum pulse and the sequencing are given in the
integration notes.

``rst_fabric_n`` is synchronous to ``clk_fabric`` and used directly. While it
is low the slave takes no transfer, ``ahb_hreadyout`` is high, ``ahb_hresp``
and ``irq`` are low, and no register changes. An address phase in the first
cycle in which ``rst_fabric_n`` is high is taken as normal, with every register
at its reset value.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Seen at
     - Core reset alone
     - Fabric reset alone
   * - pixel ports
     - ``in_ready`` and ``out_valid`` are low. The pipeline, credits, output
       FIFO and frame state are cleared, and quads not yet transferred are
       lost.
     - No effect. A frame in progress runs on.
   * - next frame
     - Once the core holds its configuration, the next frame must begin with
       ``in_sof``. Pixels of the abandoned frame are dropped with FRAME_ERROR.
     - The core keeps its configuration until the reset values reach it,
       within the crossing time after the release. A frame that starts before
       then uses the old configuration. After that, with ENABLE at 0, no new
       frame starts until firmware sets it again.
   * - registers
     - Unchanged. CORE_READY and BUSY read low.
     - Reset values, except the stored table low half.
   * - IRQ_STATUS
     - No FRAME_DONE for the abandoned frame. An event that was crossing may
       or may not arrive.
     - Cleared. An event that was crossing may set its bit after the reset. An
       event that occurs while the reset is held sets its bit after the
       release.
   * - waiting high-half write
     - ERROR. The word may or may not be written.
     - Abandoned with the bus. The word may or may not be written.
   * - AHB
     - Normal. High-half writes get ERROR while CORE_READY is low.
     - No transfers, then normal from the first cycle after the release.
   * - tables
     - Kept.
     - Kept.

Meeting requests
----------------

Where two requests meet on one address or resource the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - table write and lookup read of the same bank
     - They never meet. The write uses an empty pipeline slot, so every
       lookup reads either the whole old word or the whole new one. All four
       tiles take the word in the same slot. Which items of a running frame
       see the new word is not defined.
   * - table write and core reset
     - OKAY only when the word is in all four tiles. ERROR when the fabric sees
       the core in reset first, and the word may or may not be written.
   * - AHB transfer and fabric reset
     - No transfer is taken while the reset is low. A transfer whose address
       phase is in the first cycle after the release is performed.
   * - register write and a frame in flight
     - Takes effect at the next frame start, the thresholds and BYPASS from
       the first item of that frame. A write made less than the crossing time before a
       frame's first pixel applies to that frame or to the next one, and the
       order is free.
   * - two register writes and a frame start
     - Each frame sees the four registers as they stood at one ``clk_fabric``
       edge, so it can take the first write and not the second.
   * - register write and table write
     - The two crossings are independent. A register write issued before a
       table write can reach the core after the table word.
   * - write followed by read of the same register
     - The read returns the new value.
   * - W1C write and event on the same bit
     - The bit stays set.
   * - firmware clear and a merged event
     - A held event can set the bit again after the clear.
   * - read of the table window or an unmapped offset
     - Zero with OKAY.
   * - table low half and high half at different addresses
     - The high half is written with whatever low half was stored last.
   * - fabric reset between the two halves
     - The stored low half is kept, but firmware writes both halves again.
   * - pixel offered in the first cycle after a core reset
     - Not taken until the core holds its configuration with ENABLE set
       (CORE_READY high in STATUS). The source keeps it offered.
   * - quad offered when the core reset asserts
     - ``out_valid`` falls at the edge at which the core enters reset. A quad
       transferred at an earlier edge is valid.
