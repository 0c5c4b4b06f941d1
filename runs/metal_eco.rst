Metal-only ECO: the bypass function in A1 and B1
================================================

Revisions A1 and B1 carry the bypass function (CTRL.BYPASS, ID 0x5A4D0A01)
on the routed top of A0 and B0, with every cell in its place and only wiring
changed. ``make eco-metal LEVEL=zoom_top`` runs the same two steps on each
base:

* ``flow/eco_patch.py`` synthesizes nothing itself. It reads the base's routed
  netlist and the bypass function's synthesized netlist
  (``make synth-bypass``), matches registers by name, and compares both by
  bit-parallel random simulation with ``scan_en`` and ``test_mode`` held at 0.
  Each differing register or output is walked back through the new netlist to
  nets that match a net of the base by their simulation signature, or is
  written as the base's own net combined with one or two new signals where
  that maps smaller. The patch is covered with the spare types, placed on
  free spares near the pins it joins, new registers beside their own module's
  registers, and long nets get spare buffers. New registers take the clock
  leaf and scan enable of their nearest sibling on the same clock, and join
  its chain. The script writes the wiring edits, a JSON record and the
  patched netlist, which a sequential self-check compares with the new
  netlist.
* ``flow/eco_metal.tcl`` applies the edits to the routed database, destroys
  the wires of every changed net and routes those nets again with the rest in
  place, and writes the revision. ``flow/eco_chains.py`` writes its chain list.

The cut points rest on random simulation (8,192 vectors and 8,192 near the
differing points). The proof is the sign-off's equivalence check of A1 and B1
against the bypass netlist.

The patch
---------

=================================  ==========================================
Item                               A1 and B1 (the same patch)
=================================  ==========================================
differing points                   ``u_residual.average[31:0]``,
                                   ``u_ahb_regs.ahb_hrdata[1:0]``
new registers                      6, on spare flip-flops
cells of the new netlist taken     13
spare gates                        56: 40 AND2, 6 AO22, 4 INV, 2 NAND2,
                                   2 NOR2, 2 OR2
spare buffers                      6
spares used of 288                 68
wiring edits                       516
nets changed and routed again      160
distance to the pins' mean         26.8 um mean, 184.9 um largest
routing                            0 violations, 0 wiring faults
self-check                         8 cycles of 2,048 and 2,048 vectors,
                                   6,105 compare points, passed
=================================  ==========================================

The 32 bits of the average word come out as the base's own D net of each bit
ANDed with one shared select, because synthesis had merged the zeroing into
the rounding adder's last stage and the plain walk took 136 gates. Each of
the two read-data bits is the base's own D net ORed with a function of four
signals: two nets of the base's address decode, the read enable, and the
reset term (bit 0) or the new CTRL.BYPASS value (bit 1). The ECO finds these
supports greedily on simulation vectors, including vectors searched out where
the two netlists differ (258 for bit 0, 16 for bit 1, whose difference needs
a read of CTRL with BYPASS set).

============================  ==========================  ======================  ============
Register                      Spare                       Clock leaf              Chain
============================  ==========================  ======================  ============
``u_ahb_regs.cfg_word[51]``   ``spare_u_core_link_0_0``   clk_fabric leaf 4       scan_in[78]
``u_ahb_regs.ctrl_bypass``    ``spare_u_ahb_regs_1_0``    clk_fabric leaf 0       scan_in[78]
``u_core_link.cfg_bypass``    ``spare_u_ahb_regs_0_0``    clk_core leaf 65        scan_in[61]
``u_input.sampled_bypass``    ``spare_u_input_0_0``       clk_core leaf 80        scan_in[60]
``u_input.bypass``            ``spare_grid5_0``           clk_core leaf 81        scan_in[61]
``u_residual.held_bypass``    ``spare_u_residual_1_0``    the average register's  scan_in[66]
                                                          gated clock
============================  ==========================  ======================  ============

Every new register joins a chain of its own clock domain, so none is left
unscanned. Chains 60, 61, 66 and 78 grow by one or two flip-flops and invert
once more for each. The three clusters beside the register file and the core
link stand side by side in the south strip, so the held BYPASS bit of the
fabric domain lands on the core link's spare flip-flop and the core's copy on
a register-file spare. The crossing lists of A1 and B1 name that spare.

Runs
----

The first patch placed its cells nearest-first by the mean of the pins'
origins, and the new registers, which touch few base pins, drifted. The frame
latch ``u_input.bypass`` landed at (190, 257) um, far from the pixel input
stage whose frame-start condition loads it from ``in_valid`` with 60% of the
period, and weak x1 spares drove 100 to 200 um of wire. The crossing of the
held BYPASS bit was timed as a synchronous path, since the constraints found
the word by register name. The fixes: new registers anchored beside their own
module's registers, the most anchored cells assigned first, long nets buffered
with spare buffers, the output net of each new register named ``eco_`` and the
register's name, and ``constraints/zoom_top_bypass.sdc`` bounding the held
bit's crossing like the rest of the word, found by that net.

The sign-off of that A1 then passed every check but ``electrical``: 14 pins
over the 0.32 ns slew limit at SS, worst 0.49 ns at ``spare_grid0_8/B``. The
read-back and write logic of the new register bit takes nine AO22 beside the
register file, whose two clusters hold four, so the rest of that logic stands
in ``grid0`` 130 um away, and the nets between them, two base nets among them,
are long. Three attempts at the slew limit:

=================================================  =========  =========  ===============================
Attempt (flow, A1)                                 Setup, SS  Hold, FF   Slew over 0.29 ns (flow limit)
=================================================  =========  =========  ===============================
first patch                                        -248.3 ps  -64.0 ps   not read
placement, spare buffers on long nets              +42.5 ps   +18.0 ps   17 pins
spare AND2 and OR2 as buffers, copies of port      +42.4 ps   +18.0 ps   21 pins
nets only (kept)
four clusters beside the register file             +8.7 ps    +16.6 ps   0 pins
=================================================  =========  =========  ===============================

The four clusters closed A1 and B1 in the flow, and the A1 sign-off of that
layout failed only on ``electrical``, on a port buffer that its base had lost:
the A0 of that layout lost the buffer of
``ahb_haddr[0]`` to the setup repair's rebuilt logic at placement
(``port_buffers``) and missed FF hold by 0.04 ps on ``in_data[8]``, a port
path. Holding the port buffers dont-touch did not keep that buffer, so the top
went back to two clusters, whose A0 and B0 pass every check. The spare
buffers did not help more because the free ones near the register file were
used up. B1 takes the same patch on B0 with the same outcome.

With that patch A1 and B1 stayed open on ``electrical`` alone. The recorded
sign-off of the kept patch on the working build of commit a2ed33e gave A1
SIGNOFF OPEN with 29 checks passing, ``electrical`` open on 13 pins (worst
0.496 ns at ``spare_grid0_12/A``, 0.479 ns at the base pin ``_13035_/B2``),
and among the passing checks equivalence with the bypass netlist, frozen base
layers, pins, pin order and outline, crossings, and setup +48.7 ps and FF hold
+16.9 ps (the A0 base: +48.9 and +16.9 ps). B1's run gave 13 pins on the same
nets (worst 0.458 ns).

A smaller patch
---------------

The nets over the limit all belonged to the two read-data bits, which the
ECO had written as the walk of the bypass netlist's read multiplexer: 14 and
16 gates each, cut only where a net of the bypass netlist equals one of the
base. In the bypass function each bit differs from the base only by one read
term (ID in bit 0, CTRL.BYPASS in bit 1), and the base keeps the decode nets
of the read address, the read enable and the reset, but the walk cannot use a
net of the base that has no equal in the bypass netlist. The ECO now also
tries each root as the base's own D net ORed, ANDed or XORed with a function
of at most eight signals, taken from nets of the base's cone (eight levels,
400 nets) and the new registers' nets. The signals are chosen greedily until
the function is decided on every simulation vector, with a search of up to
16 random batches of 65,536 vectors for vectors where the root differs, and
vectors near those. The form that maps onto the fewest spare gates is kept.
Both read-data bits take four signals each, and the patch falls from 78 to 56
spare gates and from 13 to 6 spare buffers. Of the read-back and write logic
only one AND2 of read-data bit 0 stands outside the three clusters of the
register file and the core link, in ``grid0`` 143 um away behind a spare
BUFx4, since those clusters' six AND2 are taken. The
flow then read no pin over its slew limit on A1 and B1, and the A1 sign-off
on that layout passed ``electrical`` and equivalence with the bypass netlist.

The top's base changed after that (``runs/spare_cells.rst``: the second
register-file cluster left the channel between the south tiles). On the new
B0 the same patch gave a flow setup of -5.2 ps on ``in_sof`` to
``u_input.height_less2[5]``, a port path at 40% of the period that B0 meets
with +30.5 ps. The frame latch and the core's copy of BYPASS load from the
frame-start condition, and the patch had tapped it on the outputs of
``_13957_`` (OR2x2) and ``_13959_`` (INVx1), adding 2.4 fF and 2.8 fF, so the
two gates and the repeater after them took 36 ps more:

======================  ========  ========
Stage (B1, flow, ps)    B0        B1
======================  ========  ========
``_13957_/Y`` (OR2x2)   35.8      42.1
``_13959_/Y`` (INVx1)   19.0      39.1
``rebuffer3307/Y``      28.1      35.9
slack                   +30.5     -5.2
======================  ========  ========

A patch load on a net that an input port feeds through at most six gates is
now taken behind the strongest repeater after that net, within 30 um, and no
longer on the net itself. Both taps moved behind the repeater chain of the
frame-start signal, and the path returned to +30.4 ps on B1.

Results
-------

Sign-off of the working build of commit 8730529, on the bases of
``runs/spare_cells.rst`` (recorded in ``runs/signoff.csv``):

====================  ==========  ==========  ===========================  ==============
Run                   Setup, SS   Hold, FF    Worst slew at SS (0.32 ns)   Verdict
====================  ==========  ==========  ===========================  ==============
A0, base              +9.3 ps     +13.7 ps    0.152 ns                     PASS
A1, metal-only ECO    +7.1 ps     +13.9 ps    0.265 ns                     PASS
B0, base              +11.1 ps    +13.7 ps    0.152 ns                     PASS
B1, metal-only ECO    +8.6 ps     +13.8 ps    0.264 ns                     PASS
====================  ==========  ==========  ===========================  ==============

In both, equivalence proves all 79 outputs and the next states of all 5,216
registers equal to the bypass netlist (with ``scan_en`` and ``test_mode`` at
0), the frozen check finds no change to the base layers, pins, pin order or
outline, and the crossings check finds the held BYPASS bit under its entry.
The patch costs A1 2.2 ps of setup against A0 and B1 2.5 ps against B0. The
support found for read-data bit 1 rests on 16 differing vectors, and the
equivalence check is what proves it.

Sign-off
--------

See the release record (``runs/release_1_3.rst``) for the release run of A1
and B1.
