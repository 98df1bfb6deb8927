r21: both revisions signed off again with the mended shift-mode SDC
=====================================================================

Why
---

Up to commit 7dd21d6, ``constraints/vgu_shift.sdc`` held ``scan_en`` at 1 by case analysis on the port.
The port also drives the test enable (SE) of every clock gate, and OpenSTA passes no clock edge through an ``ICGx*`` whose SE is held constant, so in shift mode every register behind a gate had no clock: its scan-shift setup and hold, and its paths to ``scan_out`` and the other outputs, were timed at no corner.
The shift-mode halves of the sign-offs of release 1.0 (r15, r16) and release 1.1 (r19, r20) were therefore incomplete; their functional-mode halves are unaffected.

Commit 2589b66 puts the case analysis on the SE pins of the scan flops (``SDF*`` cells) and gives ``scan_en`` the shift input budget, so that the gates' test enable is timed from the port.
The placement check (``flow/check_place.tcl``) no longer exempts shift mode from its unconstrained-endpoint test, and the clock check no longer lifts the case analysis.
On r21's global placement of the base (``3_3_place_gp.odb``):

.. list-table::
   :header-rows: 1

   * - shift SDC
     - placement check, shift mode
   * - commit 7dd21d6 (case analysis on the port)
     - ``Warning: There are 7739 unconstrained endpoints.`` ``FAIL: unconstrained endpoints in the shift mode``
   * - commit 2589b66
     - ``PASS: global placement check, shift mode``
   * - commit 2589b66 with the case put back on the port (``make ci-place-bad``)
     - ``FAIL: unconstrained endpoints in the shift mode``, as it must

The 7,739 endpoints were the D and SI pins of the registers behind the gates (reorder slots 2,906, issue window entries 520, write queues 974, fill's row register 482, result registers 460, command entries 181, index registers 119 and others), the SRAMs' write data pins (1,024), which fill's gated row register feeds, and ``lane_result_data`` (512).
The functional SDC holds ``scan_en`` at 0, which passes the clock through the gates; the flow SDC leaves it free, so the layout's repair always saw these paths, and the layout stages' inputs did not change.

How it ran
----------

``NUM_CORES=8 make signoff`` on a fresh clone of commit 7dd21d6 with an empty build folder and the specification's locked files beside the checkout, from 08:10:58 to 11:34:09 UTC on 2026-12-26 (3 h 23 min).
While the layout stages ran, the clone was brought to commit 2589b66 (``git pull --ff-only``), which changes no input of any stage key (the keys hash the files that each stage reads, and none of the changed files is among them); every sign-off run, own check, clock check and comparison ran at 2589b66.
The run shared its threads lock with r15b (release 1.0's final revision, built at the same time; ``runs/r15b-shift-signoff/record.rst``), so its multi-threaded stages waited on those of r15b, and its time is not comparable with r19's.
No make target failed (the log has no make error; the comparison's bad case failed as it must).

Verdicts::

   [base] SIGNOFF PASS vgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   [base] own checks passed
   [base] clock check passed
   [final] SIGNOFF OPEN vgu_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   [final] own checks passed
   [final] clock check passed
   COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical
   COMPARE FAIL: 4 differences        (the bad case)

``lock`` and ``record`` pass for both revisions.
The final revision's one open item is the listed power goal (``cell_power_mw`` 30.906 against at most 28.4), as in r19 and r20.
``constrained`` reads 0 register clock pins without a clock and 0 unconstrained endpoints in both modes for both revisions.

Both revisions repeat their previous layouts figure for figure: the base r15's and r19's, the final revision r19's (setup, functional hold, grant loop, clock figures, slew, IR drop, cells, SLVT share, utilization, power; one clean ECO round each).
``timed_endpoints`` rose with the newly clocked registers, from 35,171 to 35,373 in the base and from 35,645 to 35,844 in the final revision.

Timing by mode and corner
-------------------------

Sign-off's ``slack`` check (``build/signoff/full`` and ``build/signoff/final``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - check
     - base, func
     - base, shift
     - final, func
     - final, shift
   * - setup SS / TT / FF
     - +22.1 / +169.5 / +240.7
     - +5,890.6 / +6,168.7 / +6,301.2
     - +6.2 / +162.8 / +236.0
     - +5,838.4 / +6,112.3 / +6,242.7
   * - hold SS / TT / FF
     - +10.5 / +10.4 / +5.0
     - +11.2 / +11.1 / +5.0
     - +16.4 / +12.0 / +4.5
     - +17.2 / +12.0 / +4.5
   * - output hold SS / TT / FF
     - +91.1 / +62.2 / +44.2
     - +91.1 / +62.2 / +44.2
     - +83.4 / +54.0 / +38.0
     - +83.4 / +54.0 / +38.0

The worst shift-mode setup path in both revisions is the port ``scan_en`` into the SE pin of a clock gate (``g_lane[7].reorder/result_gate/gate`` in the base, ``g_lane[4].reorder/g_slot[0].slot_gate/gate`` in the final revision), which the old SDC held constant.
The worst shift-mode hold at FF runs between two registers behind gates (base: ``g_lane[5].reorder/g_slot[5].data[24]`` into the scan input of ``g_slot[1].data[16]``; final: ``fill/bank_write_data[499]`` into ``g_bank[7].sram/macro/wd_in[51]``), and equals the functional one: the flow's hold repair had already met these paths under the flow SDC.
The worst shift-mode output setup now starts at gated registers (``g_slot[5].data[47]`` to ``scan_out[11]`` in the base, ``oldest_slot[0]`` to ``scan_out[5]`` in the final revision).
No shift-mode miss appeared, so no ECO was needed.

Clock check and own checks
--------------------------

The clock check, now with the shift SDC as it stands, finds a ``scan_clk`` arrival at every flop and SRAM clock pin (7,842 in the base, 7,962 in the final revision) and reads r15's and r19's figures: base insertion func 324.9 / 261.4 / 230.2 ps and shift 323.2 / 259.9 / 228.8 ps, skew 65.2 / 56.5 / 54.3 ps; final 313.4 / 250.5 / 220.6 ps and 311.7 / 249.0 / 219.2 ps, skew 49.6 / 42.4 / 42.0 ps.
Scan shift passes (16 chains, 7,826 and 7,946 flops), four-state passes, and the layout figures are r19's (grant loop +129.5 and +36.7 ps, SLVT 4.55% and 5.71%, utilization 45.3% and 47.4%).

Views
-----

``make views``, ``make views-bad``, ``make final-views`` and ``make final-views-bad`` ran in the clone on r21's databases.
The shift SDCs now carry the pin-level case analysis, and the mean ``scan_clk`` arrival that the port delays count from now includes the gated registers:

.. list-table::
   :header-rows: 1

   * - revision, shift mode
     - SS late / early (ps)
     - TT late / early (ps)
     - FF late / early (ps)
   * - base, r21
     - 293.5 / 247.3
     - 234.0 / 198.4
     - 203.2 / 173.6
   * - base, r15 (old SDC)
     - 292.1 / 246.4
     - 234.1 / 197.9
     - 203.2 / 174.4
   * - final, r21
     - 296.7 / 250.4
     - 235.2 / 201.0
     - 205.0 / 173.8
   * - final, r19 (old SDC)
     - 295.0 / 249.9
     - 235.6 / 199.8
     - 204.2 / 174.5

The functional SDCs resolve to r15's figures (base) and r19's (final).
Every standalone SDC matches its mode SDC at every port (2,640 port slacks each, largest difference 0.001 ps), and the bad cases fail as they must.

Record
------

``signoff run signoff/vgu.toml --record`` and ``signoff run signoff/vgu_final.toml --record`` (``-j 3`` each, ``--out build/signoff/record-base`` and ``record-final``) on r21's databases renewed ``runs/signoff.csv``: only ``timed_endpoints`` changed (35,373 and 35,844), every other figure is r19's.
They read ``SIGNOFF PASS vgu: 28 passed`` and ``SIGNOFF OPEN vgu_final (not signed off): 28 passed; open: goals``, with ``record`` not applicable, as in any ``--record`` run.

Release run
-----------

``signoff run signoff/vgu.toml --release -j 4 --out build/signoff/release-base`` in the clone, on r21's databases with the renewed ``runs/signoff.csv``::

   SIGNOFF PASS vgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final revision's release run was not repeated: its power goal is open, and a release run accepts nothing open.
