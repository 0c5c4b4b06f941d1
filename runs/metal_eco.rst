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
cells of the new netlist taken     25
spare gates                        78: 40 AND2, 12 AO22, 10 OR2, 9 INV,
                                   4 NOR2, 3 NAND2
spare buffers                      12
spares used of 288                 96
wiring edits, new nets             686, 84
nets changed and routed again      208
distance to the pins' mean         34.9 um mean, 183.3 um largest
self-check                         8 cycles of 2,048 and 2,048 vectors,
                                   6,105 compare points, passed
=================================  ==========================================

The 32 bits of the average word come out as the base's own D net of each bit
ANDed with one shared select, because synthesis had merged the zeroing into
the rounding adder's last stage and the plain walk took 136 gates.

============================  ==========================  =====================  ============
Register                      Spare                       Clock leaf             Chain
============================  ==========================  =====================  ============
``u_ahb_regs.cfg_word[51]``   ``spare_u_ahb_regs_0_0``    clk_fabric leaf 0      scan_in[78]
``u_ahb_regs.ctrl_bypass``    ``spare_u_ahb_regs_1_0``    clk_fabric leaf 1      scan_in[78]
``u_core_link.cfg_bypass``    ``spare_u_core_link_0_0``   clk_core leaf 66       scan_in[61]
``u_input.sampled_bypass``    ``spare_u_input_0_0``       clk_core leaf 47       scan_in[60]
``u_input.bypass``            ``spare_grid5_0``           clk_core leaf 50       scan_in[61]
``u_residual.held_bypass``    ``spare_grid2_0``           the average register's  scan_in[66]
                                                          gated clock
============================  ==========================  =====================  ============

Every new register joins a chain of its own clock domain, so none is left
unscanned. Chains 60, 61, 66 and 78 grow by one or two flip-flops and invert
once more for each.

First run and fix
-----------------

The first patch placed its cells nearest-first by the mean of the pins'
origins, and the new registers, which touch few base pins, drifted. The frame
latch ``u_input.bypass`` landed at (190, 257) um, far from the pixel input
stage whose frame-start condition loads it from ``in_valid`` with 60% of the
period, and weak x1 spares drove 100 to 200 um of wire with slews of 350 to
550 ps. The crossing of the held BYPASS bit was timed as a synchronous path,
since the constraints found the word by register name:

=====================  ===============  ===============
A1, flow, slow/fast    First patch      Final patch
=====================  ===============  ===============
setup, SS              -248.3 ps        +42.4 ps
hold, FF               -64.0 ps         +18.0 ps
=====================  ===============  ===============

The fixes: new registers are anchored beside their own module's registers,
cells are assigned the most anchored first, long nets get spare buffers
(12 used), the output net of each new register is named ``eco_`` and the
register's name, and ``constraints/zoom_top_bypass.sdc`` bounds the held bit's
crossing like the rest of the word, found by that net. B1 on the B0 base with
the same patch gives +11.7 ps setup and +18.0 ps hold in the flow, against
+11.7 and +18.0 for B0 itself: the patch costs the top no slack.

Sign-off
--------

See the release record (``runs/release_1_3.rst``) for the sign-off of A1 and
B1.
