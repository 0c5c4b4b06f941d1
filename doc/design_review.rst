Design review
=============

The architecture plan was reviewed before design work against the statement of
work alone, by working concrete cases through it. Findings R1 to R11 come from
that review. A second review of the core reset and the table load found S1 and
S2. Every fix in this table is in the specification. Runs are those of the
top-level testbench (``tb/tb_zoom.sv``), and a run marked planned does not
exist yet.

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
     - sign-off ``clocks``, port skew at most 5% of the period: 42.1 ps at SS
       in A0 of release 1.5, over the 30 ps planned here, at the register of
       ``out_ready``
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

Bypass function and spare cells
-------------------------------

A later review covered the change that gives every level of A0 and B0 spare
cells in its base layers and then makes the bypass function (CTRL.BYPASS and
ID 0x5A4D0A01) as a metal-only change of the top in A1 and B1. It had the
statement of work, the specification and the interface with the change and the
spare-cell plan. It worked through BYPASS changed at a frame boundary and
within a frame, each reset alone with BYPASS set, the configuration word one
bit wider, the spare flip-flops' clock, reset and scan, hold on the new paths,
and the spares' area and routing. Areas are computed from the kit's LEF cell
sizes and the outline in the specification, not taken from a run. A logic
cluster with its tie cells takes 1.63 um2 and a bus cluster 2.80 um2, which
raises the tile from 50.4% to at most 50.9% and the classifier from 56.6% to at
most 57.1%, within their targets. The resets, the ID and the tie and keep-out
rules showed no fault. Findings T1 to T7 follow, each fix in
the specification, the RTL or the ECO as the table says, and T8, which a check
found later.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Frame N without BYPASS is followed after two blanking lines by frame
       N+1 with it. The frame latch changes with the first pixel of N+1 while
       up to 34 items of N are still ahead of the averaging register, so the
       averaging stage needs its own control. Item (0,0) of N+1 enters the
       averaging register at an edge e. If the control loads from the sof flag
       of the item entering that register, it also changes at e, and the
       register takes the rounded sum of item (0,0) under the value of frame N.
       Quad (0,0) of the bypassed frame keeps its residual, and in the reverse
       change quad (0,0) loses it.
     - serious
     - The averaging stage takes the value of the entering item from a select:
       the frame latch when that item carries ``sof`` (the base delay line's
       flag at stage 27, which A0 already holds), else the held value, which
       loads from the select. Item (0,0) is so taken under its own frame's
       value.
     - ``test=bypass``, which sets, clears and sets BYPASS over
       consecutive frames and checks every quad against the model, on the RTL
       and in the A1 and B1 sign-off on their netlists
   * - T2
     - A taken flip-flop is clocked from the leaf of the register it stands
       for. For the averaging control that leaf is gated by the valid bit of
       the item entering the averaging register. Rows 0 and 1 create no items,
       so stages 26 to 28 are empty for at least 2W cycles before item (0,0)
       of every frame. The gate is closed at the edge at which item (0,0)
       enters stage 27, the control does not load, and the whole frame takes
       the BYPASS of the previous frame.
     - serious
     - The held value is clocked by the averaging register's own gated clock,
       whose gate is open at every edge at which an item enters that register,
       item (0,0) included, and the first item of a frame takes the latch
       through the select.
     - ``test=bypass``, and the equivalence of A1 and B1 with the bypass
       netlist
   * - T3
     - The change needs five flip-flops: CTRL.BYPASS and its held copy on
       ``clk_fabric``, and the core's copy, the frame latch and the averaging
       control on ``clk_core``. The clusters placed by purpose give two beside
       the register file, one beside the core link and one beside the pixel
       input stage. The bus clusters beside the ensemble sum have none, so the
       control of the average word, which they are meant to serve, has no
       flip-flop there. The pixel input stage lies in the north-west corner
       and the ensemble sum against the cluster's east face at x = 249 um, 300
       to 400 um apart. An SDFHx1 driving that net alone takes an estimated
       0.6 to 0.9 ns at SS with the flow's mean wire RC, against the B1 period
       of 0.889 ns.
     - minor
     - Each bus cluster holds an ``SDFHx1`` and a third ``INVx1``
       (specification, spare cells). No exception is used: the latch, the held
       value and the select are full core periods apart, and the long nets get
       spare buffers.
     - Setup at SS in the sign-off of A1 and B1
   * - T4
     - The configuration crossing has a maximum delay of one core period and
       an entry as held data in the crossing list. A bound or an entry that
       finds the held word and the core's copy by register name misses a spare
       flip-flop, which keeps its spare name. The new bit is then timed as a
       synchronous path between the two clocks or not bounded at all, and it
       is an unlisted crossing.
     - serious
     - The ECO names the net driven by each taken flip-flop ``eco_`` and the
       register's name. ``constraints/zoom_top_bypass.sdc`` bounds the held
       bit found by that net, and the crossing lists of A1 and B1 name its
       spare. Instances keep their names.
     - Crossings, constrained and exceptions checks in the sign-off of A1 and
       B1
   * - T5
     - The plan counts a register bit as a flip-flop, a select and a decode
       gate. The ``SDFHx1`` has only QN and no reset pin, so a bit with a load
       enable and a synchronous reset takes a NOR2 for the hold term, an AO22
       for the select, an AND2 for the reset and an INVx1 where the true value
       is read. The change needs five SDFHx1, five AO22, five NOR2, five AND2,
       two OR2 (read-back of CTRL bit 1 and ID bit 0), four INVx1, 32 AND2 on
       the average word and two BUFx4 for its fanout of 32. That uses both
       AO22 and both OR2 of the register-file clusters and all 32 AND2 of the
       two bus clusters. Decode gates come on top where A0 keeps no select net
       for a read of CTRL or ID or a write of CTRL, which synthesis need not
       keep.
     - minor
     - The patch is taken from the fan-in cones of the bypass netlist by the
       ECO itself, and the logic cluster holds a second AO22 and a second
       OR2.
     - ``make eco-metal`` on the A0 and B0 of release 1.3, with the A1 and B1
       sign-off (equivalence and frozen base layers)
   * - T6
     - A spare joins a chain with QN wired straight to the next SI. At FF the
       SDFHx1 gives about 38 ps from clock to QN and SI needs up to about 7 ps
       of hold, so 23 ps remain after the 8 ps of uncertainty. The 5% derates
       take 10 ps of that for every 100 ps of clock path that the two
       flip-flops do not share, so a link whose clock paths part about 200 ps
       above the flip-flops fails at zero skew. B0 resizes clock buffers, so a
       link that passes on A1 can fail on B1.
     - minor
     - A taken flip-flop joins its chain beside flip-flops on its own leaf
       where the chain has room, and otherwise through its cluster's BUFx2
       (about 15 ps at FF). Hold is proved in both modes at FF on A1 and on B1
       separately.
     - Hold slack at FF in both modes in the sign-off of A1 and B1
   * - T7
     - A spare flip-flop whose SE stays on its tie cell passes the frozen base
       layers, equivalence (which compares scan in functional mode only) and
       timing, but in shift mode it takes D and breaks its chain. A spare
       linked correctly lengthens its chain by one and, because the SDFH has
       only QN, inverts the chain's output. The five flip-flops change the
       length of up to four chains and the polarity of up to three, so shift
       patterns made from the chains of A0 fail on A1.
     - minor
     - ``flow/eco_chains.py`` writes each revision's chain list from the patch
       record, and the scan shift check of A1 and B1 reads it. The integration
       notes give the chains that change.
     - ``check-scan-shift`` on the A1 and B1 netlists
   * - T8
     - Found after the review, by ``check-top-routes`` in the first release
       run of release 1.3. A cluster placed at the median of its unit's cells
       falls where those cells are. The top's register file lies partly in
       the 11.9 um channel between the south tiles, so one of its clusters
       stood in that channel, and its cells and tie nets took vertical tracks
       from the south tiles' buses. A trial global route of the whole top
       then left 3,208 routing cells over capacity around the cluster.
     - minor
     - A cluster whose centre falls in a channel between two partitions moves
       to the nearer free end of the channel, and no cluster overlaps another
       (specification, spare cells).
     - ``check-top-routes`` on A0 and B0
