# VGU: register-gather unit

The VGU performs vector register gathers for the eight lanes of a long-vector core by corner turn.
Lanes write a source register group into a buffer of 16 single-port SRAM banks (`fakeram7_128x64`), then send 16-bit indices; per-bank round-robin arbiters, a 16-to-8 read crossbar and per-lane reorder buffers return one 64-bit result per index, in each lane's index order.
Commands arrive in-band on a 64-bit sequencer channel.
The block is implemented flat in ASAP7 at 1.1 GHz, about 47,000 cells at synthesis and 55,000 after routing, in a 237.2 x 131.8 um outline (1.8:1) with its lane ports on the north edge.
It is delivered as a base revision and a final revision that adds same-word coalescing (lanes that request the same word of one bank in one cycle share the grant) in the same outline, pins, SRAM places and power grid.

![Floorplan of the routed base, run r12: one colour a unit (blue lane issue windows, green reorder buffers, red arbiters, brown read crossbar, orange fill, purple write queues), the SRAM array in grey along the south edge in two rows 4.32 um apart, and the clock trunk in black from the clock mux at the south-west corner](runs/r12-row-gap-grid/floorplan.png)

## Status

Neither revision is signed off.
The base's RTL and outline are frozen (die 237.168 x 131.760 um, core 232.848 x 127.440 um; the VGU plan, Outline).

Base, run r12 (flow of commit b5044b3, `make`, `NUM_CORES=8`; recorded in `runs/r12-row-gap-grid/record.rst`). The whole `signoff run signoff/vgu.toml` on its layout reads:

    SIGNOFF OPEN vgu (not signed off): 25 passed; open: slack, clocks, electrical

Final revision, run r13 (the base's flow with `eco/*.patch`, clock tree of commit 5c7f88e, `make final-...`; `runs/r13-final-coalescing/record.rst`). `signoff run signoff/vgu_final.toml` reads:

    SIGNOFF OPEN vgu_final (not signed off): 25 passed; open: routing, drc, slack, electrical

`make ci` passed on a fresh clone of a73d5a4 (6 passed, 0 failed, 4 threads).
`make views` and `make final-views` built both revisions' hand-off views from r12 and r13, and `make compare-revisions` passes on their final databases (its bad case fails with 4 differences).
The block is one flat level, so flat timing across a hierarchy does not apply.

### Release 1.0

Release 1.0 is the commit that carries this paragraph; its figures are those of r12 and r13 above.
Neither revision is signed off.
`signoff run signoff/vgu.toml --release` on r12 reads `SIGNOFF FAIL vgu (not signed off): 26 passed; failed: slack, clocks, electrical`: hold misses by 1.8 ps at FF on five scan inputs, seven pins exceed the slew limit, and one port register and four clock pins miss the clock limits.
`signoff run signoff/vgu_final.toml --release` on r13 reads `SIGNOFF FAIL vgu_final (not signed off): 26 passed; failed: routing, drc, slack, electrical`: setup and hold miss, 97 pins exceed the slew limit, and the clock rule's doubled width leaves router and DRC markers.
The causes and the next steps are in the open items below and in the run records.

| target | limit | base, r12 | final revision, r13 |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +5.4 ps | -30.1 ps, 13 endpoints, led by the fill's write data path (miss) |
| hold at SS, TT and FF | slack >= 0 | +5.0 / +2.5 / -1.8 ps, 5 endpoints at FF (miss) | -19.7 / -20.4 / -22.8 ps, 17 endpoints at FF, led by `scan_in[0]` (miss) |
| grant loop setup slack at SS | base >= 120 ps, final >= 0 | +118.9 ps (miss by 1.1) | -12.2 ps (miss) |
| 256-element conflict-free gather, first write to last result | <= 80 cycles | 72 cycles | 72 cycles |
| peak rate, 64-cycle average in overlapped gathers | >= 16 elements a cycle | 16.000 | 16.000 |
| index-to-result latency without collisions | <= 6 cycles | 5 cycles | 5 cycles |
| clock insertion delay, SS / TT / FF, func mode | <= 350 ps | 390.2 / 319.3 / 284.6 ps (miss at SS) | 337.8 / 273.3 / 241.0 ps |
| clock insertion delay in shift mode, SS | <= 350 ps | 403.5 ps (miss) | 351.1 ps (miss by 1.1 ps) |
| clock skew, SS / TT / FF | <= 80 ps | 102.3 / 94.1 / 92.8 ps (miss) | 79.0 / 69.3 / 65.9 ps |
| slew at SS | <= 320 ps | 7 pins over, worst 333.3 ps (miss) | 97 pins over, worst 359.2 ps (miss) |
| static IR drop per rail, 3 mW per SRAM | <= 3% | 2.87% | 2.66% |
| router violations / DRC | 0 / clean | 0 / clean | 21 / 28 markers on the clock tree's double-width wires (miss) |
| SLVT share of cells | <= 25% | 3.2% | 5.5% |
| utilization (cells, taps and SRAMs over the core) | about 43% base, 46% final | 45.8% routed (43.2% from synthesis with scan) | 47.8% routed (45.1% from synthesis with scan) |
| cells | planned 50,000 | 47,114 at synthesis, 54,675 routed | 51,516 at synthesis, 58,213 routed |
| 256-element gather with every lane on one word each cycle | recorded | 166 cycles (base RTL) | 72 cycles (bench `coalesce`, FIGURE lines) |

Timing, slew, IR and DRC are sign-off's figures; the clock figures come from `make check-clock` (every flop and SRAM clock pin, extracted SPEF), the loop, SLVT share and utilization from the layout figures, and the rates from the benches.
The grant loop and the clock insertion of every run are followed in `runs/grant_loop.rst`, and every run in `runs/README.rst`.

Open, with the pending rows of `signoff/pending`:

- Base hold at FF: five scan inputs miss by up to 1.8 ps (`vgu:slack`). The scripted ECO stage (`make eco`, `flow/eco.tcl`) is meant for them, but it has not completed a run: on r10 its router covered the whole die at about 20 minutes an iteration and it was stopped in the second. r12 and r13 were finished with `SKIP_ECO=1`.
- Base slew: seven pins at 333 ps against 320 ps at SS (`vgu:electrical`), for the same ECO.
- Base clocks: one port register 45.6 ps from the mean arrival (limit 45.5 ps) and four clock pins at 64.4 ps of slew at TT (limit 60 ps) (`vgu:clocks`); insertion 390.2 ps and skew 102.3 ps at SS (own check `check-clock`). r12 has r11's clock tree. The tree built to the plan's budget (commit 5c7f88e) is in the final revision's r13 and not yet in a base run.
- Base grant loop: +118.9 ps against the 120 ps target (own check `layout-figures`).
- Final revision slack: setup -30.1 ps at SS on 13 endpoints (the fill's write data path and the grant loop, which reads -12.2 ps), and hold -22.8 ps at FF on 17 endpoints led by a scan input port (`vgu_final:slack`, own check `final-layout-figures`). The base's loop had +118.9 ps; the coalescing AND-OR and r13's new tree took 131 ps of it against the plan's 84.
- Final revision slew: 97 pins over 320 ps at SS, most in the fill (`vgu_final:electrical`).
- Final revision routing and DRC: 21 router markers (Rect Only) and 28 sign-off DRC markers (M4.W.3 and M5.W.3, a width that is an even multiple of the minimum), all on the clock tree's double-width nets (`vgu_final:routing`, `vgu_final:drc`). The rule now keeps the default width with double spacing; no run has checked it yet.
- Final revision clock: 351.1 ps of insertion in shift mode at SS, 1.1 ps over the limit (own check `final-check-clock`); func mode and the skew pass at every corner, and sign-off's clock checks pass.
- The final revision's scan shift check first failed for want of models of the ICGx3 to ICGx5 clock gates that the tree's balance chose; the check now maps every clock gate to the one model, and on r13 it then passed (16 chains, 7,946 flops).
- Sustained rate: over long windows of back-to-back four-register gathers the unit averages 15.875 elements a cycle, not 16, because each change of gather loses about three cycles (a full-rate fill blocks reads of its own half, and a half is refilled only after the last grant of its gather). The peak figure of 16 holds over 64-cycle windows between changes.
- Mutant 101 (the rejection tag reloaded while `seq_done_valid` is low) survives. It changes `seq_done_data` only while `seq_done_valid` is low, which the interface leaves undefined, and every report still carries the right tag and status (the argument is in the design review). Mutants 21 and 23, which change the order of service, are now killed by the order-of-service tests.
- The final revision adds 9.0% of cell area at synthesis (+572 um2), over the 8% that the outline allowed for; its utilization on the outline's basis is 45.1%, within the 46% target.
- The sequencer channel takes at most one packet every two cycles, as the interface states, so that packets are decoded from their port register.
- The flow SDC has a false path from `scan_mode`, which only selects the clock mux and changes only with both clocks stopped; the sign-off mode SDCs hold it by case analysis instead.
- The final revision's coalescing tests were shown to fail on the base RTL before the final bench was merged with the base's order-of-service check; the merged bench was run on the final RTL only.

## Using it

Tools that the project needs, all on the build machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), the ASAP7 platform of that flow, Verilator, Icarus Verilog, KLayout, and rumur (Debian package `rumur`) for the protocol models.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/vgu.toml --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its constraint and supply checks, the floorplan and scan check on the placed database together with a copy that has one SRAM moved (which must fail), and `signoff run --early` on the placed database.
It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | the flow, stage by stage, into `build/vgu` (a stage is redone when the content of its inputs changes) |
| `make check-floorplan` | utilization, macro places and orientations, channels, pin edges and order, scan chains, routing layers |
| `make report-place` | placed timing and the grant loop's slack |
| `make placement-map` | the placement picture |
| `make cts`, `grt`, `route`, `eco`, `gds` | clock tree, global and detailed routing, the ECO on the routed database (`SKIP_ECO=1` passes the routed database on), the final stage and GDS |
| `make check-clock` | insertion delay, skew and clock slew at every corner and mode |
| `make own-checks` | scan shift through every chain, four-state reset simulation, layout figures |
| `make signoff` | both revisions through GDS, each with `signoff run` (`signoff/vgu.toml`, `signoff/vgu_final.toml`), the own checks and the clock check on `6_final.odb`, then `make compare-revisions` and its bad case (several hours on 8 threads; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final-source`, `make final-TARGET` | the final revision: the base's RTL, model and testbench with `eco/*.patch` applied under `build/final/src`, and any target of this table run for it into `build/final/vgu`, starting from the base's floorplan database |
| `make compare-revisions` | die, core, every pin shape and every SRAM place of the two revisions' final databases must be identical (`compare-revisions-bad` shows it failing on a copy with one SRAM and one pin moved) |
| `make views`, `make final-views` | the hand-off views of each revision into `build/views/base` and `build/views/final`: GDS, LEF abstract, netlists, SPEF, a standalone SDC for each mode and corner (port budgets resolved to numbers, checked against the mode SDCs, `views-bad` fails), and a Liberty model for each corner |
| `make report-route`, `routed-map` | routed timing at each corner with the grant loop, and the routed picture |
| `make model` | the Murphi models of the buffer protocol (outside CI; `make model-negative` shows each failing on a broken variant) |

Set `NUM_CORES` to pin the thread count (default 8).
`build/` may be a link to a cache folder.

## Contents

| path | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking testbench, the reference model, the SRAM model and the clock gate cell model |
| `constraints/` | SDC by mode: `vgu_func.sdc`, `vgu_shift.sdc`, and the flow's SDC |
| `flow/`, `Makefile` | the Tcl flow on OpenROAD-flow-scripts |
| `scripts/` | the landing checks, the floorplan check, the revision compare and the own sign-off checks |
| `eco/` | the final revision's patches to the base's RTL, model and testbench |
| `signoff/` | the sign-off configurations of both revisions, the pending list and the specification's locked limits |
| `doc/` | the plan, the interface specification, the design review and the protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
