Test plan
=========

The zoom engine is verified at the top level by one self-checking testbench,
``tb/tb_zoom.sv``, written from the specification and the interface document
by someone other than the RTL's author. It drives both pixel streams and the
AHB-Lite port, compares every output quad and flag with the reference model,
and checks the port and register rules of the interface document as it goes.
The testbench has eleven tests of the base function, selected by
``+test=NAME``, and ``designs/zoom_top.json`` runs each of them alone.
``+then=NAME`` adds a second test to the run, which starts after the first
has ended. It reads its own case file, asserts both resets and loads its table
as the start of a run does. The run ends with ``BENCH PASS`` only when both
tests pass, and ``BENCH FAIL`` names the test that the errors came from.
The bypass function's testbench is ``tb/`` with ``eco/bypass.patch`` applied,
in the same patched copy under ``build/eco/bypass/`` as its RTL. The patch
sets the expected ID to 0x5A4D0A01 and makes BYPASS a writable bit of CTRL,
and adds the tests ``test=bypass`` and ``test=bypass_reset``, so the bypass
function has thirteen tests. Sign-off allows a bench at most twelve runs, so
``designs/zoom_top_bypass.json`` runs ``test=table_low_reset`` after
``test=table_reset`` in one run (``+test=table_reset +then=table_low_reset``)
and has twelve runs. The testbench ends a run with ``BENCH FAIL`` when
``+test`` or ``+then`` names a test that it does not know.
The partitions have no bench of their own. Their sign-off checks use the ten
base runs other than ``test=table_low_reset``, with the partition in place as
``u_tile0`` or ``u_classifier``, so a partition is seen only through the
top-level ports.

Reference model and cases
-------------------------

``model/zoom_model.py`` computes the output of a frame from its pixels, its
configuration and the table contents, bit for bit as the specification defines
it. It covers the replicated borders, the base image, the four rotations and
their differences, quantization with ``WEIGHT_BITS``, trilinear interpolation,
the ensemble average, the classifier and the clip, and gives ``out_sof`` and
``out_eol`` for every quad. A frame started with BYPASS set takes a residual
of zero, so its quads are the base image. The model has no notion of time, so
the testbench checks values and order while the timing rules are checked by the
testbench itself.
For the case generator the model can also add one to a single y interpolation
result, to find items on which such an error is seen.

``model/make_cases.py`` generates the cases in ``tests/cases/``. Each case holds
a configuration, a table image, input frames and the expected quads, or a
checksum per row for the widest frames. Word 11 of a frame record holds the
frame's BYPASS, which is zero in the cases of the base runs. The generated
files are committed with the generator. Between them the cases reach:

* every cell index on each axis, odd and even, with weights 0 and ``S - 1``,
* all four classes, and differences of -1023 and 1023,
* the image borders, including the first two columns and rows,
* widths and heights of 8 and 4,096, and FRAME_SIZE values outside that range,
* back-to-back frames whose size and thresholds differ,
* rounding blocks, whose centre item changes its quad when one y interpolator
  output of one tile comes out one higher, for every tile, residual lane, z
  node parity and value of the two low y weight bits (128 blocks),
* strength boundary frames, whose block centres have ``B = C = 0`` and so
  ``D = A^2``, graded with ``TS = A`` (``D = e^2``, not strong) and
  ``TS = A - 1`` (``D = e^2 + 4A - 4``, strong), for ``A`` of 20 and 10,000,
* a frame after each core reset whose thresholds differ from those of the frame
  before it, so that a stale threshold copy changes its quads,
* frames with and without BYPASS in turn, each of which BYPASS changes in its
  first and last quad and in every row,
* a table word that a bypassed frame reads and the next frame shows.

The generator asserts that every rounding block, boundary frame, threshold
change and BYPASS frame is seen in the expected quads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - Run
     - Checks
     - Findings
   * - ``test=workload``
     - Three 64 x 16 frames at one pixel per cycle with the minimum blanking
       (two cycles after every row, two lines of ``W + 2`` cycles after every
       frame) and ``out_ready`` high. Every pixel offered is taken
       (``FIGURE throughput_pct`` is 100), and ``FIGURE cycles`` counts from
       the first pixel to the last quad. Its activity is used for power.
     - R4, R6, R9
   * - ``test=registers``
     - Reads of unmapped offsets and the table window, field masks, ignored
       writes to read-only and unmapped offsets, every size and alignment
       ERROR with its two cycles and no change made, back-to-back and
       sequential transfers, wait states of another slave, IDLE transfers,
       ``irq`` against IRQ_STATUS and IRQ_ENABLE, and table writes before and
       after refused ones, checked through a frame. ID reads the value of
       its function. In the base function CTRL bit 1 reads 0 after a write of
       1, and the frame after a write of 0x3 to CTRL keeps its residual.
     - R5
   * - ``test=flags``
     - Pixels without ``in_sof`` while idle, ``in_sof`` in mid-frame, a
       missing and an extra ``in_eol``, each with FRAME_ERROR and the pixel
       used at its place. No pixel is taken while ENABLE is 0, BUSY is read in
       a frame, and a table word written during a frame is seen by the next.
     - none
   * - ``test=sizes``
     - Frames from 8 x 8 to 8 x 40, clamped FRAME_SIZE values and the 160 x 20
       rounding frame, with ``out_ready`` high 80% of the time and gaps in the
       input.
     - R4, R7
   * - ``test=wide``
     - A 4,096-wide frame with stalls at the end of every row and of the frame,
       and a 13 x 8 frame. Then a 1,024-wide frame at full rate, whose only
       free table write slots are the first two columns of each row, during
       which four table words are written back to back.
     - R3
   * - ``test=backpressure``
     - ``out_ready`` low in short random gaps and in long stalls at the ends
       of rows and frames, and gaps in the input. No quad is lost, repeated or
       reordered, and the output holds while stalled.
     - R3
   * - ``test=thresholds``
     - Back-to-back frames at full rate whose thresholds and geometry are
       written just after the last pixel of a frame and in mid-frame, so that
       the last items of each frame keep the old thresholds. Then the four
       strength boundary frames.
     - R7
   * - ``test=core_reset``
     - ``rst_core_n`` asserted between clock edges while streaming and while
       the FIFO is full and the output stalled. CORE_READY is low in reset, a
       table write then gets ERROR at once, and the frame offered through the
       reset runs with its own thresholds. A table word answered with ERROR is
       written again. Two resets of the minimum length follow, the second
       while items stream, and the next frame must take its own thresholds.
     - R5, R10, S1
   * - ``test=fabric_reset``
     - ``rst_fabric_n`` asserted in the table load, in mid-frame and after 0
       to 15 wait states of a table write. The frame runs on, registers read
       their reset values, a write in the first cycle after the release takes
       effect, and a cut word is either kept or written in all four tiles.
     - R5, R8, R10
   * - ``test=table_reset``
     - A core reset at 24 offsets of the wait of a high-half table write, and
       24 more offsets at which a fabric reset withdraws the request and a
       four-cycle core reset meets the write in the tiles. Both sweeps must
       give both outcomes. OKAY means the word is in all four tiles, and after
       ERROR or an abandoned write every tile holds the same word.
     - R5, R9, S2
   * - ``test=table_low_reset``
     - A fabric reset falls in the data phase of a low-half table write whose
       address phase was taken, while the master, reset with it, drives another
       value. ``ahb_hreadyout`` stays high and ``ahb_hresp`` and ``irq`` low.
       The high half of bank 0, word 124, written in the first cycle after the
       release, must complete with OKAY and carry the low half written before
       the reset, which a flat frame shows. Six rounds hold the reset for 2, 3
       and 4 cycles, and the generator asserts that each frame tells that low
       half from the cut write's value, the bus value and the word before. In
       the bypass function it runs after ``test=table_reset``, in the same run.
     - R5, R8
   * - ``test=bypass``
     - Bypass function only. ID reads 0x5A4D0A01. Six 64 x 16 frames back to
       back at full rate, BYPASS off and on in turn. CTRL is written and read
       back just after the last pixel of a frame, just after its first pixel
       (so that the write reaches the core before the frame's first item
       reaches the average) and in mid-frame. Every frame must keep the
       BYPASS it started with, and each starts before the last quads of the
       one before have left. Every pixel offered is taken, and the first quad
       of every frame leaves 37 cycles after pixel (2, 2). The same frames
       again with the output stalled, so that the last quads of a frame wait
       in the FIFO while the next starts. A table word written in a bypassed
       frame that reads it, shown by the next frame. BYPASS with ENABLE clear
       takes no pixel.
     - none
   * - ``test=bypass_reset``
     - Bypass function only. A core reset in mid-frame with BYPASS set, the
       quads before it bypassed. Its release comes with a CTRL read in the
       same ``clk_fabric`` cycle, which returns 0x3, and the frame offered
       through the reset is bypassed. Minimum core resets give two frames of
       the same frame bit on either side of a reset in mid-frame, with BYPASS
       changed before it in both directions, and the later frame must take
       its own. A fabric reset just after the first pixel of a bypassed frame,
       whose first transfer reads CTRL as 0, and the frame stays bypassed. A
       fabric reset just after the first pixel of a frame without BYPASS,
       whose first transfer writes 0x3, and only the next frame is bypassed.
     - none

The thresholds of a frame after a core reset are written before the reset,
because the first configuration word the core takes after a reset can be one
that the fabric copied before it.

Every run checks the port rules throughout: ``in_ready`` and ``out_valid``
change only just after rising ``clk_core`` edges, the output holds while
stalled, and each high-half table write that completes with OKAY does so
within the interface document's bound of 16 ``clk_fabric`` plus 48 ``clk_core``
cycles, plus ``W + 2`` ``clk_core`` cycles while a frame is in progress, and
twice that after a word that was abandoned. A core that took the same word
twice would hold the second of the back-to-back writes in ``test=wide`` for
two row starts, about 1,900 ns against a bound of 1,034 ns.

Every run ends with ``BENCH PASS`` only when all its checks held, and a
watchdog ends a run that stops making progress. The runs are kept short
because sign-off repeats them on netlists and for every mutant. In the bench
check of the A0 sign-off run of release 1.5 the eleven runs of the base
function take 7.3 s, and in that of C0 the twelve runs of the bypass function
11.0 s. Run one after another in Verilator outside the sign-off, they simulate
238 us and 299 us.

Reset and table cases
---------------------

The two cases of the second design review are tests of their own.

S1 is the core reset seen by running neighbours. The testbench asserts
``rst_core_n`` at a random time inside a cycle while both streams move. Its
source and sink take a transfer only at rising ``clk_core`` edges, and a
monitor fails the run if ``in_ready`` or ``out_valid`` changes at any other
time than just after such an edge. Every quad delivered before ``out_valid``
falls must match the model, in order.

S2 is a table word answered with OKAY and then lost. A flat frame of value
``p`` makes every lookup of every tile read only node (4, 4, 4) of class 0, the
low half of bank 0, word 124 (byte address 0x43E0). With all four bytes of that
half at ``v`` and weights of 0, every output pixel is ``p + v``, clamped. If one
tile still holds an old value ``v0``, the residual becomes
``(12 v + 4 v0 + 8) >>> 4`` instead, so a word missing in any single tile is
seen. The run writes a new ``v`` with a core reset at each offset of the wait,
then sends a flat frame and checks the result against the response.

Sign-off measures
-----------------

The sign-off command runs the testbench on the RTL, and every run again on the
synthesized and the final netlists from random and all-ones starting states.
It also measures coverage, where all runs together must reach 90% of the RTL's
lines and branches, and mutants, where the runs must catch 26 of 30 mutants
drawn over all modules and 14 of 20 in control logic, at each level. The
figures come from the full sign-off runs of release 1.5
(``runs/release_1_5.rst``): the base function of the top from ``zoom_top``,
the bypass function from ``zoom_top_c0`` on the patched copy under
``build/eco/bypass/``, and the partitions from their own runs. The runs of
B0, A1 and B1 on the working build give the same figures.

=========  ==========================  ========  ===========================
Measure    Level                       Function  Result
=========  ==========================  ========  ===========================
lines      top                         base      837 of 839 (99.8%)
branches   top                         base      265 of 267 (99.3%)
mutants    top                         base      29 of 30, control 20 of 20
lines      top                         bypass    852 of 854 (99.8%)
branches   top                         bypass    277 of 279 (99.3%)
mutants    top                         bypass    29 of 30, control 20 of 20
mutants    ``lut_tile`` (``u_tile0``)  base      29 of 30, control 17 of 20
mutants    classifier                  base      29 of 30, control 16 of 20
=========  ==========================  ========  ===========================

In both functions the two lines and one of the two branches not reached hold
a FRAME_DONE event in ``core_link`` that arrives while the previous one is
still crossing, and no two frames of the runs end that close together. The
other branch is the ``test_mode`` arm of the reset synchronizer. Every line and
branch of the bypass logic is reached. No mutant of the two draws fell in it,
so the bypass runs were also seen to fail on hand-made faults of that logic in
a scratch copy of the RTL (BYPASS followed live after frame start, taken for
the items still in flight at frame start, taken one item late, kept through a
fabric reset, and one more stage before the FIFO).

The mutants that survive cannot change any top-level output under any input
sequence that the specification allows. Their place in the top makes them
invisible:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Level
     - Mutant
     - Reason
   * - top
     - ``u_line_buffers.slot1`` bit 25 (``shift``) stuck at 1
     - Columns of rows 0 and 1 then shift into the top's and the classifier's
       windows. Neither creates an item, and the first column of row 2
       carries ``first``, which loads every window column, so no item ever
       sees them. The port traces of all ten runs are identical. The same
       mutant survives in the bypass function.
   * - ``lut_tile``
     - ``valid[16]`` stuck at 1, and ``valid`` not cleared by the reset
     - Both only raise ``res_valid`` without an item. The top uses
       ``res_valid`` only to enable the clocks of its averaging stages, and
       the output stage takes the average at its own stage-28 valid bit, so
       an average formed without an item is never used. Write slots take
       ``valid[13]``, which an uncleared item leaves within 10 cycles of the
       reset, long before a new write can arrive.
   * - ``lut_tile``
     - ``write_address`` loaded on every beat
     - The top sends beats only after the previous write has passed stage 14,
       and ``tbl_write`` loads the right address, so a beat never changes the
       address of a write in flight.
   * - ``lut_tile``
     - beat 3 of ``table_word`` loaded on every beat and on ``tbl_write``
     - Beat 3 is the last beat, and the top holds ``tbl_data`` from it until
       ``tbl_write``, so the word is the same.
   * - classifier
     - ``column_item`` stuck at 1
     - Columns without an item then give a class. The top's class register
       takes it, but each item's own class overwrites it one edge before the
       tile samples it. The threshold copy then reloads at the first column of
       row 2 of a new frame instead of its first item, two columns later, from
       the same threshold port value.
   * - classifier
     - ``threshold_loaded`` stuck at 0 or 1, at its register or in
       ``~threshold_loaded`` (four mutants)
     - A core reset clears both the top's frame bit and ``threshold_frame``,
       and the first frame after it carries frame bit 1. Its first item
       reloads the copy by the frame bit alone, so ``threshold_loaded`` adds
       nothing.

The project's own checks add three simulations, run by ``make -f
tests/checks.mk own-checks``. Each has a fault target
(``own-checks-faults``) that plants known faults, from patches or fault lists
in ``tests/cases/``, and must see every one fail:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Simulation
     - Checks
   * - latency
     - The number of stages from the window register to the averaging
       register is exactly 28. It runs on the RTL of the function that each
       revision is built from: ``rtl/`` for A0 and B0, and for A1, B1 and the
       C0 top a copy with ``eco/bypass.patch`` applied (``RTL_FUNCTION=bypass``).
   * - four-state reset
     - All flip-flops and memories start unknown, both clocks run and both
       resets are applied as the integration notes give them. After the
       reset, the control outputs must be known and stay known while the
       engine is idle and through a first 8 x 8 frame, for which only the
       frame size and CTRL are written. The ID must read 0x5A4D0A00, or
       0x5A4D0A01 in the bypass function. It runs on the same RTL as the
       latency check.
   * - four-state reset, bypass function
     - The frame runs with BYPASS set, and ``out_data`` must be known at
       every quad. BYPASS zeroes the residual, which the unloaded tables
       leave unknown. The quads are known only if the four bypass registers
       without reset are: ``u_core_link.cfg_bypass`` and
       ``u_input.sampled_bypass`` before the frame starts, ``u_input.bypass``
       from its start and ``u_residual.held_bypass`` from its first item on.
       They reach no control output. Two fault patches of the bypass function
       each leave one of them unknown.
   * - scan shift
     - On the netlist after scan insertion, in shift mode at 100 MHz, a known
       pattern is shifted through every chain of each level from ``scan_in``
       to ``scan_out``. It must appear after exactly the chain's length, which
       is at most 300 flip-flops.
