Floorplan
=========

The LFE5U-85F die is 126 columns by 95 rows of tiles. Its block RAMs lie in
four rows (Y22, Y46, Y70 and Y82) and its multipliers in three (Y10, Y34 and
Y58). The I/O banks of :doc:`pins` ring the die: the SDRAM and the laser
outputs on the top banks 0 and 1, the right link side and half of the bridge
on the right banks 2 and 3, the left link side and the other half of the
bridge on the left banks 6 and 7, and the interlock on bottom bank 8.

Fixed sites
-----------

Only the beamformer's trace banks and multiplier squarers are fixed, by
``flow/floorplan.py``, which nextpnr runs before placement
(``--pre-place``). Everything else is placed by nextpnr's static placer.

=============================  ====================  ==================================
Cells                          Sites                 Reason
=============================  ====================  ==================================
element banks 0 to 11          EBR row Y82           every other slot, left to right
element banks 12 to 37         EBR row Y70           right to left
element squarers 12 to 37      DSP row Y58           above their banks
element banks 38 to 63         EBR row Y46           left to right
element squarers 38 to 63      DSP row Y34           above their banks
other block RAMs, multipliers  EBR row Y22, DSP Y10  left to the placer
=============================  ====================  ==================================

An element's two blocks sit side by side in one slot of a nine-column group,
and its two squarers sit in the DSP row above in the same columns. The
element order snakes from row to row, so elements that are next to each
other in the sum trees are next to each other on the die. The slot plan is
given in full in :doc:`engine`.

The plan exists because the design did not route without it. Left free, the
placer put the two blocks of one element and its squarers in different rows,
the bank read data ran 30 tiles on average to its slice, and router2 did not
converge (grade-8 runs 1 and 2). With the plan the engine fills the middle of
the die between the element rows. In run 11 the placer put the frame
buffer's and the conditioner's block RAMs in EBR row Y22 and the
conditioner's, coherence window's and envelope's multipliers in DSP row Y10,
below the engine, and the coherence window's two block RAMs in the free
slots of row Y82.

Checks
------

``make pack`` runs the plan against the packed design together with
``flow/floorplan_check.py``, which fails when a cell named by the plan is
missing from the netlist, when a site is given twice, or when a squarer of
the netlist has no site. A change of ``LUT_SQUARES`` in ``rtl/engine`` must
be made in ``flow/floorplan.py`` as well.

Placement
---------

Each place-and-route record in ``runs/`` carries a picture of the placement
of its first seed, drawn by ``flow/placement_png.py`` from the routed
netlist. Every tile is coloured by the unit that owns most of its cells, and
the legend names each unit with its cell count.
