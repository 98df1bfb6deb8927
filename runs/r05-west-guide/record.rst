r05: region guide over the west strip
=====================================

The floorplan puts the command decoder, the pass sequencer and the reset registers in the west strip.
On r04 the placer put the command decoder and both reset registers there on its own, next to their pins, but spread the pass sequencer over a band just east of the strip (x from 17 to 144 um, y from 75 to 85 um), towards the lanes whose pointers it reads.
We tried an inclusive region over the whole strip (core edge to 2 um short of the array, full height) holding the 1,533 instances of the three units, on the r04 netlist and outline.

Result
------

Global placement and the placement repair ran as usual, but legalization failed::

   [INFO DPL-0034] Detailed placement failed on the following 31 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 31 cells are outside the group but were placed inside the region by the global placer: the input and output buffers of the west and south-west pins, the clock mux and a few wire buffers.
They lie farther than the legalizer's 500-site reach from the region's edge.

Decision
--------

The flow has no region guide.
The placer meets the intent for the decoder and the reset registers, and the pass sequencer sits beside the strip, where its connections to the lanes are shorter.
A guide that leaves the pin zones out, or that takes in the port buffers, was not tried.
