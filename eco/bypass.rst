Bypass function
===============

Change request
--------------

Firmware must be able to turn the detail residual off for whole frames, so
that the engine returns the bilinear base image alone, and must be able to
tell from ID whether the engine can do so. The change comes after the base
layers of A0 and B0 are frozen, so it is made by a metal-only ECO on their
routed databases (revisions A1 and B1) and on the spare cells that they carry.

The change adds:

=================  ==========================================================
Item               Change
=================  ==========================================================
CTRL bit 1         BYPASS, read and write, reset 0, sampled at frame start
ID                 0x5A4D0A01 (the base function reads 0x5A4D0A00)
configuration      one bit wider (52 bits), BYPASS on top
ensemble average   zero residual for every quad of a frame started with BYPASS
=================  ==========================================================

The registers, the frame rule and the verification of BYPASS are given in the
specification (Registers, Ensemble average) and the interface (Configuration).

The patch
---------

``bypass.patch`` is a unified diff against the frozen RTL and testbench, which
stay as they are in ``rtl/`` and ``tb/``, so that make rebuilds the A0 and B0
databases from them. ``make bypass-sources`` copies ``rtl/`` and ``tb/`` to
``build/eco/bypass/`` and applies the patch there, with no fuzz. A patch that
no longer applies stops make with an error.

=========================  ==================================================
File                       Change
=========================  ==================================================
``rtl/zoom_pkg.sv``        configuration width
``rtl/ahb_regs.sv``        CTRL.BYPASS, its read-back, ID, configuration word
``rtl/core_link.sv``       BYPASS taken with the configuration word
``rtl/top_input.sv``       BYPASS sampled and latched at frame start
``rtl/top_output.sv``      frame-start flag of the item at the average
``rtl/top_residual.sv``    residual forced to zero for a bypassed frame
``rtl/zoom_top.sv``        the new connections
``tb/tb_zoom.sv``          ID and CTRL mask, BYPASS per frame from the case
                           files, tests ``bypass`` and ``bypass_reset``
=========================  ==================================================

The design description ``designs/zoom_top_bypass.json`` lists the patched
copy, so the bypass function's synthesis (``make synth-bypass``), its bench
runs, coverage and mutants (``make signoff-sources-bypass``), the metal-only
ECO (``make eco-metal``) and the sign-off of A1 and B1 all read the copy. The
reference model takes BYPASS from frame word 11 of the case files, which is
zero in every case of the base function.
