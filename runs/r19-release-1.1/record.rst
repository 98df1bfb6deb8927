r19: the clean-checkout build of release 1.1, and its release runs
===================================================================

r19 is the whole project built and signed off by one command on a fresh clone of commit 616706c, with an empty build folder and the specification's locked files beside the checkout, so that sign-off's ``lock`` check applies::

   git clone <repository> vgu-release && cd vgu-release
   NUM_CORES=8 make signoff SIGNOFF_ARGS=--record

The command ran from 19:19:52 to 22:02:17 UTC on 2026-12-25 (2 h 42 min; peak resident memory 15.9 GB) on the 15-core, 48 GiB build machine, and exited with status 2, for the reason given under Verdicts.
It built the base from synthesis to its floorplan, then both revisions side by side at 8 threads under the threads lock, signed each off, ran the own checks and the clock check on each ``6_final.odb``, and compared the two final databases.

Verdicts
--------

The command's own lines::

   [base] SIGNOFF PASS vgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   [base] own checks passed
   [base] clock check passed
   [final] SIGNOFF FAIL vgu_final (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults
   [final] own checks passed
   [final] clock check passed
   COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical
   COMPARE FAIL: 4 differences        (the bad case: one SRAM moved 1 um, one pin 0.048 um)

The final revision's ``record`` failed with ``nothing fails under the pending row vgu_final:record:listed: remove the row``.
That row listed the new figure ``cell_power_mw`` as missing from ``runs/signoff.csv``; ``--record`` wrote the figure, so nothing failed under the row, and a pending row under which nothing fails is itself a failure.
Commit 1b26405 takes this run's ``runs/signoff.csv`` (the base's rows unchanged, the final revision's rows renewed and ``cell_power_mw`` added) and removes the row.
``goals`` reads open: ``cell_power_mw`` is 30.906 mW against at most 28.4, the one row left in ``signoff/pending``.

Release runs, in the same clone updated to commit 1b26405, on r19's databases, ``-j 4`` each, side by side::

   signoff run signoff/vgu.toml --release --out build/signoff/release-base
   SIGNOFF PASS vgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/vgu_final.toml --release --out build/signoff/release-final
   SIGNOFF FAIL vgu_final (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
           fail cell_power_mw: 30.906 (at most 28.4) [open: ...]

A release run accepts nothing open, so the listed power goal fails it; every other check of the final revision passes, ``lock`` and ``record`` included.
The base of release 1.1 is signed off for release; the final revision of release 1.1 is not, because of the power goal alone.

Base
----

The base repeated r15 figure for figure, and ``runs/signoff.csv`` came out unchanged for ``vgu``: setup +22.1 ps at SS, hold +10.5 / +10.4 / +5.0 ps at SS / TT / FF, grant loop +129.5 ps, check-clock insertion func 324.9 / 261.4 / 230.2 ps and shift 323.2 / 259.9 / 228.8 ps, skew 65.2 / 56.5 / 54.3 ps, IR 2.65%, SLVT 4.55%, utilization 45.3%, one clean ECO round.

Final revision
--------------

The final revision repeated r18 figure for figure.
Its placed database has r16's and r18's SHA-1 (``95cc2e80966f`` for ``3_place.odb``); the databases from the tree step on differ from r18's in their bytes, but the tree step's log lines, the ECO report and every sign-off figure are r18's.

The tree step's own lines::

   [INFO FLW-0959] clock mux clock_mux/_4_ and clock_mux/_3_ replaced by clock_mux/clock_select (AO22x2)
   [INFO FLW-0953] clock trunk of 3 BUFx16f_ASAP7_75t_SL from (3.8, 2.2) to (118.6, 89.6) um
   [INFO FLW-0959] 199 clock gates at the taps, 61 of them clones
   [INFO FLW-0961] 236 branches below 16 taps
   [INFO FLW-0958] 549 clock tree cells swapped to SLVT
   [INFO FLW-0963] branch means 301.0 to 325.7 ps, median 316.3 ps, 24 branches resized    (last of six passes)
   [INFO FLW-0964] hold slack of 7946 scan inputs by 5 ps bin: -25 1 -10 2 -5 9 0 31 5 122 10 428 15 5103 20 906 25 474 30 870

The ECO stage closed in its first round (``build/final/vgu/reports/5_4_eco_round1.rpt``, slack in ps)::

   figure                                         before      after
   setup WNS slow                                   -3.7        6.2
   hold WNS slow                                     5.5       17.0
   hold WNS fast                                   -10.6        4.5
   slew and capacitance violations slow               52          0
   cells                                           58344      58387
   detailed route attempts                             1
   ECO STATE clean after routing

.. list-table::
   :header-rows: 1

   * - figure
     - r15, release 1.0
     - r19, release 1.1
     - limit
   * - setup WNS at SS (ps)
     - +5.0
     - +6.2
     - at least 0
   * - hold WNS at SS / TT / FF (ps), func mode
     - +21.5 / +11.3 / +4.2
     - +16.4 / +12.0 / +4.5
     - at least 0
   * - grant loop at SS, layout figures (ps)
     - +27.1
     - +36.7
     - at least 0
   * - clock insertion, func mode, SS / TT / FF (ps), check-clock
     - 327.2 / 261.8 / 228.5
     - 313.4 / 250.5 / 220.6
     - 350
   * - clock insertion, shift mode, SS / TT / FF (ps), check-clock
     - 325.5 / 260.3 / 227.1
     - 311.7 / 249.0 / 219.2
     - 350
   * - clock skew, SS / TT / FF (ps), check-clock
     - 66.7 / 56.6 / 52.4
     - 49.6 / 42.4 / 42.0
     - 80
   * - worst slew at SS (ps)
     - 319.8
     - 315.4 (0 pins over, at ``read_crossbar/_07534_/A2``)
     - 320
   * - static IR drop
     - 2.66%
     - 2.66%
     - 3%
   * - cells routed, SLVT share, utilization
     - 58,264, 5.69%, 47.8%
     - 58,371, 5.71%, 47.4%
     - SLVT at most 25%
   * - ECO rounds
     - 3 of 3
     - 1 of 3
     - 3
   * - ``power_mw`` (mW)
     - 132.64
     - 130.16
     - recorded
   * - ``cell_power_mw`` (mW)
     - 33.40
     - 30.91
     - at most 28.4 (open)

Hold at SS is 5.1 ps lower than in r15.
Its worst path (``build/signoff/final/timing/func/SS/hold.rpt``) is the input port ``scan_in[8]`` into the scan input of ``fill/bank_write_data[83]`` in func mode.
The port's delay counts from the reference register's clock arrival, 251.4 ps at SS, and the data reaches the scan input at 325.5 ps through the port buffer; the capturing register, on a clone of fill's row gate, is clocked at 297.9 ps, which with 8.0 ps of uncertainty and 3.1 ps of hold time requires 309.1 ps, so the slack is +16.4 ps.
r15's worst hold path at SS was not read for this record, so which change moved it is not known.
The worst hold, at FF, is +4.5 ps against r15's +4.2 ps.

Power of both revisions
-----------------------

Sign-off's ``power`` check on the bench's workload (``+test=workload``, 1.1 GHz, TT corner), and the split from its ``power/instances.tsv`` (``make power-breakdown`` and ``make final-power-breakdown`` in the clone):

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - base, r19 (= r15)
     - final revision, r19
   * - ``power_mw``
     - 130.33
     - 130.16
   * - ``macro_power_mw``: SRAM Liberty + the limits' 3 mW a bank
     - 98.82 = 50.82 + 48.00
     - 99.25 = 51.25 + 48.00
   * - standard cells (``power_mw - macro_power_mw``)
     - 31.51
     - 30.91
   * - flops
     - 9.25 (7,826)
     - 9.47 (7,946)
   * - clock buffers
     - 7.95 (1,223)
     - 5.78 (1,228)
   * - data buffers
     - 6.51 (5,192)
     - 7.21 (7,202)
   * - other logic
     - 5.20
     - 5.92
   * - inverters
     - 1.20
     - 1.12
   * - hold buffers
     - 0.95 (3,075)
     - 0.97 (3,227)
   * - clock gates
     - 0.45 (202)
     - 0.43 (199)
   * - ``leakage_power_mw`` (SRAMs 2.06 of it)
     - 2.20
     - 2.18

The classes' figures include the instances' share of their output nets' switching; the data buffers' figures include the SRAM input buffers (1.72 mW in the base and 1.85 mW in the final revision, in the SRAM unit's row of the breakdown).
The final revision draws 0.6 mW more than the base in standard cells with 6,200 more cells; its BUFx6f local trees give it 2.2 mW less in the clock buffers.

Views
-----

``NUM_CORES=4 make final-views`` and ``make final-views-bad`` in the clone, on r19's final revision: every standalone SDC matches its mode SDC at every port, mode and corner (2,640 port slacks each, largest difference 0.001 ps), and the bad case fails with 2,540 of 2,640 port slacks off by 2 ps.
The Liberty models' insertion on ``clk`` (min and max clock tree path) is 238.8 and 295.5 ps at SS, 188.9 and 236.7 ps at TT, 162.4 and 208.9 ps at FF, and the reference arrivals are func 298.5 / 251.4, 236.8 / 201.8, 206.4 / 174.6 ps and shift 295.0 / 249.9, 235.6 / 199.8, 204.2 / 174.5 ps (late / early at SS, TT, FF): r18's figures.
The base's views were not rebuilt.

What this run shows and what it does not
----------------------------------------

* It shows that commit 616706c builds both revisions with no hand step, that the base repeats r15 and that the final revision repeats r18, at 8 threads.
* The final revision's power goal is missed: 30.9 mW against 28.4. Its release run fails on that goal alone.
* The base and final revision pass every other check, the own checks, check-clock and the revision compare.
* r19 did not run ``make signoff`` on commit 1b26405 itself; that is r20, below.

r20: the clean build of commit 1b26405
--------------------------------------

``NUM_CORES=8 make signoff`` (without ``--record``, so that ``record`` compares with ``runs/signoff.csv``) on a fresh clone of commit 1b26405 with an empty build folder and the locked files beside it ran from 22:05:36 to 00:43:28 UTC (2 h 38 min, peak resident memory 16.0 GB, beside r19's release runs, views and a ``make ci``) and exited with status 0::

   [base] SIGNOFF PASS vgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   [base] own checks passed
   [base] clock check passed
   [final] SIGNOFF OPEN vgu_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   [final] own checks passed
   [final] clock check passed
   COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical
   COMPARE FAIL: 4 differences        (the bad case)

``lock`` (3 of 3 and 2 of 2 items) and ``record`` (17 of 17 and 22 of 22 figures) pass for both revisions, so every recorded figure repeated; the only open item is the power goal of ``signoff/pending``.

``final_floorplan.png`` in this folder is r19's routed final revision in the units' colours (``make final-placement-map MAP_DB=build/final/vgu/results/6_final.odb``, run in the clone): the floorplan, SRAM rows and clock trunk of the base, as ``make compare-revisions`` requires.
