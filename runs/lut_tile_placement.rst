Lookup tile through placement
=============================

The tile was taken from synthesis through detailed placement with the scan
flops swapped in and the twelve chains stitched. It synthesizes to 11,218
cells, 2,872 of them flip-flops, and about 1,750 um2 of cells beside the
5,618 um2 of its eight banks. That is about half of the planned 22,000 cells,
so the banks set the size of the tile more than its logic does.

Floorplan size
--------------

The first floorplan had 10 um channels between the facing banks and allowed 12%
of growth from the scan netlist to the routed one. The bank block and the
keep-out corner then set the width, and the die was snapped to a coarse grid of
1.728 by 8.64 um, so the tile came out at 110.6 x 103.7 um with its cells at
36.7% of the free core. That is too far below the 52% that the routed tile must
reach, since the clock tree, hold buffers on the bank inputs and repair would
add far less than the 42% missing.

The growth allowance was raised to 25% for the hold buffers that the banks'
inputs will need, the die grid was set to the site and row pair (0.432 x
0.54 um), and the channels were narrowed to 6 um so that the bank block fitted
the smaller square. The tile came out at 104.1 x 104.2 um with its cells at
42.1% of the free core, which leaves the expected growth to bring it near 52%
at routing.

Barred cells in repair
----------------------

The first placement's repair used 3,776 of the smallest cells (names with
``xp``), which synthesis had been kept from because their pins crowd the
tracks. The same list is now barred in every layout stage (``LAYOUT_DONT_USE``
in the Makefile), and no such cell is left.

Synthesis margin
----------------

Synthesis now builds every level for paths 5% longer than the constraints
give, since the top's base-image adder tree, which synthesis had met by 1 ps,
missed by 67 ps after placement. The tile kept its margin with it, at a WNS of
+0.034 ns instead of +0.044 ns.

Bank channels
-------------

With 6 um channels the rows between facing banks were 2 um wide once the
macros' 2 um halos were taken off, so the pairs' capture registers and x
interpolation were placed in the south band and the east strip, away from
their banks. A trial global route on M2 to M6 (not a flow stage yet) found the
tightest place in the channel between banks 3 and 7, where their 278 bank pins
leave on M4::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (73.0, 61.6) (75.2, 63.8) um: 80% of what detailed routing can fill

The placement was repeated with 8.5 and 10 um channels, the die keeping its
area and growing in width:

=================  ================  ================  ================
Figure             6 um              8.5 um            10 um
=================  ================  ================  ================
die                104.1 x 104.2 um  106.3 x 102.1 um  109.3 x 98.8 um
WNS at placement   +0.034 ns         +0.056 ns         +0.064 ns
trial route        1 track over      26 tracks over    3 tracks over
=================  ================  ================  ================

At 10 um the logic of pairs 0 and 2 lies in and under the west channel. Pairs
1 and 3 go to the east strip with the y and z interpolation, and their bank
wires cross banks 5 and 7 on M5 and M6, where the trial route is tightest
(93% at 82, 61 um). The tile keeps 10 um channels, at an aspect of 1.11.

Scan ports
----------

For the top's sake, whose paths from the partitions' scan ports missed by up
to 179 ps, every switching port of the tile now has a buffer, its chains are
strips that leave and return to their own scan pins, and the twelve scan pin
pairs are spread along the south edge between the data pins. The tile's WNS
moved from +0.064 to +0.043 ns with its data pins spread wider.

Results
-------

=====================  ===============  ===============  ===============  ===============  ===============
Figure                 First floorplan  Sized floorplan  5% margin        10 um channels   Scan ports
=====================  ===============  ===============  ===============  ===============  ===============
die (um)               110.6 x 103.7    104.1 x 104.2    104.1 x 104.2    109.3 x 98.8     109.3 x 98.8
cells of free core     36.7%            42.1%            42.0%            42.5%            42.7%
WNS at placement (ns)  +0.055           +0.044           +0.034           +0.064           +0.043
TNS at placement       0                0                0                0                0
small ``xp`` cells     3,776            0                0                0                0
SLVT cells             0%               0%               0%               0%               0%
=====================  ===============  ===============  ===============  ===============  ===============

The worst path now runs from a step register of the y interpolation through
its multiplier and adder tree (``u_lerp_y0.step`` to ``u_lerp_y0.result``),
arriving at 817 ps of the 901 ps left after uncertainty. Hold, the clock tree, routing
and extraction are not run yet, so these slacks rest on ideal clocks and
placement estimates.
