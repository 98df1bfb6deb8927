r14: the base with the budgeted clock tree
==========================================

r14 is the base built to the clock plan's budget, the tree that the final revision's r13 had first.
It started from r12's placed database (the placement stage keys were unchanged) and ran the tree step and everything after it with ``make`` (``NUM_CORES=8``) with the tree step on the flow of commit 618810e, global and detailed route on 104ae50 (the same flow with the timing reports folded), and the ECO stage on the later commits named below.

Changes against r12
-------------------

* The clock tree of commit 5c7f88e: a trunk of three BUFx16f from the clock mux, two half buffers, 16 taps, the clock gates cloned at the taps, each branch balanced to within 6 ps of the median at SS, and the SRAMs on a tree of their own.
* The trunk's rule keeps the default width at double spacing (r13's doubled widths broke M4.W.3 and M5.W.3).
* The clock mux is one AO22x2, put in place of synthesis's AND2 and AO21, so that ``scan_clk`` passes one stage as ``clk`` does (r13: 13 ps later in shift mode, 1.1 ps over the insertion limit).

Tree step and global route
--------------------------

The tree step's own lines::

   [INFO FLW-0959] clock mux clock_mux/_4_ and clock_mux/_3_ replaced by clock_mux/clock_select (AO22x2)
   [INFO FLW-0953] clock trunk of 3 BUFx16f_ASAP7_75t_SL from (3.8, 2.2) to (118.6, 89.6) um
   [INFO FLW-0959] 202 clock gates at the taps, 64 of them clones
   [INFO FLW-0961] 238 branches below 16 taps
   [INFO FLW-0963] branch means 304.2 to 335.8 ps, median 316.4 ps, 0 branches resized
   [INFO FLW-0964] hold slack of 7826 scan inputs by 5 ps bin: -15 2 -10 4 -5 12 0 17 5 156 10 357 15 4909 ...

(The two FLW-0959 lines share a number; the clash is in ``flow/clock_trunk.tcl`` and is left for the next change to the tree step, since any edit there reruns the tree.)

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (r11's tree)
     - r14 (budgeted tree)
   * - hold buffers after the tree (functional, then scan inputs)
     - 1,032 and 184
     - 3,192 and 30
   * - buffers and hold buffers at global route
     - 228 hold
     - 54 for slew, 25 hold
   * - global route overflow
     - 0
     - 0 (M2 41.9%, M7 8.1%)
   * - worst setup / hold at global route, flow's estimate (ps)
     - +11.3 / +5.0
     - +2.3 / +5.1
   * - latest register clock arrival at global route, SS (ps)
     - 392.6 (tree database)
     - 342.6

The balanced branches cost three times r12's functional hold buffers, as in r13: the branches of different clock gates still differ by up to 30 ps.

Detailed route
--------------

Detailed routing took 30 minutes on 8 threads (12.6 GB peak): 20,074 markers after the first pass, 3,256 after the second, and 0 at the end.

Sign-off before the ECO
-----------------------

The routed database was finished once with ``SKIP_ECO=1`` and signed off in full (``build/signoff/r14-pre-eco``)::

   SIGNOFF FAIL vgu (not signed off): 26 passed; failed: clocks; open: slack, electrical

``clocks`` failed only on its stale pending row (``nothing fails under the pending row vgu:clocks``): every clock item passes, with port-register skew 16.7 ps at SS (limit 45.5 ps) and clock slew 23.0 ps at TT (limit 60 ps).
Setup is met at SS (+22.1 ps, into ``g_lane[6].lane_issue/request_bank[10]``); hold misses by 5.8 ps at FF on 6 endpoints, all behind ``scan_in[0]`` (4.4 ps at SS, 3.9 ps at TT, one endpoint); 13 pins are over the slew limit at SS, worst 344.1 ps at ``g_lane[2].reorder/g_slot[1].data[10]/D``.
IR drop is 2.65% on VDD and 2.58% on VSS, DRC and routing pass.

The own checks on that database all pass:

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r14 before the ECO
     - limit
   * - clock insertion, func mode, SS / TT / FF (ps)
     - 390.2 / 319.3 / 284.6
     - 324.9 / 261.4 / 230.3
     - 350
   * - clock insertion, shift mode, SS / TT / FF (ps)
     - 403.5 / - / -
     - 323.2 / 259.9 / 228.8
     - 350
   * - clock skew, SS / TT / FF (ps)
     - 102.3 / 94.1 / 92.8
     - 65.3 / 56.6 / 54.4
     - 80
   * - grant loop setup slack at SS (ps)
     - +118.9
     - +122.6
     - at least 120
   * - SLVT share
     - 3.2%
     - 4.49%
     - at most 25%
   * - utilization
     - 45.8%
     - 45.3%
     - 40 to 46%

The latest register in both modes is ``fill/bank_write_data[267]``; shift mode now reads 1.7 ps under func mode at SS, where r13 read 13.3 ps over it.

ECO and sign-off
----------------

The ECO stage of commit a361b5b (``runs/eco-stage/record.rst``) ended clean after one round: hold met at SS and FF (18 hold buffers), the 13 slew pins fixed by upsizing 4 drivers, setup unchanged at +22.1 ps, 0 router markers, 25 minutes in all.
The final stage and ``make signoff-revision SIGNOFF_ARGS=--record`` (``signoff run signoff/vgu.toml``, the own checks and the clock check on ``6_final.odb``, 6 threads) then read::

   SIGNOFF PASS vgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   layout figures: PASS
   own checks passed
   clock check passed

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted, 5% OCV, unless named)
     - r14 after the ECO
     - limit
   * - setup WNS at SS (ps)
     - +22.1 (into ``g_lane[6].lane_issue/request_bank[10]``)
     - at least 0
   * - hold WNS at SS / TT / FF (ps)
     - +10.5 / +10.4 / +5.0
     - at least 0
   * - grant loop at SS, layout figures (ps)
     - +129.5
     - at least 120
   * - clock insertion, func mode, SS / TT / FF (ps), check-clock
     - 324.9 / 261.4 / 230.2
     - 350
   * - clock insertion, shift mode, SS / TT / FF (ps), check-clock
     - 323.2 / 259.9 / 228.8
     - 350
   * - clock skew, SS / TT / FF (ps), check-clock
     - 65.2 / 56.5 / 54.3
     - 80
   * - port register skew at SS, clock slew at TT (ps)
     - 16.7, 23.0
     - 45.5, 60
   * - worst slew at SS (ps)
     - 316.0 (0 pins over)
     - 320
   * - static IR drop, VDD / VSS
     - 2.65% / 2.58%
     - 3%
   * - router markers, DRC
     - 0, clean
     - 0, clean
   * - cells routed, SLVT share, utilization
     - 52,144, 4.55%, 45.3%
     - SLVT at most 25%; utilization is recorded, not bounded, at this stage

The placement picture of the routed database (``make placement-map MAP_DB=build/vgu/results/6_final.odb``) is ``floorplan.png`` in this folder: the trunk runs from the clock mux at the south-west corner to the centre of the logic, where the two half buffers' arms begin.
