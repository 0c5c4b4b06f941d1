Design review
=============

The architecture plan was reviewed before design work against the statement of
work alone, by working concrete cases through it. Findings R1 to R11 come from
that review. A second review of the core reset and the table load found S1 and
S2. Every fix below is in the specification. Runs are those of the top-level
testbench (``tb/tb_zoom.sv``), and a run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 342 x 285 um the keep-out centre is at (119.7, 114.0). A cluster of
       two 110 um tiles and a 12 um channel then spans y = -2 to 230, and the
       classifier above it ends at 292.
     - serious
     - The die height is derived from the keep-out. 0.4 H holds half the
       cluster and a south strip, 0.6 H half the cluster, the channel, the
       classifier and a margin. The estimate is 378 x 315 um, fixed at RTL
       freeze from measured areas.
     - floorplan and placement runs, floorplan check script (planned)
   * - R2
     - Of M5 to M7, which the top may use over the keep-out, only M6 runs
       horizontally, with 125 tracks in an 8 um channel and 187 in 12 um. The
       two west tiles need about 166 signals, and the south-west tile has no
       other way in.
     - serious
     - The tile's signal pins lie on the south edge of its layout. The R0 and
       MY copies face a south strip of about 12 um, the MX and R180 copies the
       channel under the classifier. No top-level bus crosses the keep-out.
     - floorplan and placement runs, floorplan check script (planned)
   * - R3
     - With W = 4,096 and ``out_ready`` low at the end of a row or frame, the
       flush keeps creating items without credit and the FIFO overflows (13
       quads lost for a 50-cycle stall at frame end). A credit per input pixel
       instead deadlocks, because rows 0 and 1 create no items.
     - serious
     - One credit per item, whether a pixel or a flush step creates it. Pixels
       that create no item need none, and flush steps wait for a credit.
     - ``test=backpressure`` (planned)
   * - R4
     - Sent only the new column, the classifier holds [f, f, c0, c1, c2] at the
       first item of a row instead of [c0, c0, c0, c1, c2], so the first two
       quads of every row get a wrong class.
     - serious
     - The column port carries first-column and flush flags, and the classifier
       replicates the borders as the top does.
     - ``test=workload``, ``test=sizes`` (planned)
   * - R5
     - ``in_ready`` can still be high at the edge after the core has gone into
       reset, so a pixel is taken and dropped. An AHB write in the first cycle
       after a fabric reset is lost while a reset synchronizer still holds the
       slave in reset. A table write in
       the first cycles of a core reset gets OKAY although it was dropped.
     - serious
     - The synchronized core reset gates ``in_ready`` and ``out_valid`` low
       from the edge at which the core enters reset (timing revised by S1).
       ``rst_fabric_n`` is released synchronously by the system and used
       without a synchronizer. A high-half table write completes only once
       written (revised by S2), else with ERROR.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=table_reset``
       (planned)
   * - R6
     - For d = -767 (u = 257, cell 1, weight 0) the lower node lies in the odd
       bank. An interpolator wired from the even to the odd bank returns node 2
       at weight 0.
     - minor
     - Each bank pair is swapped by ``i[0]``, ``j[0]`` and ``k[0]`` before
       interpolation.
     - ``test=workload`` (planned)
   * - R7
     - With two lines of vertical blanking the next frame starts while up to
       about 15 quads of the old frame are still ahead of the grading stage,
       so they would be graded with the new thresholds.
     - minor
     - Every item carries a frame bit, and each configured value changes at its
       stage when the first item of the new frame arrives.
     - ``test=sizes`` (planned)
   * - R8
     - A fabric reset one cycle after a table request rises changes the held
       word while the core may still capture it, so a mixed word is written
       into all four tiles.
     - minor
     - The registers that hold a word under an open handshake have no reset,
       so a fabric reset only drops the request. FRAME_SIZE is clamped at frame
       start.
     - ``test=reset_fabric`` (planned)
   * - R9
     - The kit's SRAM model drives the read word only in the cycle after the
       read, then shows the written word or X, so line-buffer pixels taken
       later from it are wrong. The same model ORs a write into the stored
       word.
     - minor
     - The read words are captured in the cycle after the read. The project's
       simulation models of both SRAMs write exactly, as the sign-off
       simulation does.
     - ``test=workload``, ``test=table_reset`` (planned)
   * - R10
     - With a toggle per event, after an odd number of frames the toggle stands
       at 1, and a reset of the receiving side records a frame end that never
       happened.
     - minor
     - Each event crosses as a level request with an acknowledge, and a reset
       of either side returns its half to idle.
     - ``test=reset_core``, ``test=reset_fabric`` (planned)
   * - R11
     - A balanced tree from a north-edge root could reach the east output
       registers 0.35 ns after the clock pin. If the output budget counted
       from the clock pin, that would use most of the 0.419 ns left at the B0
       period.
     - minor
     - None needed, because sign-off counts port budgets from the mean clock
       arrival at the port registers. The port registers of each interface
       share one clock branch within 30 ps of their mean, and the integration
       notes give their insertion delay.
     - clock-tree stage (not built yet)
   * - S1
     - A core reset dropped ``in_ready`` and ``out_valid`` asynchronously, in
       the middle of a cycle, while the neighbours kept running. The upstream
       stage can sample ``in_ready`` during the transition, so the two sides
       disagree on whether a pixel was taken.
     - serious
     - ``rst_core_n`` is synchronized at assertion and at release, and
       ``in_ready`` and ``out_valid`` fall just after a clock edge. The reset
       must last at least four ``clk_core`` cycles with the clock running.
     - ``test=reset_core`` (planned), four-state reset simulation (planned)
   * - S2
     - The plan acknowledged a table word when the core took it, but the write
       then waited for an empty slot. A core reset in that wait dropped a word
       that had already been answered with OKAY.
     - serious
     - The acknowledge comes only after the word has passed stage 14 of all
       four tiles. A core reset seen before it gives ERROR, and firmware writes
       the word again.
     - ``test=table_reset`` (planned)
