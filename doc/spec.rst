Zoom engine specification
=========================

The zoom engine is a LUT-based 2x detail-enhancement upscaler for the luma
plane of a camera ISP. It accepts one 10-bit pixel per core cycle and returns
one 2x2 quad of 10-bit output pixels per core cycle. Each quad is the bilinear
upsampling of the input plus a detail residual. The residual is read from a
three-dimensional lookup table indexed by three pixel differences of a 2x2
patch, in one of four texture classes. The patch is looked up in its four
90-degree rotations, and the four residual quads are turned back and averaged.

This document is the reference for the RTL, the reference model
(``model/zoom_model.py``), the testbench and the implementation scripts. The
port and register behaviour seen by a user is given in the interface
document. The governing documents are the statement of work of 2026-12-22
and the architecture plan with its design review; limits named "the
specification's" are those of the locked sign-off limit files.

Levels
------

=================  ==========================  ======  ================  ==========================
Level              Module                      Copies  Estimated cells   Macros
=================  ==========================  ======  ================  ==========================
top                ``zoom_top``                1       10,000 own        4 x ``fakeram7_2048x39``
classifier         ``classifier``              1       22,000            none
lookup tile        ``lut_tile``                4       22,000 each       8 x ``fakeram_256x64``
=================  ==========================  ======  ================  ==========================

The tiles are instantiated as ``u_tile0`` to ``u_tile3``, and tile ``k``
serves rotation ``k``. The classifier is ``u_classifier``. The package
``zoom_pkg`` holds the shared constants:

=====================  =======  ==================================================
Constant               Value    Meaning
=====================  =======  ==================================================
``WEIGHT_BITS``        6        interpolation weight width, 4 to 6
``FIFO_DEPTH``         40       output FIFO entries, and the initial credit count
``TILE_SCAN_CHAINS``   12       scan chains of one tile
``CLASS_SCAN_CHAINS``  12       scan chains of the classifier
``TOP_SCAN_CHAINS``    20       scan chains of the top's own flip-flops
=====================  =======  ==================================================

The top-level scan ports are ``scan_in[79:0]`` and ``scan_out[79:0]``. Bits
11:0 belong to ``u_tile0``, 23:12 to ``u_tile1``, 35:24 to ``u_tile2``, 47:36
to ``u_tile3``, 59:48 to ``u_classifier`` and 79:60 to the top. The top's
own 5,200 flip-flops need at least 18 chains of 300, one of them for the
fabric domain, and 20 leave a margin. In the RTL
every ``scan_out`` bit is driven low. Scan flip-flops and chains are added
by the implementation flow.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``bank_sram`` (256x64), ``lb_sram`` (2048x39), ``clock_gate`` and
``sync_cell``. ``clock_gate`` instantiates the kit's ``ICGx1_ASAP7_75t_R``
with its test enable tied to ``scan_en``. ``sync_cell`` is two flip-flops in
series with no reset. Both SRAMs read and write on the rising clock edge when
``ce_in`` is high. The read word appears on ``rd_out`` in the following cycle
only, so it is captured in that cycle. A write replaces the addressed word.
The project's simulation models of the two SRAMs (``sim/``) write exactly; the
kit's model ORs the new word into the old one.

Functions and revisions
-----------------------

The design has two functions. The base function is the RTL in ``rtl/``, as
frozen at commit 8346076. The bypass function adds the BYPASS control of the
residual (see Registers and Ensemble average). It is the change
``eco/bypass.patch``, whose request and reason are given in ``eco/bypass.rst``,
applied by ``make bypass-sources`` to a copy of ``rtl/`` and ``tb/`` under
``build/eco/bypass/``. Each function has its own design description,
``designs/zoom_top.json`` and ``designs/zoom_top_bypass.json``, the second
reading the patched copy. The partitions are the same in both.

==========  ========  ==========  ==========================================
Revision    Function  Core clock  Made from
==========  ========  ==========  ==========================================
A0          base      1.08 GHz    the layout flow, with spare cells
B0          base      1.125 GHz   timing ECO on the routed A0
A1          bypass    1.08 GHz    metal-only ECO on the routed A0
B1          bypass    1.125 GHz   the same metal-only ECO on the routed B0
C0          bypass    1.2 GHz     the layout flow at every level, on the
                                  outlines, pins and grid of A0
==========  ========  ==========  ==========================================

A1 and B1 keep every cell of their base revision in its place and change
wiring only, using the spare cells described under Spare cells. C0 is a
full-layer revision. Its partitions are laid out afresh from the frozen RTL,
and its top from the bypass function, so its register map is that of A1 and
B1.

Image geometry and windows
--------------------------

A frame has width ``W`` and height ``H``, both 8 to 4,096, taken from the
FRAME_SIZE register at frame start. ``P(y, x)`` is the input pixel in row
``y`` and column ``x``. Every input pixel ``(r, c)`` produces one item and one
output quad, and items are produced in raster order.

The 5x5 window of item ``(r, c)`` is::

    w(dy, dx) = P(clamp(r + dy, 0, H - 1), clamp(c + dx, 0, W - 1)),   dy, dx = -2..2

so borders are replicated. Item ``(r, c)`` is created when input pixel
``(r + 2, c + 2)`` reaches the window, or by a flush step where that pixel
does not exist.

Output quad and base image
--------------------------

The quad of item ``(r, c)`` covers output pixels ``(2r + sy, 2c + sx)`` for
``sy, sx`` in 0..1. In ``out_data``, bits 9:0 hold ``(sy, sx) = (0, 0)``,
19:10 hold ``(0, 1)``, 29:20 hold ``(1, 0)`` and 39:30 hold ``(1, 1)``.

The base value of sub-position ``(sy, sx)`` uses the 2x2 input neighbourhood
toward it, with ``ey = 2sy - 1`` and ``ex = 2sx - 1``::

    base = (9 w(0,0) + 3 w(0,ex) + 3 w(ey,0) + w(ey,ex) + 8) >> 4

The output pixel is ``clamp(base + resid, 0, 1023)``, where ``resid`` is the
ensemble residual of that sub-position defined below.

Rotations and patch differences
-------------------------------

Rotation ``k`` (0 to 3) turns the window by ``k`` quarter turns
counter-clockwise. Its offset map is::

    T0(dy, dx) = ( dy,  dx)      T1(dy, dx) = ( dx, -dy)
    T2(dy, dx) = (-dy, -dx)      T3(dy, dx) = (-dx,  dy)

The patch of rotation ``k`` is ``p0 = w(Tk(0,0))``, ``p1 = w(Tk(0,1))``,
``p2 = w(Tk(1,0))`` and ``p3 = w(Tk(1,1))``. Its three differences are
``d1 = p1 - p0``, ``d2 = p2 - p0`` and ``d3 = p3 - p0``, each a signed
11-bit value from -1023 to 1023. ``d1`` indexes the x axis of the table,
``d2`` the y axis and ``d3`` the z axis.

The tile returns a residual quad in the rotated frame. Its sub-position
``(sy, sx)`` lands on the original sub-position::

    k = 0: (sy, sx)        k = 1: (sx, 1 - sy)
    k = 2: (1 - sy, 1 - sx) k = 3: (1 - sx, sy)

Quantization and table layout
-----------------------------

With ``WB = WEIGHT_BITS`` and ``S = 2^WB``, each difference gives
``u = d + 1024`` (1 to 2047), a cell index ``i = u[10:8]`` (0 to 7) and a
weight ``f = u[7:8-WB]``. The nine nodes per axis lie at ``u = 0, 256, ...,
2048``, so the cell spans nodes ``i`` and ``i + 1``.

The table holds, for each class and each node ``(a, b, c)`` with ``a, b, c``
in 0..8, a quad of four signed 8-bit residuals. Byte ``q`` of a 32-bit quad
word (bits ``8q+7:8q``) is sub-position ``(sy, sx) = (q >> 1, q & 1)`` of the
rotated frame. Node ``(a, b, c)`` of class ``cls`` lies in

* bank ``{a[0], b[0], c[0]}`` (0 to 7),
* word ``2 * (25 * (a >> 1) + 5 * (b >> 1) + (c >> 1)) + cls[1]`` (0 to 249),
* bits 63:32 of that word when ``cls[0]`` is 1, bits 31:0 otherwise.

Words 250 to 255 are not used. The eight corners of a cell have eight
different parity triples, so one lookup reads each bank exactly once.

Trilinear interpolation
-----------------------

For a lookup with indices ``(i, j, k)``, weights ``(fx, fy, fz)`` and
residual byte ``q``, let ``v(a, b, c)`` be the signed byte of node
``(a, b, c)``. The interpolation runs x, then y, then z, exactly::

    t(b', c') = v(i, j+b', k+c') * (S - fx) + v(i+1, j+b', k+c') * fx
    p(c')     = t(0, c') * (S - fy) + t(1, c') * fy
    s         = p(0) * (S - fz) + p(1) * fz
    res       = s >>> (3 * WB - 2)

``>>>`` is an arithmetic shift (rounding toward minus infinity). ``res`` is
a signed 10-bit value from -512 to 508 in units of a quarter output step.
Because the lower node of a pair lies in the odd bank when its cell index is
odd, the tile swaps each bank pair by ``i[0]``, ``j[0]`` and ``k[0]`` before
interpolating. The tile's output ``res_data`` holds the four ``res`` values
in the rotated quad order, sub-position ``(0, 0)`` in bits 9:0.

Ensemble average
----------------

For each original sub-position the top adds the four de-rotated ``res``
values (a signed 12-bit sum, -2048 to 2032) and forms::

    resid = (sum + 8) >>> 4

a signed value from -128 to 127 in output steps. In the bypass function,
``resid`` is zero for every item of a frame that was started with BYPASS set.
The averaging register then takes zero in place of the rounded sum, so the
quad is the base image alone.

Classifier
----------

The classifier grades the window of each item into one of four classes.
Over the inner 3x3 positions ``(py, px)``, ``py, px = -1..1``::

    gx = w(py, px + 1) - w(py, px - 1)
    gy = w(py + 1, px) - w(py - 1, px)

The weights are ``[1 2 1]`` times ``[1 2 1]``, 4 at the centre. The
structure tensor sums are::

    A = sum(wt * gx * gx) >> 8          (0 to 65,408)
    B = sum(wt * gx * gy) >>> 8         (-65,409 to 65,408)
    C = sum(wt * gy * gy) >> 8          (0 to 65,408)

With the strength threshold ``TS`` (16 bits) and the coherence threshold
``TC`` (8 bits, the fraction ``TC / 256``)::

    s = A + C
    D = (A - C)^2 + 4 B^2
    e = 2 TS - s
    strong   = (e < 0) or (D > e^2)
    m = (TC * s) >> 8
    coherent = D > m^2
    class = {strong, coherent}

The formulas define the class, and the ratios describe it approximately.
``strong`` means that the larger eigenvalue ``(s + sqrt(D)) / 2`` exceeds
``TS``, and ``coherent`` that ``sqrt(D) / s`` exceeds ``TC / 256``. Because
``m`` is rounded down, ``coherent`` also holds where
``floor(TC s / 256) < sqrt(D) <= TC s / 256``. The class is the same for all
four rotations, so one classifier serves all tiles.

The classifier keeps its own copy of the window. The top sends it each new
column (``col_data``, five pixels with the window's top row in bits 9:0) with
a shift strobe ``col_valid``, a flag ``col_first`` on the first column of a
row, a flag ``col_item`` when the shift creates an item, and the item's frame
bit ``col_frame``. On ``col_first`` all five window columns load the new
column. During the horizontal flush the top repeats the last column. The
classifier's window therefore always equals the top's.

The thresholds reach the classifier on ``cfg_strength`` and
``cfg_coherence``. The grading stage holds its own copy and reloads it from
those ports when an item arrives whose frame bit differs from that of the
previous item, so the last items of a frame keep the old thresholds.

Pipeline
--------

The window register is stage 0, the averaging register stage 28. Every
partition port is registered inside the partition, and every path between a
partition and the top crosses a top-level register placed near the
partition. The number of stages from the window register to the averaging
register is exactly 28 and is a requirement.

=======  ==========  ===============================================================
Stage    Unit        Work
=======  ==========  ===============================================================
-2       top         column register toward the classifier
-1       classifier  column input register
0        top, cls    window registers
1        top         neighbour differences of the four rotations, base row sums
2        top         difference fan-out registers near each tile, base image
3        tile        difference input register
4        tile        quantization to index and weight
5        tile        node words and bank pair order
6-12     tile        address and weight delay
1-11     classifier  gradients, tensor products, sums, discriminant terms, grading
12       top         class register near the tiles
13       tile        class input register
14       tile        bank address register (node word and class bit 1), SRAM read
15       tile        SRAM output
16       tile        capture register beside each bank
17       tile        class half select, x pair order by ``i[0]``
18-19    tile        x interpolation
20-21    tile        y pair order by ``j[0]``, y interpolation
22-23    tile        z pair order by ``k[0]``, z interpolation, residual output at 23
24       top         residual input register
25       top         de-rotation
26       top         pair sums
27       top         ensemble sum
28       top         averaging register
29       top         residual add and clip
30       top         output FIFO write
=======  ==========  ===============================================================

The base image is formed at stages 1 and 2 and delayed to stage 29. The
class register near each tile (stage 12) takes the classifier's output
register directly, because the fixed offset of ten cycles between differences
and class leaves no stage for a register near the classifier. That path runs
from the classifier to the farthest tile and is the longest wire of the top.

Flow control
------------

The pipeline from the window onward never stalls. Every item takes one
credit when its pixel is accepted, or when its flush step starts, and the
credit returns when the output FIFO releases the item's quad. The credit
counter starts at ``FIFO_DEPTH``. A pixel that creates no item (rows 0 and 1,
columns 0 and 1) needs no credit. ``in_ready`` is low whenever the next pixel
would create an item and no credit is free, during flush steps, while the
core is in reset, and while the engine is idle and disabled.

``FIFO_DEPTH`` covers the loop from credit use to credit return: acceptance
to the window (6 cycles), window to FIFO write (30), the transfer to the sink
(1), credit return (1) and the ``in_ready`` register (1), 39 cycles in all.
The FIFO has 39 entries plus its output register, which is loaded directly at
stage 30 when the FIFO is empty.
So with ``out_ready`` high the stream runs at one pixel per cycle.

``in_ready`` and ``out_valid`` are register outputs, gated low by the
core's synchronized reset. ``out_ready`` drives only registers.

Frames
------

The engine is idle after reset. While idle and enabled (CTRL.ENABLE as last
received from the fabric), it accepts pixels. An accepted pixel with
``in_sof`` starts a frame. It latches ``W``, ``H`` (each clamped to 8..4,096),
the enable, the two class thresholds and, in the bypass function, BYPASS, and
toggles the frame bit. The classifier is fed from the latched thresholds. The
averaging stage takes the latched BYPASS when the frame's first item (the one
with ``sof``) reaches it, and keeps it for the rest of the frame, so the last
items of the previous frame keep their own. An accepted pixel without
``in_sof`` while idle is dropped and sets FRAME_ERROR.

Within a frame the engine follows the latched geometry. ``in_sof`` on any
pixel but the first, ``in_eol`` on a pixel whose column is not ``W - 1``, and
a missing ``in_eol`` on column ``W - 1`` each set FRAME_ERROR. The pixel is
still used at its geometric place.

After the last pixel of each row from row 2 onward, two horizontal flush steps
create items ``(r, W - 2)`` and ``(r, W - 1)``, with ``in_ready`` low. After
the last row, two flush rows create the items of rows ``H - 2`` and ``H - 1``
from the line buffers alone, each followed by its two horizontal flush steps.
The frame then ends and the engine is idle again. Horizontal blanking of at
least two cycles and vertical blanking of at least two lines of ``W + 2``
cycles therefore keep the input at one pixel per cycle.

Each item carries its frame bit and the flags ``sof`` (item (0, 0)), ``eol``
(column ``W - 1``) and ``eof`` (the last item). ``out_sof`` and ``out_eol``
come from those flags. FRAME_DONE is raised when the quad with ``eof`` is
transferred on the output port.

Line buffers
------------

The four line buffers hold the four rows above the current input row. Buffer
``y mod 4`` holds row ``y`` once it is written. Word ``x / 3`` holds columns
``3(x/3)`` to ``3(x/3) + 2`` in bits 9:0, 19:10 and 29:20, and bits 38:30 are
written as zero. For each group of three columns every buffer is read once
and the buffer of row ``y - 4`` is written once with row ``y``, so one cycle
in three is free. The column of input pixel ``(y, x)`` is rows ``y - 4`` to
``y``, each clamped to ``0..H - 1``. When ``W`` leaves one column in the last
group, that group's write would meet its read in one cycle on the same buffer,
so the write moves to the first horizontal flush step. Rows 0 and 1 read no
line buffer and send no column to the classifier, and row 2 starts with
``col_first``.

Table load
----------

Firmware writes a table word as two 32-bit halves into the table window. The
low half is held in the fabric domain, and the high half sends the 64-bit word
and its bank and word address across to the core domain. The top passes the
word to each tile over its 16-bit table port in four beats (``tbl_load`` with
``tbl_beat``, beat 0 being bits 15:0), then issues ``tbl_write`` with
``tbl_addr = {bank, word}`` in a cycle in which ``diff_valid`` is low. The
write travels down the tile's pipeline in that empty slot and is performed at
stage 14, so a write never meets a lookup read. The tile keeps the assembled word and address from
``tbl_write`` until the write's stage-14 edge, 12 cycles later, so the next
beat may come no earlier than that. The same word is written to
the same bank and word of all four tiles, in the same pipeline slot.

The core acknowledges the word only after the write has passed stage 14 of
all four tiles. The AHB transfer of the high half is held with wait states
until then, and completes with OKAY. If the fabric sees the core in reset
before the acknowledge, the transfer completes with ERROR, and the word may
or may not have been written. If the request is withdrawn (ERROR or a fabric
reset) while the core still holds the word, the core completes that write but
does not acknowledge it, so a stale acknowledge never completes the next
transfer. A write during a frame lands between two items;
which items see the old word is not defined. The tables are not touched by
any reset.

Top-level ports
---------------

==================  ===  =====  ===========  ==========================================
Port                Dir  Width  Clock        Meaning
==================  ===  =====  ===========  ==========================================
``clk_core``        in   1                   core clock
``rst_core_n``      in   1      async        core reset, active low
``clk_fabric``      in   1                   AHB clock
``rst_fabric_n``    in   1      clk_fabric   AHB reset, active low, synchronous
``in_data``         in   10     clk_core     input pixel
``in_valid``        in   1      clk_core     pixel present
``in_sof``          in   1      clk_core     first pixel of a frame
``in_eol``          in   1      clk_core     last pixel of a row
``in_ready``        out  1      clk_core     pixel accepted when high with ``in_valid``
``out_data``        out  40     clk_core     output quad
``out_valid``       out  1      clk_core     quad present
``out_sof``         out  1      clk_core     first quad of a frame
``out_eol``         out  1      clk_core     last quad of a quad row
``out_ready``       in   1      clk_core     quad taken when high with ``out_valid``
``ahb_hsel``        in   1      clk_fabric   AHB-Lite slave select
``ahb_haddr``       in   16     clk_fabric   address
``ahb_htrans``      in   2      clk_fabric   transfer type
``ahb_hwrite``      in   1      clk_fabric   write
``ahb_hsize``       in   3      clk_fabric   size
``ahb_hburst``      in   3      clk_fabric   burst (not used)
``ahb_hprot``       in   4      clk_fabric   protection (not used)
``ahb_hwdata``      in   32     clk_fabric   write data
``ahb_hready``      in   1      clk_fabric   previous transfer done
``ahb_hrdata``      out  32     clk_fabric   read data
``ahb_hreadyout``   out  1      clk_fabric   this slave's transfer done
``ahb_hresp``       out  1      clk_fabric   ERROR when high
``irq``             out  1      clk_fabric   interrupt, level, active high
``scan_en``         in   1      both         scan enable
``test_mode``       in   1      both         test mode, bypasses the reset synchronizer
``scan_in``         in   80     both         scan chain inputs
``scan_out``        out  80     both         scan chain outputs
==================  ===  =====  ===========  ==========================================

A transfer on the pixel ports takes place at a rising ``clk_core`` edge when
valid and ready are both high. Once ``out_valid`` is high, it stays high, and
``out_data``, ``out_sof`` and ``out_eol`` hold, until the transfer or until the
core enters reset.

Registers
---------

The registers are 32 bits wide and take word accesses only. Bits not listed
read as zero and ignore writes.

======  ===================  ======  ===========  ==================================================
Offset  Name                 Access  Reset        Fields
======  ===================  ======  ===========  ==================================================
0x000   ID                   RO      see text     identification
0x004   CTRL                 RW      0x00000000   [0] ENABLE, [1] BYPASS, sampled at frame start
0x008   STATUS               RO      0x00000000   [0] CORE_READY, [1] BUSY (frame in progress)
0x00C   IRQ_STATUS           W1C     0x00000000   [0] FRAME_DONE, [1] FRAME_ERROR
0x010   IRQ_ENABLE           RW      0x00000000   [1:0] enables of IRQ_STATUS bits
0x014   FRAME_SIZE           RW      0x04380780   [12:0] WIDTH, [28:16] HEIGHT
0x018   STRENGTH_THRESHOLD   RW      0x00000100   [15:0] TS
0x01C   COHERENCE_THRESHOLD  RW      0x00000040   [7:0] TC
0x4000  TABLE window         WO      none         bank [13:11], word [10:3], half [2]
======  ===================  ======  ===========  ==================================================

ID reads 0x5A4D0A00 in the base function and 0x5A4D0A01 in the bypass
function. CTRL.BYPASS exists only in the bypass function. In the base function
it reads 0 and ignores writes.

``irq`` is high while any IRQ_STATUS bit and its enable are both set. A
status bit set by an event in the same cycle as a write of one to it stays
set. FRAME_SIZE is stored as written and clamped to 8..4,096 at frame start.
CORE_READY is high while the core is out of reset and has received its
configuration. Accesses that are not 32 bits wide or not word aligned get
an ERROR response and change nothing. Reads of the table window and of
unmapped offsets return zero, writes to read-only and unmapped offsets are
ignored, and both complete with OKAY. A write of a table low half
(address bit 2 clear) is stored, and a write of the high half sends the word
with the stored low half. The high-half transfer is extended with wait
states as described under table load, and gets ERROR at once if CORE_READY
is low.

Clocks and resets
-----------------

===============  ====================================================  ==============
Clock            Functional                                            Scan shift
===============  ====================================================  ==============
``clk_core``     1.08 GHz in A0 (0.9259 ns), 1.125 GHz in B0 (0.8889)   100 MHz
                 and 1.2 GHz in C0 (0.8333)
``clk_fabric``   400 MHz (2.5 ns), asynchronous to ``clk_core``        100 MHz
===============  ====================================================  ==============

The modes are ``func`` (``scan_en`` and ``test_mode`` 0) and ``shift``
(both 1). The RTL is pipelined for the B0 period. C0 reaches 1.2 GHz with the
same 28 stages, by placement, sizing and SLVT cells alone.

In ``func`` every scan flip-flop takes its D input, so the scan inputs reach no
register. C0's top constrains setup from the scan inputs as false in
``func`` (``constraints/zoom_top_c0.sdc``), and keeps their hold check. The
sign-off's equivalence check, with ``scan_en`` at 0, finds the routed netlist
equal to the RTL, which has no scan ports.

``rst_core_n`` is active low. Both its assertion and its release pass through
a ``sync_cell`` followed by one more flip-flop on ``clk_core``, so the core enters and
leaves reset on clock edges, and ``rst_core_n`` must be low for at least four
``clk_core`` cycles with the clock running. ``test_mode`` bypasses the chain.
The synchronized reset gates ``in_ready`` and ``out_valid`` low from the edge
after which the core is in reset. The top passes it to each partition as a
registered synchronous reset ``rst_n``. No flip-flop has an asynchronous
reset. A core reset clears the pipeline, the credits, the output FIFO, the
frame state and the held configuration. After it the core takes a fresh
configuration from the fabric before it accepts a pixel. A configuration
request that is already up when the reset ends carries a word copied before
the reset, so the core acknowledges it without taking it and waits for the
next one.

``rst_fabric_n`` is the AHB-Lite reset, asserted and released synchronously
to ``clk_fabric`` by the system, and is used without a synchronizer. It
returns the registers to their reset values and drops any open request. The
registers that hold a word under an open handshake, and the stored table low
half with its address, have no reset, and none of them loads while the reset
is low. A fabric reset does not disturb a frame in progress. The core keeps
its configuration until the reset values reach it, within the crossing time
after the release, and a frame that starts before then uses the old
configuration.

Clock-domain crossings
----------------------

================  ============  ========================================================
Crossing          Direction     Scheme
================  ============  ========================================================
configuration     fabric->core  held word, four-phase request and acknowledge
table word        fabric->core  held word, four-phase request and acknowledge
FRAME_DONE        core->fabric  level request and acknowledge per event
FRAME_ERROR       core->fabric  level request and acknowledge per event
core ready        core->fabric  synchronized level
core busy         core->fabric  synchronized level
================  ============  ========================================================

The configuration handshake runs continuously. Whenever it is idle the
fabric side copies CTRL, FRAME_SIZE and the two thresholds into the held
word and raises its request. The core synchronizes the request, copies the
word and raises its acknowledge, and both return to idle in turn. A reset of
either side returns its half to idle. An event that occurs while an earlier
event of the same kind is still crossing is held and crosses once the pair is
idle again. Further events of that kind in the meantime are merged with the
held one. Every
synchronizer is a ``sync_cell``, and every crossing path is bounded by
``set_max_delay`` of one core period.

Scan and clock gating
---------------------

Clock gates are placed per pipeline stage group and enabled by the stage's
valid bits, so clocks stop in blanking. Their test enable is ``scan_en``.
Scan chains hold at most 300 flip-flops, never mix clock domains, and all
chains of all levels reach top-level ports.

Partition ports
---------------

``lut_tile``:

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
``clk_core``       in   1      core clock
``rst_n``          in   1      synchronous reset, active low
``scan_en``        in   1      scan enable, clock gate test enable
``scan_in``        in   12     scan chain inputs
``scan_out``       out  12     scan chain outputs (low in the RTL)
``diff_valid``     in   1      an item is present (stage 2)
``diff_data``      in   33     ``{d3, d2, d1}``, 11-bit two's complement each
``class_data``     in   2      the item's class, 10 cycles after its differences
``tbl_load``       in   1      a table beat is present
``tbl_beat``       in   2      beat index, 0 for bits 15:0
``tbl_data``       in   16     beat data
``tbl_write``      in   1      write the assembled word; only with ``diff_valid`` low
``tbl_addr``       in   11     ``{bank[2:0], word[7:0]}`` of the write
``res_valid``      out  1      residual quad present (stage 23)
``res_data``       out  40     four signed 10-bit residuals, rotated quad order
=================  ===  =====  =================================================

``classifier``:

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
``clk_core``       in   1      core clock
``rst_n``          in   1      synchronous reset, active low
``scan_en``        in   1      scan enable, clock gate test enable
``scan_in``        in   12     scan chain inputs
``scan_out``       out  12     scan chain outputs (low in the RTL)
``col_valid``      in   1      shift a column into the window
``col_first``      in   1      first column of a row: fill the window with it
``col_item``       in   1      this shift creates an item
``col_frame``      in   1      frame bit of the item
``col_data``       in   50     five pixels, window row -2 in bits 9:0
``cfg_strength``   in   16     strength threshold TS
``cfg_coherence``  in   8      coherence threshold TC
``class_valid``    out  1      class present (stage 11)
``class_data``     out  2      ``{strong, coherent}``
=================  ===  =====  =================================================

Partition port budgets
----------------------

A partition's inputs are launched by a top-level register near it, and its
outputs are captured by one. The path crosses at most the channel (12 um)
and a buffer or two on each side. Each side gets 40% of the core period as
the other side's delay: ``set_input_delay`` and ``set_output_delay`` of 40%
of the period on every partition port, which leaves each side 60% for its own
part of the path and 20% of slack for the wires between them.

Floorplan
---------

The keep-out for the process monitor is 40 x 40 um, centred at 35% of the
width from the west edge and 40% of the height from the south edge. It lies
in the middle of a 2x2 cluster of tiles. Each tile reserves its inner corner
(16 x 16 um, a quarter of the keep-out less half of an 8 um channel) as a
placement blockage and a routing blockage on M1 to M4 with no supply rails,
and the copies are placed R0
(south-west), MY (south-east), MX (north-west) and R180 (north-east). The
classifier lies north of the cluster, the line buffers stand at the east
side with their pins facing the window logic, and the top logic fills the
east part of the core. A south strip of about 12 um under the cluster holds
the top-level registers of the south tiles.

The pixel input pins lie on the west edge beside the classifier, so the
pixel input stage (``u_input``) is placed in a region 40 um wide in the
corner west of the classifier, next to its pins. Its input paths have 60% of
the period, while its outputs toward the line buffers and the window have a
whole period for the wire along the north strip.

The residuals of the four tiles leave from their south and north edges and
would meet in the keep-out. The ensemble sum (``u_residual``) is therefore
placed in a region 12 x 64 um against the cluster's east face, under the line
buffers, on the way to the output stage. Its inputs have a whole period from
the residual input registers beside the tiles. The channel between the west
and east tiles is 11.9 um wide, the most that the channel limit allows on the
placement grid, and carries the top's wires between the south strip and the
channel under the classifier. The channel between the south and north tiles
is 8.1 um wide.

Over a partition the top can route only on M7, which is vertical, and of the
layers allowed over the keep-out only M6 runs horizontally. So the tile's
signal pins lie on the south edge of its own layout. Mirrored, the R0 and MY
copies face the south strip and the MX and R180 copies face the channel
under the classifier, and no top-level bus crosses the keep-out.

Sizes, estimated before synthesis:

============  ===========================================================  ==============
Item          Derivation                                                   Size
============  ===========================================================  ==============
tile          8 banks of 16.72 x 42 um plus cells at 52% of the rest       about 110 x 110
classifier    cells at 58%                                                 about 110 x 50
line buffer   ``fakeram7_2048x39``                                         20.33 x 166.6
die           0.4 H holds half the cluster and the south strip,
              0.6 H half the cluster, the channel, the classifier and a
              margin; width 1.2 H                                          about 378 x 315
============  ===========================================================  ==============

The outline is fixed at RTL freeze from the measured cell areas at 381.456 x
294.3 um (aspect 1.296), with the tiles at 109.296 x 100.44 um and the
classifier at 91.152 x 42.66 um. The partitions route on M1 to M6 and carry their supply pins on M6. The top
routes signals on M1 to M7 and builds its grid on M7 to M9.

Spare cells
-----------

Every level carries spare cells in its base layers, so that a functional
change after the base masks are fixed can be made in metal alone. The mix
follows the changes that each level can expect:

* a register bit with a load enable, which takes a flip-flop, a select and
  a decode gate,
* an enable, a select or an inversion on a few control signals,
* a bus-wide enable or select on a data word, which takes one two-input gate
  per bit,
* a timing repair of a patched net, which takes a buffer of one of two drive
  strengths.

The spares come in two cluster kinds. A logic cluster serves the first two
kinds and a timing repair. A bus cluster serves one bus-wide change of up to
16 bits, or half of the 32-bit average word, with the control that drives it.

=====================  =============  ===========
Cell                   Logic cluster  Bus cluster
=====================  =============  ===========
``SDFHx1`` (R)         1              1
``NAND2x1`` (R)        2              4
``NOR2x1`` (R)         2              4
``AND2x2`` (R)         2              16
``OR2x2`` (R)          2              0
``AO22x1`` (R)         2              2
``XOR2x1`` (R)         1              0
``INVx1`` (R)          2              3
``BUFx2`` (R)          1              1
``BUFx4`` (L)          1              1
Spare cells            16             32
``TIELOx1`` (R)        2              4
=====================  =============  ===========

A register bit with a load enable and a synchronous reset takes a NOR2, an
AO22 and an AND2 besides its flip-flop, and an inverter where its true value
is read, since the scan flip-flop has only an inverted output and no reset
pin. The logic cluster therefore holds two AO22 and two OR2. The bus cluster
has its own flip-flop, so that a per-frame control of its bus need not come
from another cluster. The flip-flop is a scan flip-flop, so that a flip-flop
taken into use can join a scan chain by wiring alone. Only the kit's R and L
flavours are used, which leaves the SLVT share untouched.

Logic clusters stand on a grid over the placement area wherever no macro,
partition or blockage lies, and beside the units likeliest to change:

==============  =================================================  ========  =======  ======  =====
Level           Beside                                             Grid      Logic    Bus     Spare
==============  =================================================  ========  =======  ======  =====
``lut_tile``    difference input register, table word register     6 x 4     13       0       208
``classifier``  grading stage (2), class output register (2)       4 x 2     12       0       192
``zoom_top``    register file (2), core link, pixel input stage,   5 x 4     12       3       288
                ensemble sum (2 bus), output stage (bus)
==============  =================================================  ========  =======  ======  =====

That is 1.3% of the placed cells of the tile and of the top and 1.5% of the
classifier's. Each cluster stands where the flow finds the unit's cells by
name after global placement, and is legalized with the rest. In C0 the
clusters go in after detailed placement and its timing repair instead, and
are legalized with every other cell held in place, so that they cannot move
the placement that timing chose. A grid cluster then stands at the least
crowded point of its grid cell, by the cell area within 10 um, rather than at
the cell's centre. A cluster whose
centre falls in a channel between two partitions (at most 12 um wide) is moved
to the nearer free end of that channel, because the channels carry the
partitions' buses, and no cluster overlaps one placed before it. The top's
register file lies partly in the channel between the two south tiles, so its
clusters stand in the south strip at the channel's end. Every spare input is tied low through a tie cell
of its own cluster, each tie cell driving at most eight cells, and every
output is open. The flip-flop's clock is tied low, so it is no clock sink,
and it stays out of the scan chains. Timing repair, resizing and the clock
tree leave the spares alone.

A change that takes a spare flip-flop connects its clock to the nearest leaf
of the clock tree that clocks the register it stands for, and links it into
the nearest chain of its clock domain with room under the 300-flop limit.
New paths can get no hold buffer, so a change is checked for hold on the
routed layout and uses a spare buffer where a path is short.

Power
-----

The static drop limit of 3% of the supply per rail is shared between the
levels, whose drops add: 1% inside a partition and 2% at the top. Each SRAM
counts 1.5 mW at full rate.

Cell mix
--------

SLVT cells are at most 32% of the cells at every level in every revision.
A0 is closed with at most 15% SLVT, to leave room for the B0 timing ECO. C0
synthesizes to R and L cells alone, and its layout repairs may swap in SLVT
cells on the paths that miss.
