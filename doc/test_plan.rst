Test plan
=========

The zoom engine is verified at the top level by one self-checking testbench,
``tb/tb_zoom.sv``, written from the specification and the interface document
by someone other than the RTL's author. It drives both pixel streams and the
AHB-Lite port, compares every output quad and flag with the reference model,
and checks the port and register rules of the interface document as it goes.
The testbench has seven runs, selected by ``+test=NAME``. None of them exists
yet, so nothing in this plan has been run.

Reference model
---------------

``model/zoom_model.py`` computes the output of a frame from its pixels, its
configuration and the table contents, bit for bit as the specification defines
it. It covers the replicated borders, the base image, the four rotations and
their differences, quantization with ``WEIGHT_BITS``, trilinear interpolation,
the ensemble average, the classifier and the clip, and gives ``out_sof`` and
``out_eol`` for every quad. It has no notion of time, so the testbench checks
values and order while the timing rules are checked by the testbench itself.

``model/make_cases.py`` generates the cases in ``tests/cases/``. Each case holds
a configuration, a table image, input frames and the expected quads. The
generated files are committed with the generator. Between them the cases must
reach:

* every cell index on each axis, odd and even, with weights 0 and ``S - 1``,
* all four classes, and differences of -1023 and 1023,
* the image borders, including the first two columns and rows,
* widths and heights of 8 and 4,096, and FRAME_SIZE values outside that range,
* back-to-back frames whose size and thresholds differ.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Checks
     - Findings
   * - ``test=workload``
     - Frames at one pixel per cycle with the minimum blanking (two cycles
       after every row, two lines of ``W + 2`` cycles after every frame) and
       ``out_ready`` high. Every quad and flag is compared with the model.
       Prints ``FIGURE throughput_pct``, the pixels taken over the cycles in
       which a pixel was offered, which must be 100. Its activity is used for
       power.
     - R4, R6, R9
   * - ``test=backpressure``
     - ``out_ready`` low in short random gaps and in long stalls, among them
       stalls at the end of a row and of a frame at a width of 4,096. No quad
       is lost, repeated or reordered, the output holds while stalled, and
       ``in_ready`` falls only for the causes the interface document lists.
     - R3
   * - ``test=reset_core``
     - ``rst_core_n`` asserted at random times between clock edges in
       mid-traffic. ``in_ready`` and ``out_valid`` change only just after
       rising ``clk_core`` edges and are low within four edges. Quads before
       the reset are correct, a pixel offered in the first cycle after the
       release waits for CORE_READY, pixels of the abandoned frame set
       FRAME_ERROR, no FRAME_DONE arrives for it, and the next frame matches
       the model without a table reload. AHB transfers run on throughout.
     - R5, R10, S1
   * - ``test=reset_fabric``
     - ``rst_fabric_n`` asserted in mid-frame and during table and
       configuration handshakes. The frame in progress completes unchanged,
       registers read their reset values, a write in the first cycle after
       the release takes effect, and no frame starts until ENABLE is set
       again. Events that were crossing are neither invented nor lost
       silently.
     - R5, R8, R10
   * - ``test=table_reset``
     - A core reset at every cycle offset during the wait of a high-half table
       write. OKAY means the word is in all four tiles, ERROR is followed by a
       rewrite, and both are checked through a frame that reads the word. A
       word is also rewritten with different data to catch a model that ORs
       writes.
     - R5, R9, S2
   * - ``test=errors``
     - Every ERROR cause with its two-cycle response and no change made,
       zero reads of the table window and unmapped offsets, ignored writes to
       read-only registers, a read right after a write, a W1C write meeting
       an event, ``irq`` against IRQ_STATUS and IRQ_ENABLE, and each input
       flag error with its pixel used at its place.
     - R5
   * - ``test=sizes``
     - Frames of the smallest and largest sizes, clamped FRAME_SIZE values, and
       back-to-back frames at minimum blanking whose size and thresholds
       change, so that the last items of each frame keep the old thresholds.
     - R4, R7

Every run ends with ``BENCH PASS`` only when all its checks held, and a
watchdog ends a run that stops making progress. The seven runs together must
take less than 40 seconds, because sign-off repeats them on netlists and for
every mutant.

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
drawn over all modules and 14 of 20 in control logic. Neither has been run
yet.

The project's own scripts add two simulations, both planned and not written
yet:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Simulation
     - Checks
   * - scan shift
     - On the netlist after scan insertion, in shift mode at 100 MHz, a known
       pattern is shifted through every chain from ``scan_in`` to
       ``scan_out``. It must appear after exactly the chain's length, which is
       at most 300 flip-flops.
   * - four-state reset
     - All flip-flops and memories start unknown, both clocks run and both
       resets are applied as the integration notes give them. After the
       reset, ``in_ready``, ``out_valid``, ``out_sof``, ``out_eol``,
       ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` must be known and stay
       known while the engine is idle.
