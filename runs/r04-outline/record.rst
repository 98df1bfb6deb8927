r04: outline from the calibrated placed area
============================================

r03 showed that placement adds nothing to the synthesised cells beyond the scan flops, so ``VGU_PLACE_GROWTH`` went from 6 % to 0 and ``flow/outline.tcl`` now rounds the core height up to the 2.16 um grid, which keeps the final revision at or below 46 %.
The RTL had the revised command decoder and pass sequencer (6,402 flops, 36,216 logic cells as sign-off counts them).
A clean rebuild of the committed flow from synthesis reproduced this run exactly.

Outline
-------

The derivation, from ``2_0_outline.log``::

   synthesised cell area      5241.8 um2 (6402 flops, 16 SRAMs)
   scan flops add              466.7 um2
   placed base, estimated     5708.6 um2
   final revision             6165.2 um2 (+8%)
   SRAMs                      5778.4 um2
   core at 46% (taps 0.4%)   26192.3 um2
   core                    221.184 x 120.960 um = 26754.4 um2
   die                     225.504 x 125.280 um, aspect 1.800
   base utilization             43.3 %
   final utilization            45.0 %

The placed base came out at 5,779 um2 of cells and taps, 43.2 % of the core.
With the array flush with the east core edge, the west strip is 39.4 um wide.

Timing
------

Slow corner, func mode, ideal clocks, placement parasitics::

   worst slack max 15.4
   tns max 0.0
   worst slack min 12.4
   Grant loop setup slack: 146.1 ps

.. list-table:: Ten worst setup paths
   :header-rows: 1

   * - slack (ps)
     - start point
     - end point
   * - 15.4
     - ``g_write[1].write_queue/count[1]``
     - ``pass_sequencer/half_owner[0]``
   * - 20.1 to 22.1
     - ``g_write[1].write_queue/count[1]``
     - ``pass_sequencer/half_rows[2]``, ``[5]``, ``[6]``, ``[3]``, ``[10]``, ``[15]``, ``[13]``, ``[7]``, ``[4]``

All ten run from a write queue's count through the fill's all-heads-valid AND (``fill_pop``, ``AND4x1``, ``AND5x1``, ``AND2x2``) into the pass sequencer's half contexts, 20 cells deep.
They meet timing, but they are the least margin in the block.

The grant loop's worst path, from lane 1's request register for bank 0 to lane 5's window:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - delay (ps)
   * - request register
     - ``SDFHx1``
     - 93
   * - request inverter in lane 1, fanout 8
     - ``INVx1``
     - 109
   * - arbiter of bank 0
     - ``OAI21x1``, ``AND5x1``, ``AO32x1`` (fanout 13)
     - 189
   * - lane 5's grant, the OR over 16 banks
     - ``OR5x1``, ``OR3x2``
     - 126
   * - grant fanout in lane 5's window
     - ``BUFx3`` to 33 loads
     - 66
   * - next-state select
     - ``AO21x1``, ``OR3x1``, ``OA31x2``
     - 130

Other figures: ``lane_result_ready`` to the window's slot count has 62 ps of slack (386 ps inside the block after the 410 ps budget), the SRAM read path through the crossbar 270 ps, and hold into the SRAM inputs 51 ps before any tree.

Checks
------

``make ci-place`` passed in all three sessions (func, shift, flow), ``make check-floorplan`` passed every figure, and the early sign-off run passed lock, placement taps, exceptions, constrained and sdc (``SIGNOFF PARTIAL``).

To show that the checks fail, we moved bank 5 by 1 um east in a copy of a placed database (``setLocation`` in an odb session) and ran ``make check-floorplan VGU_CHECK_DB=...``::

   SRAMs at their planned places      15                           16                             MISS
     bank 5 at (162.18, 23.76) R0
   column gaps, north row             12.000 0.000 12.000 0.000 13.000 -1.000 12.000                                MISS
   [ERROR FLW-0950] 2 floorplan figures missed

and, from a copy of the tree whose func SDC names a port ``seq_start`` that does not exist, ``make ci-place``::

   [WARNING STA-0366] port 'seq_start' not found.
   FAIL: 1 warnings while reading the func SDC
   [ERROR FLW-0940] global placement check failed in the func mode

Both exited with an error.

Channels
--------

The two inner channels (between columns 2 and 3, and 4 and 5) hold 1,044 and 841 crossbar cells, 43 % and 35 % of their row area, and the outer two are almost empty (3 %).
The SRAM inputs will need about five hold cells each after the tree, some 1,400 for the four banks of a channel, which would bring the inner channels to about 75 % and 66 %.
No soft blockage was needed at placement; this is the first place to look if hold repair or global routing crowds.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - WNS / TNS (ps)
     - +11.3 / 0
     - +15.4 / 0
   * - grant loop slack (ps)
     - 144.9
     - 146.1
   * - hold, ideal clocks (ps)
     - +12.5
     - +12.4
   * - SLVT share
     - 0.1 %
     - 0.1 %
   * - global placement overflow
     - 0.0997
     - 0.0985
   * - cell and tap area
     - 5,776 um2
     - 5,779 um2
   * - utilization
     - 41.7 %
     - 43.2 %

Not checked: the clock tree, hold with real clocks, global routing and IR drop.
