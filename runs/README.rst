Runs
====

These are the flow runs that decided something, each with a record in its folder and a picture of the placement (``placed.png``, one colour a unit, drawn by ``flow/placement_map.tcl`` and ``flow/placement_map.py``).
All were built by ``make place`` at full size, with scan flops swapped and stitched, clock gates, OCV derates and uncertainty in.

Timing is read by ``flow/report_place.tcl`` on the detailed placement: slow corner, func mode, ideal clocks, placement parasitics.
Hold is therefore only indicative.
Overflow is the global placer's final overflow.
Area counts standard cells and taps, and utilization adds the SRAMs, over the core.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - grant loop (ps)
     - overflow
     - area (um2)
     - utilization
     - SLVT
   * - r01
     - SLVT open to synthesis
     - detailed placement
     - +84.1
     - 0
     - +12.3
     - 102.9
     - 0.099
     - 5,771
     - 43.2 %
     - 34.8 %
   * - r02
     - LVT and RVT synthesis, first RTL drop
     - detailed placement
     - +10.2
     - 0
     - +12.3
     - 54.7
     - 0.099
     - 5,860
     - 43.5 %
     - 0 %
   * - r03
     - setup repair at placement with a grant loop bound
     - detailed placement
     - +11.3
     - 0
     - +12.5
     - 144.9
     - 0.0997
     - 5,776
     - 41.7 %
     - 0.1 %
