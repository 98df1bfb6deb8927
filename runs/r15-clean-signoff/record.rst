r15: one ``make signoff`` from a clean checkout, both revisions
===============================================================

r15 is the whole project built and signed off by one command on a fresh clone of commit 25ee9d0, with an empty build folder::

   git clone <repository> vgu-clean && cd vgu-clean
   NUM_CORES=8 make signoff SIGNOFF_ARGS=--record

The command ran from 02:51:54 to 06:25:23 UTC on 2026-12-25 (3 h 34 min) on the 15-core, 48 GiB build machine, and exited with status 0.
It built the base from synthesis to the floorplan, then both revisions side by side (commit 25ee9d0's threads lock kept one of global placement, detailed routing, an ECO round or a sign-off run at a time), signed each off with ``signoff run``, ran the own checks and the clock check on each ``6_final.odb``, and compared the two final databases.
The final revision started from this run's own base floorplan database, not from r12's.

Verdicts
--------

The command's own lines::

   [base] SIGNOFF PASS vgu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   [base] own checks passed
   [base] clock check passed
   [final] SIGNOFF PASS vgu_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   [final] own checks passed
   [final] clock check passed
   COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical
   COMPARE FAIL: 4 differences        (the bad case: one SRAM moved 1 um, one pin 0.048 um)

``lock`` is not applicable in the fresh clone, because there is no copy of the specification's locked limits beside it to compare with.
``signoff run signoff/vgu.toml --only lock`` and the same for ``vgu_final``, run in the development checkout whose ``signoff/vgu.limits.toml`` is byte for byte the clone's, read ``PASS lock`` (2 of 2 and 1 of 1 items).

Release runs on the same databases, ``-j 4``, in the clone, after the command::

   signoff run signoff/vgu.toml --release         SIGNOFF PASS vgu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vgu_final.toml --release   SIGNOFF PASS vgu_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Base
----

The base repeated r14 figure for figure.
Its floorplan, global placement and placed database have the same SHA-1 as r12's and r14's (``2a2d63c72d3d`` for ``3_place.odb``); the tree step's log reports the same figures as r14's line for line (only the echoed commands differ, because r14's tree step was run from a stage script); the detailed route ended with 0 violations and 596,018 um of wire as r14's did; and ``runs/signoff.csv`` came out unchanged for ``vgu``.
The databases from the tree step on differ from r14's in their bytes (``4_cts.odb``, ``6_final.odb``), and the GDS too; we did not find which bytes.
Every figure in the r14 record (``runs/r14-budgeted-tree/record.rst``) therefore holds for r15's base: setup +22.1 ps at SS, hold +10.5 / +10.4 / +5.0 ps, grant loop +129.5 ps, check-clock func 324.9 / 261.4 / 230.2 ps, shift 323.2 / 259.9 / 228.8 ps, skew 65.2 / 56.5 / 54.3 ps, IR 2.65% / 2.58%, 52,144 cells, SLVT 4.55%, utilization 45.3%.

Stage times (wall clock, from the flow's logs, sharing the machine with the final revision): synthesis 2 min, global placement 4 min, repair and detailed placement 2 min, tree step 13 min, global route 12 min, detailed route 24 min (12.9 GB peak), one clean ECO round of 19 min after 28 min waiting on the lock for the final revision's detailed route, final stage 6 min, sign-off 16 min.

Final revision
--------------

Its placement is r13's (``3_place.odb`` has r13's SHA-1); the tree step and everything after it ran on the current flow, so the clock mux is the AO22 and the trunk keeps the default width, which r13 had not.

The tree step's own lines::

   [INFO FLW-0959] clock mux clock_mux/_4_ and clock_mux/_3_ replaced by clock_mux/clock_select (AO22x2)
   [INFO FLW-0953] clock trunk of 3 BUFx16f_ASAP7_75t_SL from (3.8, 2.2) to (118.6, 89.6) um
   [INFO FLW-0959] 199 clock gates at the taps, 61 of them clones
   [INFO FLW-0961] 236 branches below 16 taps
   [INFO FLW-0963] branch means 303.1 to 329.5 ps, median 315.8 ps, 0 branches resized
   [INFO FLW-0964] hold slack of 7946 scan inputs by 5 ps bin: -25 1 -10 1 -5 14 0 25 5 145 10 401 15 5071 ...

Hold repair after the tree inserted 3,266 buffers for the functional endpoints and 36 for scan inputs; global route added 54 hold buffers and resized 6 cells, with no overflow.
Detailed routing took 28 min (13.4 GB peak) and ended with 0 violations.
The other stages: global placement 4 min, repair and detailed placement 6 min, tree step 22 min, global route 17 min, ECO 3 rounds of about 20 min each, final stage 6 min, sign-off 16 min.

The ECO stage needed all three of its rounds (``VGU_ECO_ROUNDS`` 3):

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS at SS, before / after (ps)
     - hold WNS at FF, before / after (ps)
     - slew pins at SS, before / after
     - what changed
   * - 1
     - -6.0 / -0.8
     - -5.6 / +5.0
     - 46 / 0
     - 28 cells added, 9 drivers upsized, setup by sizing, threshold and pin swaps
   * - 2
     - -0.8 / -3.0
     - +5.0 / +5.0
     - 0 / 0
     - 80 cells resized (71 threshold), 12 pin swaps
   * - 3
     - -3.0 / +5.0
     - +5.0 / +5.0
     - 0 / 0
     - 1 threshold swap, 2 pin swaps; ``ECO STATE clean after routing``

Round 2 made the worst path worse.
Its repair read +10.0 ps on every endpoint with the previous round's parasitics, but after routing ``g_lane[7].lane_issue/lookup_gather[0]`` to ``context_layout[1]`` read -3.0 ps.
That path has a 91 um net (``g_lane[7].lane_issue/net10724``, 33 fF, from a BUFx6f at x = 84 um to two loads at x = 175 um) that costs about 100 ps of wire in both rounds, and its capture register is clocked 42 ps before its launch register.
The ECO only sizes and swaps, so it cannot shorten that wire; the pin swap of round 3 recovered it.
The path is the cause of the thin setup margin, and the ECO closed it in its last allowed round.

Sign-off figures (``signoff run signoff/vgu_final.toml``, extracted, 5% OCV), with the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - r13 after the ECO
     - r15, final revision
     - limit
   * - setup WNS at SS (ps)
     - +6.1
     - +5.0 (into ``g_lane[7].lane_issue/context_layout[1]``)
     - at least 0
   * - hold WNS at SS / TT / FF (ps)
     - +20.7 / +9.2 / +3.1
     - +21.5 / +11.3 / +4.2
     - at least 0
   * - grant loop at SS, layout figures (ps)
     - +34.6
     - +27.1
     - at least 0
   * - clock insertion, func mode, SS / TT / FF (ps), check-clock
     - 323.0 / 258.3 / 225.9
     - 327.2 / 261.8 / 228.5
     - 350
   * - clock insertion, shift mode, SS / TT / FF (ps), check-clock
     - 336.3 / 268.3 / 234.1
     - 325.5 / 260.3 / 227.1
     - 350
   * - clock skew, SS / TT / FF (ps), check-clock
     - 66.7 / 56.8 / 53.3
     - 66.7 / 56.6 / 52.4
     - 80
   * - port register skew at SS, clock slew at TT (ps)
     - -
     - 14.1, 26.9
     - 45.5, 60
   * - worst slew at SS (ps)
     - 317.8
     - 319.8 (0 pins over, at ``g_lane[0].reorder/g_slot[3].data[44]/D``)
     - 320
   * - static IR drop, VDD / VSS
     - 2.66% / 2.59%
     - 2.66% / 2.59%
     - 3%
   * - router markers, DRC
     - 0, clean
     - 0, clean
     - 0, clean
   * - cells routed, SLVT share, utilization
     - 58,318, 5.64%, 47.9%
     - 58,264, 5.69%, 47.8%
     - SLVT at most 25%
   * - scan shift
     - 7,946 flops, 625 cycles
     - 7,946 flops, 625 cycles, pass
     - every bit back

With the AO22 mux, shift mode now runs 1.7 ps ahead of func mode at SS (r13: 13.3 ps behind).
The latest sink is ``g_lane[3].reorder/g_slot[1].data[27]`` in both modes, and the SRAMs arrive at 258.8 to 274.3 ps at SS, ahead of the registers that feed them.

What this run shows and what it does not
----------------------------------------

* It shows that the committed files build both revisions to SIGNOFF PASS with no hand step, and that the base's build repeats r14's figures at 8 threads.
* The final revision's margins are thin: setup +5.0 ps, the worst slew 0.2 ps under its limit and hold +4.2 ps at FF, and its ECO closed only in the last allowed round. A change upstream of the ECO can tip any of them.
* The final revision of r15 replaces r13 after the ECO as the signed-off final revision, since it is the one that the committed flow builds.
* ``make views`` and ``make final-views`` in the clone built both revisions' views from r15; the base's standalone SDCs and Liberty models are r14's but for comment lines, and the final revision's figures are in the integration notes.
* Not run: a second clean build to show that the final revision repeats as the base did.

``final_floorplan.png`` in this folder is the final revision's routed database in the units' colours (``make final-placement-map MAP_DB=build/final/vgu/results/6_final.odb``, run in the clone): the floorplan, SRAM rows and clock trunk of the base, as ``make compare-revisions`` requires.
The base's picture is r14's (``runs/r14-budgeted-tree/floorplan.png``), whose placement r15 repeats.
