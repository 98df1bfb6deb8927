Own checks
==========

The VGU's sign-off leaves three things to us: a shift through every scan chain, a four-state start-up of the RTL and the layout figures that the plan sets limits on.
Each has a script under ``scripts/`` and a make target, and ``make own-checks`` runs all three on a copy of ``OWN_DB`` (``build/vgu/results/3_place.odb`` by default, ``6_final.odb`` once it exists).
Every script fails with a message on a miss, and also when it cannot run: a missing tool, file or report section, an unparsed line, a crash or a time-out.
Output goes to ``build/own``.
The root Makefile needs the line ``-include scripts/own_checks.mk``.

The figures in the first table are from the r08 placed database (reorder depth 6, 7,826 flops); those of the routed base follow at the end.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - r08 result
     - time
   * - ``scan-shift``
     - ``scripts/scan_shift.py``
     - pass
     - 20 s
   * - ``four-state``
     - ``scripts/four_state.sh``
     - pass (after the RTL change below; it failed on r08's RTL)
     - 3 s
   * - ``layout-figures``
     - ``scripts/layout_figures.tcl``
     - pass
     - 13 s

Scan shift
----------

openroad writes the database's netlist with ``write_verilog``.
The script traces each chain in that netlist from ``scan_in[c]`` through SI pins, buffers and inverters to ``scan_out[c]``, and counts the inversions on the way (every SDFH output is QN).
Cell models come from the kit's typical Liberty through ``read_liberty`` in yosys, the clock gate from ``model/cells/ICGx2_ASAP7_75t_L.v`` and the SRAM from ``model/fakeram7_128x64.sv``.
Icarus then shifts a 128-bit pattern into all 16 chains with ``scan_mode``, ``scan_en`` and ``rst_n`` high and ``clk`` low, clocked by ``scan_clk``.
Each chain gets its own walking one, alternating bits, a walking zero and 32 bits from a linear feedback register, so that swapped chains show.
A chain passes when ``scan_out`` returns every bit, inverted where the chain inverts, exactly as many cycles later as the chain has flops.
The script also fails when a scan flop is on no chain, when a chain forks or ends at the wrong port, and when chains differ by more than one flop.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - inverted
     - bits compared
     - misses
   * - 0 and 1
     - 490
     - no
     - 128
     - 0
   * - 2 to 15
     - 489
     - yes
     - 128
     - 0

::

   50813 instances, 7826 scan flops, 16 chains of 489 to 490
   scan shift: PASS, 16 chains, 7826 flops, 618 shift cycles

The r07 database (6,386 flops, 16 chains of 399 to 400) passed as well.

Not checked: capture, timing of the shift (the models have no delay), and the SRAMs, which are not scanned.

Four-state start-up
-------------------

The bench ``tests/four_state_tb.sv`` starts the RTL from Icarus's all-X state with every input known, holds ``rst_n`` low for one edge (the minimum of the interface document, section Reset), waits eight idle cycles and runs one gather (SEW 64, one register, 32 indices, four a lane, in reverse order).
From edge ``e + 2`` on, it fails at any edge where ``lane_write_ready``, ``lane_index_ready``, ``lane_result_valid``, ``seq_ready`` or ``seq_done_valid`` is X or Z.
It also fails if a result or the report is wrong, or if the gather has not completed by edge 300.

Icarus 13 rejected r08's RTL, so the check failed on it and said so.
It rejected a bit select of a two-dimensional packed array whose first index is a procedural loop variable (163 errors of "A reference to a net or variable is not allowed in a constant expression"), at these places:

* ``rtl/vgu.sv``: ``lane_grant[lane] |= grant[bank][lane];``
* ``rtl/vgu_bank_arbiter.sv``: ``request[lane] = request_bank[lane][BANK] && !row_write;`` and ``ahead[lane][other] = ...``
* ``rtl/vgu_lane_issue.sv``: ``entry_upper[slot] <= !entry_owner[slot][0];``
* ``rtl/vgu_read_crossbar.sv``: ``read_data[lane] |= bank_data[bank] & {64{read_select[lane][bank]}};``

We rewrote those places with generate loops and continuous assignments, which give the same logic, so that the RTL builds in every simulator that the project uses.
The bench, coverage and mutant checks of sign-off passed again on the rewritten RTL.
The check then passes::

   FOUR-STATE PASS reset at edge 2, gather done at edge 34, 38 edges checked
   four-state: PASS

We also ran the bench on the synthesized netlist with the Liberty models.
There ``lane_result_valid[6:0]`` turns X from edge 8 and ``lane_index_ready[6:0]`` from edge 15.
We traced this to the request registers of the issue windows, which have no reset of their own.
In the RTL, reset clears them through ``won_choice`` and ``lost_choice``.
In the netlist the reset term is merged into other gates, and X from the grant and the window entries reconverges past it (``lost_choice[0]`` stays X while reset is high).
The netlist is equivalent to the RTL for known values, so this is gate-level pessimism and does not judge the RTL, and the script does not offer that run.

Layout figures
--------------

``scripts/layout_figures.tcl`` runs in the flow's environment at the slow corner in func mode (``constraints/vgu_func.sdc``).
Parasitics come from ``VGU_FIGURES_SPEF`` if it is set, else from extraction if the database is routed, else from placement estimates.
Clocks are propagated once the database has clock tree buffers.
The counts are as follows:

* Utilization is the area of standard cells, taps and SRAMs over the core area. Fill and decap cells are left out.
* The SLVT share counts cells named ``*_ASAP7_75t_SL`` among all standard cells, clock gates, ties and buffers included, with fill, decap, taps and SRAMs left out.
* The grant loop uses the end points of the placement report and repair: paths from the ``request_bank`` and ``request_word`` registers of ``g_lane*.lane_issue``, through an output of a ``g_bank*.arbiter`` cell, to a data pin of a lane issue register or to an SRAM ``addr_in`` or ``ce_in`` pin.

The script fails if the SLVT share is over 25% or the loop slack is under 120 ps (VGU plan, section Grant loop).
``VGU_FIGURES_TABLE`` names a tab-separated file for the figures.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - limit
   * - core area
     - 29,674.1 um2
     -
   * - standard cell area
     - 6,911.4 um2
     -
   * - tap area
     - 109.3 um2
     -
   * - SRAM area
     - 5,778.4 um2
     -
   * - utilization
     - 43.1 %
     -
   * - standard cells
     - 47,048
     -
   * - SLVT cells
     - 113 (0.24 %)
     - at most 25 %
   * - grant loop setup slack, into lane registers
     - 145.4 ps
     - at least 120 ps
   * - grant loop setup slack, into SRAM address and enable
     - 269.0 ps
     -

The worst loop path runs from ``g_lane[3].lane_issue/request_bank[10]`` to ``g_lane[1].lane_issue/issue_pointer[1]``, the same as in the placement report.

Failing cases
-------------

``make own-checks-bad`` runs every case below.
Each target builds its bad input under ``build/own/cases`` and passes only if the check fails with the expected line.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - line that rejects it
   * - ``scan-shift-bad``
     - ``tests/cases/scan_enable_tied.tcl``, SE of one flop tied low
     - ``12  489  yes  128  63  MISS, first at cycle 489: 0 for 1``
   * - ``four-state-bad``
     - ``tests/cases/four_state_unreset.sv``, a stand-in whose ``lane_index_ready`` register has no reset
     - ``FOUR-STATE ERROR lane_index_ready is xxxxxxxx at edge 4``
   * - ``layout-figures-slvt-bad``
     - ``tests/cases/slvt_half.tcl``, every second cell swapped to SLVT
     - ``SLVT share (%)  50.11  at most 25  MISS``
   * - ``layout-figures-loop-bad``
     - ``tests/cases/loop_rvt.tcl``, arbiters and issue windows swapped to RVT
     - ``grant loop setup slack (ps)  -59.3  at least 120  MISS``

The four-state case uses a stand-in with one reset removed, because the real RTL has none missing.

On the routed base (r10)
------------------------

``make own-checks OWN_DB=build/vgu/results/6_final.odb`` and ``make check-clock CLOCK_DB=build/vgu/results/6_final.odb`` ran on r10's final database:

.. list-table::
   :header-rows: 1

   * - check
     - r10 result
   * - ``scan-shift``
     - pass: 16 chains of 489 to 490 flops, 7,826 flops, 618 shift cycles, through the tree and the hold buffers
   * - ``four-state``
     - pass: reset at edge 2, gather done at edge 34
   * - ``layout-figures``
     - fail: grant loop -30.5 ps at SS (at least 120); utilization 46.6%, SLVT 2.6% (1,523 of 58,009 cells)
   * - ``check-clock``
     - fail: insertion 408.9 ps at SS (422.2 ps in shift mode), skew 102.3, 90.4 and 86.2 ps at SS, TT and FF

The scan shift first stopped with ``no simulation model for ICGx2_ASAP7_75t_SL``, because the tree swaps the clock gates to SLVT.
The script now wraps the LVT model for the clock gates of the other flavours.
After that change ``make scan-shift-bad`` still failed as it should (``scan shift: FAIL: 128 bits came out wrong``).
The layout figures extracted the routed database themselves (``extract_parasitics``) rather than reading the flow's SPEF; ``check-clock`` read ``6_final.spef``.

r12 and r13
-----------

On the final databases of r12 (base) and r13 (final revision), ``make signoff-revision`` and ``make final-signoff-revision`` ran the three checks and the clock check:

.. list-table::
   :header-rows: 1

   * - check
     - r12, base
     - r13, final revision
   * - scan shift
     - pass, 16 chains, 7,826 flops, 618 shift cycles
     - pass after the clock gate mapping below, 7,946 flops, 625 shift cycles
   * - four-state
     - pass
     - pass
   * - layout figures
     - miss: grant loop +118.9 ps against 120 (utilization 45.8%, SLVT 3.2%)
     - miss: grant loop -12.2 ps against setup met (utilization 47.8%, SLVT 5.5%)
   * - check-clock
     - miss at every corner: 390.2 / 319.3 / 284.6 ps, skew 102.3 / 94.1 / 92.8 ps
     - miss in shift mode at SS only: 351.1 ps; func 337.8 / 273.3 / 241.0 ps, skew 79.0 / 69.3 / 65.9 ps

On r13 the scan shift check first failed with ``no simulation model for ICGx3_ASAP7_75t_SL, ICGx4_ASAP7_75t_SL, ICGx5_ASAP7_75t_SL``: the tree's balance upsizes clock gates, and the check mapped only other flavours of ICGx2 to its model.
It now maps every drive and flavour of the clock gate to that model, which has the same function; its bad case (one flop with SE tied low) still fails, with 123 bits wrong on r12.

On the signed-off runs, the base's r14 and the final revision's r13 after the ECO, every own check passes (``make signoff-revision``, on ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - check
     - r14, base
     - r13 after the ECO, final revision
   * - scan shift
     - pass, 16 chains of 489 to 490, 7,826 flops, 618 shift cycles
     - pass, 16 chains of 496 to 497, 7,946 flops, 625 shift cycles
   * - four-state
     - pass
     - pass
   * - layout figures
     - pass: grant loop +129.5 ps against 120 (utilization 45.3%, SLVT 4.55%)
     - pass: grant loop +34.6 ps against setup met (utilization 47.9%, SLVT 5.64%)
   * - check-clock
     - pass: func 324.9 / 261.4 / 230.2 ps, shift 323.2 / 259.9 / 228.8 ps, skew 65.2 / 56.5 / 54.3 ps
     - pass: func 323.0 / 258.3 / 225.9 ps, shift 336.3 / 268.3 / 234.1 ps, skew 66.7 / 56.8 / 53.3 ps

In r15, one ``make signoff`` from a clean checkout of commit 25ee9d0 (``runs/r15-clean-signoff/record.rst``), every own check passed again on both revisions:

.. list-table::
   :header-rows: 1

   * - check
     - r15, base (r14's figures repeated)
     - r15, final revision
   * - scan shift
     - pass, 7,826 flops, 618 shift cycles
     - pass, 7,946 flops, 625 shift cycles
   * - four-state
     - pass
     - pass
   * - layout figures
     - pass: grant loop +129.5 ps against 120 (utilization 45.3%, SLVT 4.55%)
     - pass: grant loop +27.1 ps against setup met (utilization 47.8%, SLVT 5.69%)
   * - check-clock
     - pass: func 324.9 / 261.4 / 230.2 ps, shift 323.2 / 259.9 / 228.8 ps, skew 65.2 / 56.5 / 54.3 ps
     - pass: func 327.2 / 261.8 / 228.5 ps, shift 325.5 / 260.3 / 227.1 ps, skew 66.7 / 56.6 / 52.4 ps
