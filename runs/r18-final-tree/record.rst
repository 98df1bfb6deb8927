r18: the final revision with local clock trees of BUFx6f
========================================================

r18 is the final revision built from r16's placement with the settings of ``FINAL CLOCK TREE`` in ``flow/config.mk`` (local trees of BUFx6f, r17), through global and detailed routing, the ECO stage, the final stage and GDS (``NUM_CORES=8 make final-signoff-revision`` in a build folder of its own), then signed off with ``signoff run signoff/vgu_final.toml``.
It is not a clean-checkout run: the base was not rebuilt beside it, so ``make compare-revisions`` was not run, and the frozen check compared it with the base's floorplan database only.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   FAIL  goals        3 of 4 items passed
           fail cell_power_mw: 30.906 (at most 28.4)
   FAIL  record       20 of 21 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): cell_power_mw
   SIGNOFF FAIL vgu_final (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

Both misses now stand in ``signoff/pending``: the power goal after three attempts, and the new figure until the release run records it.
The own checks (scan shift, four-state, layout figures) and check-clock at every corner and mode passed.

The ECO stage closed in its first round (``ECO STATE clean after routing``): the routed database read -3.7 ps of setup at SS on 3 endpoints and -10.6 ps of hold at FF on 6, and after the round +6.2 ps and +4.5 ps.
The placement is r15's, with the 91 um net in lane 7's window; the worst setup path is now ``g_lane[5].reorder/oldest_slot[2]`` to ``request_match/g_first[1].g_second[5].pair_match[3]`` (+6.2 ps), and we did not read the slack of the lane 7 path.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (release 1.0)
     - r18
   * - standard-cell power on the workload (mW)
     - 33.40
     - 30.91
   * - ``power_mw`` / ``macro_power_mw`` (mW)
     - 132.64 / 99.25
     - 130.16 / 99.25
   * - clock buffers / data buffers / flops (mW)
     - 8.01 / 7.54 / 9.47
     - 5.78 / 7.21 / 9.47
   * - setup at SS (ps)
     - +5.0
     - +6.2
   * - hold at SS / TT / FF (ps)
     - +21.5 / +11.3 / +4.2
     - +16.4 / +12.0 / +4.5
   * - worst slew at SS (ps)
     - 319.8
     - 315.4
   * - grant loop at SS (ps)
     - +27.1
     - +36.7
   * - insertion, func mode, SS / TT / FF (ps)
     - 327.2 / 261.8 / 228.5
     - 313.4 / 250.5 / 220.6
   * - skew SS / TT / FF (ps)
     - 66.7 / 56.6 / 52.4
     - 49.6 / 42.4 / 42.0
   * - clock slew, sign-off (ps)
     - 26.9
     - 34.6
   * - static drop (%)
     - 2.66
     - 2.66
   * - cells / SLVT share / utilization
     - 58,264 / 5.69% / 47.8%
     - 58,371 / 5.71% / 47.4%
   * - ECO rounds
     - 3 of 3
     - 1

The tree's power fell by 2.23 mW (clock buffers 8.01 to 5.78 mW) and the data buffers' by 0.33 mW; the rest of the standard cells moved by less than 0.1 mW.
Every margin of release 1.0 holds but hold at SS, which reads +16.4 ps against +21.5 ps (the worst hold, at FF, is +4.5 ps against +4.2 ps).
The smaller local buffers put the registers earlier, nearer the SRAMs: insertion fell by 8 to 14 ps and skew by 10 to 17 ps, and the grant loop gained 9.6 ps.

Standard-cell power is 7.5% below r15, short of the 15% that the target asks; ``runs/r16-power-breakdown/record.rst`` gives what limits it.

``clock_arrival.png`` (``make final-clock-map`` after check-clock) draws every register of r18 at its place, coloured by its clock arrival at SS in func mode, from 263.9 ps (blue) to 313.4 ps (dark red) in 9 bins of 5.5 ps; the SRAMs are the outlined boxes along the south edge.
