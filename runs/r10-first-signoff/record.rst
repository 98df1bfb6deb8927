r10: first routed base and whole sign-off
==========================================

r10 is the first run of the base from synthesis to GDS, built by ``make`` from commit dd21b1d with ``NUM_CORES=8``.
It carries one change against r09: after the tree, hold on the scan inputs is repaired apart from the functional paths, to a 5 ps margin in place of 20 ps.
Synthesis ran again (the RTL had changed without a change of function after r08), and so did every stage after it.
The whole ``signoff run signoff/vgu.toml`` then ran on its ``6_final.odb`` and GDS.

Hold repair after the tree
--------------------------

``flow/clock_repair.tcl`` counts the scan inputs' hold slack before repair (5 ps bins, clipped at 30)::

   [INFO FLW-0961] hold slack of 7826 scan inputs by 5 ps bin: -30 191 -25 68 -20 89 -15 149 -10 239
     -5 316 0 894 5 1585 10 893 15 1556 20 530 25 432 30 884

About 1,000 scan inputs were below zero and 2,800 more under the old 20 ps margin.
The functional pass with the scan inputs excluded inserted 1,141 hold buffers, the scan-input pass at 5 ps 2,944, and global routing 819 more, 4,904 in all against r09's 8,279.

Global and detailed routing
---------------------------

Global routing with M2 and M3 derated to 0.55 and 0.45 had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              366203        150467           41.09%             0 /  0 /  0
   M3              598324        236503           39.53%             0 /  0 /  0
   M4              675972        254689           37.68%             0 /  0 /  0
   M5              713966        215634           30.20%             0 /  0 /  0
   M6              510404        137572           26.95%             0 /  0 /  0
   M7              544088         46961            8.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 721380 um

This table is the congestion map that we read: no layer overflows anywhere, and the demand falls from 41% on M2 to 9% on M7.
The flow read setup +0.1 ps and hold +5.0 ps at global route.
Detailed routing converged, where r09's had not:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 17 to 63
   * - violations
     - 23,499
     - 3,863
     - 2,916
     - 88
     - 20
     - 8

It took 2 hours 12 minutes on 8 threads and 27 GB, and left 600 mm of wire.
The 8 markers that stayed are M4 spacing, one at ``rd_out[0]`` of each south-row SRAM (``bank_read_data[0]``, ``[64]`` and so on).
The SRAM is mirrored there, so that pin lies 0.048 um below the top edge, and the abutting north-row SRAM's M4 obstruction starts at that edge.
No route can clear it, so the iterations from 17 to 64 changed nothing and took about half an hour; ``flow/detail_route.tcl`` now stops at 30.
The array needs a gap between its two rows, which is a floorplan change.

``routed.png`` shows M2 to M7 of the GDS (``make routed-map``).
The M7 wires (olive) gather in the middle third, over the array, where the crossbar's read data crosses to the lanes, and the west strip carries almost none.

Timing on the routed layout
---------------------------

``make report-route`` reads ``6_final.spef`` with one corner a session, func mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - endpoints below zero
     - hold WNS (ps)
     - hold endpoints below zero
     - grant loop (ps)
   * - SS
     - -30.5
     - -376.7
     - 46
     - +7.0
     - 0
     - -30.5
   * - TT
     - +124.9
     - 0
     - 0
     - -0.8
     - 1
     - +217.7
   * - FF
     - +189.8
     - 0
     - 0
     - -10.0
     - 39
     - +346.3

The worst setup paths at SS are all grant loop paths, from the lanes' request registers through the arbiters into another lane's word and bank registers::

   -30.5  g_lane[3].lane_issue/request_bank[14]  ->  g_lane[6].lane_issue/request_word[5]
   -22.8  fill/row_written[0]                    ->  g_lane[0].lane_issue/request_word[2]
   -16.1  fill/row_written[1]                    ->  g_lane[1].lane_issue/request_bank[15]

The first one, read from the report:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                     387.8  387.8   clock network delay (propagated)
        2   22.2  219.3  154.3  542.1 v g_lane[3].lane_issue/request_bank[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        5    7.3  132.1  110.1  652.2 ^ g_lane[3].lane_issue/_3105_/Y (INVx1_ASAP7_75t_SL)
        1   15.2  133.4   84.4  875.9 v _45_/Y (OR4x1_ASAP7_75t_SL)
       38   34.9   66.7   49.2 1106.0 v g_lane[6].lane_issue/place5815/Y (BUFx5_ASAP7_75t_SL)
                     308.6 1217.6   clock network delay (propagated)
                           -30.5   slack (VIOLATED)

Two things make it: the request register is an SDFHx1 that drives 22 fF of routed wire to the far arbiter at 219 ps of slew (154 ps from clock to output), where global routing's estimate had let it pass, and it is clocked 79 ps after the capturing register, an ungated lane register against a gated one.
The hold misses at FF are mostly scan inputs (``lane_result_data[39]`` to ``g_slot[3].data[3]/SI``, -10.0 ps), which were repaired to 5 ps before routing, and one SRAM write data register (-6.2 ps).
Both kinds are for an ECO on the routed database, which was not run.

Clock tree on the routed layout
-------------------------------

``make check-clock`` on ``6_final.odb`` with ``6_final.spef``, over every flop and SRAM clock pin:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - insertion delay (ps)
     - skew (ps)
   * - func, SS
     - 408.9
     - 102.3
   * - func, TT
     - 331.9
     - 90.4
   * - func, FF
     - 293.2
     - 86.2
   * - shift, SS
     - 422.2
     - 102.3
   * - shift, TT
     - 341.8
     - 90.4

Insertion misses 350 ps at SS, and skew misses 80 ps at every corner.
On the tree database (placement parasitics) the same tree had read 414.2 and 94.4 ps at SS.
The latest sink is the clock pin of SRAM bank 15, whose buffer input sees 152 ps of slew over the tap wire.
Tracing the latest register's clock showed why the tree is long: the builder put seven delay buffers (about 100 ps) between the trunk and the ungated registers' tree, to match its own estimate of the gated branches, which arrive earlier in fact.
r11 takes buffers off that chain.

Sign-off
--------

The first whole run (``signoff run signoff/vgu.toml --record``, 28 minutes at ``-j 4``) wrote ``runs/signoff.csv`` and ended::

   SIGNOFF FAIL vgu (not signed off): 14 passed; failed: grid, power, drc, lvs, corners, parasitics, sdc,
   constrained, exceptions, record; open: routing, ir, slack, clocks, electrical

Every check in the failed list failed only because ``signoff/pending`` still listed it from r09 with nothing left to fail (``nothing fails under the pending row``): DRC, LVS, the grid, power, parasitics, corners and the constraint checks all passed on this layout.
The pending list was then cut to the five checks that miss, each with r10's figure, and the whole run was made again (29 minutes)::

   SIGNOFF OPEN vgu (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults

The misses:

* slack: the setup and hold misses above (setup -30.5 ps at SS, hold -10.0 ps at FF and -0.8 ps at TT).
* electrical: 61 pins over the 320 ps slew limit at SS (worst 351 ps at ``read_crossbar/place7873/A``), and four scan ports (``scan_in[2]``, ``scan_out[2]``, ``scan_out[8]``, ``scan_out[9]``) that meet logic with no buffer between.
* clocks: 23 of 1,941 port registers more than 45.5 ps from the mean arrival at SS (worst 50.2 ps), and one at TT.
* routing: the 8 M4 markers at the SRAM pins.
* ir: 10.9% on VDD (76.1 mV at SRAM bank 12) and 8.5% on VSS (59.7 mV at bank 15), against 3%, with 3 mW in each SRAM and the bumps of ``[power]``.
  Binned over the core from sign-off's ``VDD.voltage.csv``, the worst drop is 7 to 20 mV above the array and grows towards the south edge, to 40 to 76 mV over the south row of SRAMs.
  Counted from the database, the M5 to M9 straps and their vias cover the array as densely as the rest of the core, so the cause is not yet known.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (global route)
     - r10 (routed)
   * - hold buffers
     - 8,279
     - 4,904
   * - detailed route violations
     - 6,733 after 3 iterations
     - 8 after 64 iterations
   * - setup WNS / TNS at SS (ps)
     - +0.4 / 0 (global route)
     - -30.5 / -376.7
   * - hold at FF (ps)
     - +14.6 (global route)
     - -10.0
   * - grant loop at SS (ps)
     - 100.1 (global route)
     - -30.5
   * - clock insertion / skew at SS (ps)
     - 395.1 / 82.5 (tree database)
     - 408.9 / 102.3
   * - IR drop VDD / VSS
     - not run
     - 10.9% / 8.5%
   * - DRC, LVS
     - not run
     - pass, pass

Not run
-------

* No ECO on the routed database, so the setup, hold, slew and port-buffer misses stand as routed.
* The IR drop was not traced to its cause.
* The grant loop's bound and the clock balance of r11 were not in this run.
