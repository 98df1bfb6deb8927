r15b: release 1.0's final revision signed off again with the mended shift SDC
==============================================================================

Release 1.0's final revision (r15) is the final revision that is signed off, since that of releases 1.1 and 1.2 misses its power goal.
Its sign-off held ``scan_en`` at the port in shift mode and so timed no register behind a clock gate in that mode (``runs/r21-shift-constraints/record.rst``).
r15b rebuilds it and signs it off with the shift SDC of release 1.2.

How it ran
----------

A fresh clone checked out at commit 60c2812 (release 1.0), with three files taken from commit 2589b66 (``git checkout 2589b66 -- constraints/vgu_shift.sdc flow/check_place.tcl scripts/check_clock.tcl``; none of them is a stage input, and between 60c2812 and 2589b66 they differ only by the shift-mode change), an empty build folder and the specification's locked files beside it::

   NUM_CORES=8 make final-signoff-revision

It ran from 08:24 to 12:44:20 UTC on 2026-12-26 beside r21, sharing r21's threads lock (its ``build/threads.lock`` was a link to r21's), so its multi-threaded stages waited on r21's and its time is not comparable with r16's.
It built the base to its floorplan and the final revision through the ECO stage and GDS, then ran sign-off, the own checks and the clock check.

Result
------

::

   SIGNOFF PASS vgu_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks passed
   clock check passed

``lock`` and ``record`` pass (``runs/signoff.csv`` of 60c2812, r15's figures).
The layout repeats r15 and r16: the ECO stage closed in its third round (setup at SS -3.0 ps before it, +5.0 ps after), 8,305.6 um2 of cells, 658,798 um of wire, 132.64 mW, utilization 47.8%, SLVT 5.69%, grant loop +27.1 ps, clock insertion func 327.2 / 261.8 / 228.5 ps and shift 325.5 / 260.3 / 227.1 ps, skew 66.7 / 56.6 / 52.4 ps, scan shift through 7,946 flops.

Sign-off's ``slack`` check, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - check
     - func
     - shift (10 ns)
   * - setup SS / TT / FF
     - +5.0 / +151.8 / +207.6
     - +5,799.1 / +6,069.5 / +6,205.1
   * - hold SS / TT / FF
     - +21.5 / +11.3 / +4.2
     - +22.2 / +11.3 / +4.9
   * - output hold SS / TT / FF
     - +83.1 / +55.3 / +38.0
     - +83.1 / +55.3 / +38.0

The worst shift-mode setup is ``scan_en`` into the test enable of ``g_lane[4].reorder/g_slot[0].slot_gate/gate``; the worst shift-mode hold at FF is ``scan_in[2]`` into the scan input of ``g_lane[1].reorder/g_slot[4].data[5]``, a register behind a gate.
``constrained`` reads 0 register clock pins without a clock and 0 unconstrained endpoints in both modes; ``timed_endpoints`` is 35,844.
No shift-mode miss appeared, so nothing was repaired.

Views
-----

``make final-views`` and ``make final-views-bad`` ran in the clone on r15b's databases.
The functional SDCs resolve to r15's arrivals; the shift SDCs carry the pin-level case analysis, and their mean ``scan_clk`` arrival, now over every register, is 295.0 / 249.7 ps (late / early) at SS, 235.8 / 200.2 ps at TT and 205.4 / 174.7 ps at FF, against r15's 291.7 / 247.9, 233.9 / 198.9 and 203.7 / 174.2 ps.
Every standalone SDC matches its mode SDC at every port (2,640 port slacks each, largest difference 0.001 ps), and the bad case fails with 2,540 port slacks off by 2 ps.

Release run
-----------

``signoff run signoff/vgu_final.toml --release -j 4 --out build/signoff/release-final`` in the clone, on r15b's databases::

   SIGNOFF PASS vgu_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
