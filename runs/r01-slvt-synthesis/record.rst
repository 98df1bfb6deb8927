r01: SLVT in synthesis
======================

We ran the first full-size placement with all three Vt flavours open to synthesis (``ASAP7_USE_VT = LVT RVT SLVT``, LVT first).
The RTL was the one with the revised lane issue window (6,403 flops after synthesis).
The flow went through detailed placement, with scan flops swapped and stitched, and with no setup repair after global placement.

Result
------

Timing met easily, but ABC picked SLVT wherever it was faster, and a third of the cells came out SLVT::

   worst slack max 84.1
   tns max 0.0
   Grant loop setup slack: 102.9 ps
   SLVT share of cells                34.8 % of 39453              at most 25 %                   MISS

The grant loop also stayed under its 120 ps target, because its cells were already fast and nothing sized the weak scan flop at its start.

Decision
--------

Synthesis now maps to LVT and RVT only (``SYNTH_DONT_USE = *_ASAP7_75t_SL`` on the synthesis step alone).
SLVT stays loaded, so repair can swap the few cells that need it.
r02 tried this.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
   * - WNS / TNS (ps)
     - +84.1 / 0
   * - grant loop slack (ps)
     - 102.9
   * - SLVT share
     - 34.8 %
   * - cell and tap area
     - 5,771 um2
   * - utilization
     - 43.2 % (core 221.184 x 120.960 um)

Not checked: hold with a built tree, and anything after placement.
