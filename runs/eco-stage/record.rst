ECO stage: repair on the routed database
========================================

``make eco`` (``flow/eco.tcl``, ``flow/eco_extract.tcl``) repairs the routed database with its extracted parasitics, routes the change incrementally, extracts again and repeats, at most ``VGU_ECO_ROUNDS`` (3) rounds, until a round ends with no setup or hold endpoint below zero and no slew or capacitance miss at either corner.
Each round writes ``reports/5_4_eco_roundN.rpt`` with its figures before and after.
This record follows the attempts that shaped it, on r13 (the final revision) and r14 (the base), each on 8 threads.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt (commit)
     - on
     - what happened
     - what changed next
   * - first form, r10 (before this session's commits)
     - r10
     - 327 cells changed, ``wires of 0 nets removed``; the router's first pass took 20.6 minutes over the whole die and left 1,988 markers, and the run was stopped in its second pass
     - the changed nets' wires are removed before ``global_route -end_incremental``, not after
   * - 618810e
     - r13
     - 151 cells, 201 nets rerouted; the router took 9.4 minutes to 0 markers. Hold met (FF -30.5 to +3.3 ps) and 97 slew pins to 25, but setup at SS read -19.6 ps after extraction against -30.1 before: the fill path was untouched and repair's buffers on the loop were routed long
     - rounds on the last round's extraction, setup repaired to a 10 ps margin (8ecab0d)
   * - 8ecab0d, round 1
     - r13
     - setup -43.1 ps after routing: a clone that setup repair made was routed 150 ps of wire from its driver
     - setup repair by sizing, threshold swaps and pin swaps only; threshold swaps keep their wires (1c2d542)
   * - 1c2d542, round 1
     - r13
     - 135 cells, router 10 minutes, 0 markers; setup 13 endpoints to 1 (-27.7 ps, the fill path again), hold met, slew 97 to 25. The fill path read as met in repair after ``repair_design`` had changed nets on it, which then had no extracted wires in repair's timing (EST-0027)
     - tried placement estimates under the SPEF (c5756a0), reverted (699cdd0); ``repair_design`` replaced by driver upsizing with ``replace_cell`` and load splitting (789fe22)
   * - 789fe22, round 1
     - r14
     - setup read -17.5 ps after routing, but against the grant loop bound that the repairs run under (max delay 762 ps), which was never released in the ECO's session; 7 new slew pins on ``read_select[31]``
     - the bound is released after repair (1b0abeb)
   * - 1b0abeb, round 2
     - r14
     - the slew step found no driver for ``read_select[31]``: it looked cells up by name in the database, whose names escape brackets
     - drivers and loads are taken through the timer's objects (a361b5b)
   * - a361b5b, round 1
     - r14
     - clean after one round (table below)
     - none
   * - a361b5b, round 1
     - r13
     - clean after one round (table below)
     - none

The commit message of 699cdd0 names long nets on the lower layers' RC as the cause of the -159 ps that the loop read in the placement-estimate trial.
That was wrong: the trial session had the base's loop bound (120 ps reserve) applied to the final revision's database, and the loop read the same -159 ps with the SPEF alone. The revert stands on its own: placement estimates are not needed once ``repair_design`` is out.

Commit a361b5b on r14 and r13
-----------------------------

Flow figures (OpenRCX extraction, propagated clocks, flow SDC, slack in ps), from ``reports/5_4_eco_round1.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - r14 before
     - r14 after
     - r13 before
     - r13 after
   * - setup WNS, SS
     - +22.1
     - +22.1
     - -30.1 (13 endpoints)
     - +6.1
   * - hold WNS, SS / FF
     - -3.6 / -5.5 (1 / 6 endpoints)
     - +11.2 / +4.9
     - -27.6 / -30.5 (7 / 19 endpoints)
     - +20.7 / +3.1
   * - slew and capacitance misses, SS / FF
     - 13 / 3
     - 0 / 0
     - 97 / 80
     - 0 / 0
   * - cells added
     -
     - 18
     -
     - 105
   * - drivers upsized / nets split for slew
     -
     - 4 / 0
     -
     - 14 / 2
   * - cells new, moved or resized other than by threshold
     -
     - 30
     -
     - 132
   * - nets whose wires the stage removed (and clock nets rerouted at the default width)
     -
     - 0 (0)
     -
     - 179 (9)
   * - router markers after routing
     -
     - 0
     -
     - 0
   * - minutes in all (routing)
     -
     - 25.4 (15.9)
     -
     - 28.6 (16.5)

On r14 the nets that repair changed had no wires left when the stage looked for them (its count on r10 was 0 too); the incremental global route, which is open while repair runs, is the likely cause, which was not traced further, and the router routed every net without wires either way.
On r13 the stage removed the wires of 179 nets, and the 9 trunk nets were rerouted under the rule at the default width, which cleared the 21 router and 28 DRC markers of the doubled width (sign-off below).

Known weaknesses
----------------

* The grant loop bound that the repairs run under (``flow/grant_loop.tcl``) is a max delay of the period less 27 ps less the reserve, and the timer subtracts the 27 ps of uncertainty again, so the bound is 27 ps stricter than its comment says, at placement, after the tree, at global route and in the ECO.
* Repair's timing gives a net that it changes no wire until the next round's extraction; the rounds make up for it, and both runs needed one round.
* Load splitting places a buffer at the centre of each band of loads without looking at the routing there.
