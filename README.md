# VGU: register-gather unit

The VGU performs vector register gathers for the eight lanes of a long-vector core by corner turn.
Lanes write a source register group into a buffer of 16 single-port SRAM banks (`fakeram7_128x64`), then send 16-bit indices; per-bank round-robin arbiters, a 16-to-8 read crossbar and per-lane reorder buffers return one 64-bit result per index, in each lane's index order.
Commands arrive in-band on a 64-bit sequencer channel.
The block is implemented flat in ASAP7 at 1.1 GHz, about 47,000 cells at synthesis and 52,000 after routing, in a 237.2 x 131.8 um outline (1.8:1) with its lane ports on the north edge.
It is delivered as a base revision and a final revision that adds same-word coalescing (lanes that request the same word of one bank in one cycle share the grant) in the same outline, pins, SRAM places and power grid.

![Floorplan of the routed base, run r14 (r15, r19 and r21 repeat its figures): one colour a unit (blue lane issue windows, green reorder buffers, red arbiters, brown read crossbar, orange fill, purple write queues), the SRAM array in grey along the south edge in two rows 4.32 um apart, and the clock trunk in black from the clock mux at the south-west corner to the centre of the logic and along the two half buffers' arms](runs/r14-budgeted-tree/floorplan.png)

## Status

Release 1.2 is the first commit that carries this section.
It holds shift mode so that every register is clocked (`constraints/vgu_shift.sdc` puts the `scan_en` case analysis on the scan flops' SE pins, not on the port, which also drives the clock gates' test enable), and signs both revisions off again, in both modes at every corner.
Its layout inputs are those of release 1.1: no stage key changed, and both revisions repeat their release 1.1 layouts figure for figure.
Sign-off and the hand-off views of release 1.0 and 1.1 held shift mode at the port, so their shift-mode timing left out every register behind a clock gate; use release 1.2's views (r21), or r15b's for release 1.0's final revision.

Run r21 (`runs/r21-shift-constraints/record.rst`): `NUM_CORES=8 make signoff` on a fresh clone with an empty build folder and the specification's locked files beside it, layout from commit 7dd21d6 and every sign-off run and check at commit 2589b66 (whose changes are no stage input), 3 h 23 min:

    [base] SIGNOFF PASS vgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [final] SIGNOFF OPEN vgu_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical

with `lock` and `record` passing for both, the own checks and check-clock (now with the shift SDC as it stands, every flop and SRAM clock pin with a `scan_clk` arrival) passing on both, and the comparison's bad case failing with 4 differences.
No shift-mode miss appeared, so no ECO was needed.
`make views`, `views-bad`, `final-views` and `final-views-bad` rebuilt both revisions' hand-off views on r21.

Run r15b (`runs/r15b-shift-signoff/record.rst`) rebuilt release 1.0's final revision (commit 60c2812 with the three files of 2589b66 that the change touched, none of them a stage input; `NUM_CORES=8 make final-signoff-revision`) and signed it off with the mended SDC: `SIGNOFF PASS vgu_final: 30 passed; not applicable: antenna, rebuilt, levels, faults`, `lock` and `record` included, with the own checks and the clock check passing and r15's layout figure for figure.

What is signed off:

- Base: release 1.2's base (r21), SIGNOFF PASS, and at `--release` on r21's databases (`signoff run signoff/vgu.toml --release`: `SIGNOFF PASS vgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`).
- Final revision: release 1.0's final revision (commit 60c2812, layout r15), signed off again in both modes by r15b, and at `--release` on r15b's databases (`signoff run signoff/vgu_final.toml --release`: `SIGNOFF PASS vgu_final: 30 passed; not applicable: antenna, rebuilt, levels, faults`).
- Release 1.1's and 1.2's final revision (r19, r21) is not signed off: it misses its power goal, the one row of `signoff/pending`, and so reads SIGNOFF OPEN (r19's release run read SIGNOFF FAIL on it, since a release run accepts nothing open).

The one row of `signoff/pending`:

- `vgu_final:goals:cell_power_mw`: 30.9 mW of standard-cell power on the workload against the goal of at most 28.4 mW (85% of release 1.0's 33.4 mW), after three attempts (`runs/r17-power-trials/record.rst`, `runs/r18-final-tree/record.rst`). What stays is 9.5 mW of flops whose clocks and data the workload uses and 5.7 mW of switching on the wires that the data buffers drive (`runs/r16-power-breakdown/record.rst`, `runs/r19-release-1.1/record.rst`).

`make ci` passed on fresh clones of 2589b66 and of 6e44f87, which carries release 1.2's records (7 passed, 0 failed each, 4 threads, empty HOME), with the placement check's shift mode failing, as it must, on the shift SDC with the case analysis put back on the port.

Earlier releases, each with its run record:

- Release 1.0, commit 60c2812, run r15 (`runs/r15-clean-signoff/record.rst`): both revisions signed off with the old shift SDC.
- Release 1.1, commit 7dd21d6, runs r19 and r20 (`runs/r19-release-1.1/record.rst`): the final revision's local clock trees of BUFx6f (2.5 mW less in standard cells), the power goal and `make power-breakdown`; its base is release 1.0's.

The base's RTL and outline are frozen (die 237.168 x 131.760 um, core 232.848 x 127.440 um; the VGU plan, Outline).

| target | limit | base, r21 (release 1.2; = r15, r19) | final revision, release 1.0 layout (r15; shift mode r15b) | final revision, r21 (release 1.2; = r19) |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +22.1 ps | +5.0 ps | +6.2 ps |
| hold at SS, TT and FF | slack >= 0 | +10.5 / +10.4 / +5.0 ps | +21.5 / +11.3 / +4.2 ps | +16.4 / +12.0 / +4.5 ps |
| shift mode (10 ns), setup at SS | slack >= 0 | +5,890.6 ps | +5,799.1 ps (r15b) | +5,838.4 ps |
| shift mode, hold at SS, TT and FF | slack >= 0 | +11.2 / +11.1 / +5.0 ps | +22.2 / +11.3 / +4.9 ps (r15b) | +17.2 / +12.0 / +4.5 ps |
| grant loop setup slack at SS | base >= 120 ps, final >= 0 | +129.5 ps | +27.1 ps | +36.7 ps |
| 256-element conflict-free gather, first write to last result | <= 80 cycles | 72 cycles | 72 cycles | 72 cycles |
| peak rate, 64-cycle average in overlapped gathers | >= 16 elements a cycle | 16.000 | 16.000 | 16.000 |
| index-to-result latency without collisions | <= 6 cycles | 5 cycles | 5 cycles | 5 cycles |
| clock insertion delay, SS / TT / FF, func mode | <= 350 ps | 324.9 / 261.4 / 230.2 ps | 327.2 / 261.8 / 228.5 ps | 313.4 / 250.5 / 220.6 ps |
| clock insertion delay, SS / TT / FF, shift mode | <= 350 ps | 323.2 / 259.9 / 228.8 ps | 325.5 / 260.3 / 227.1 ps | 311.7 / 249.0 / 219.2 ps |
| clock skew, SS / TT / FF | <= 80 ps | 65.2 / 56.5 / 54.3 ps | 66.7 / 56.6 / 52.4 ps | 49.6 / 42.4 / 42.0 ps |
| slew at SS | <= 320 ps | 0 pins over, worst 316.0 ps | 0 pins over, worst 319.8 ps | 0 pins over, worst 315.4 ps |
| static IR drop per rail, 3 mW per SRAM | <= 3% | 2.65% | 2.66% | 2.66% |
| router violations / DRC | 0 / clean | 0 / clean | 0 / clean | 0 / clean |
| SLVT share of cells | <= 25% | 4.55% | 5.69% | 5.71% |
| utilization (cells, taps and SRAMs over the core) | about 43% base, 46% final | 45.3% routed (43.2% from synthesis with scan) | 47.8% routed (45.1% from synthesis with scan) | 47.4% routed |
| cells | planned 50,000 | 47,114 at synthesis, 52,144 routed | 51,500 at synthesis, 58,264 routed | 51,500 at synthesis, 58,371 routed |
| 256-element gather with every lane on one word each cycle (the n-th index of every lane at element (97 n + 13) mod 256) | recorded | 166 cycles (base RTL) | 72 cycles (bench `coalesce`, FIGURE lines) | 72 cycles |
| power on the workload, `power_mw` (SRAMs: Liberty share and the limits' 3 mW a bank) | recorded | 130.3 mW (SRAMs 98.8 = 50.8 + 48.0, standard cells 31.5; split from r19) | 132.6 mW (SRAMs 99.2 = 51.2 + 48.0, standard cells 33.4) | 130.2 mW (SRAMs 99.3 = 51.3 + 48.0, standard cells 30.9) |
| standard-cell power, `power_mw - macro_power_mw` | final <= 28.4 mW | not a target | 33.4 mW | 30.9 mW (open, `signoff/pending`) |

Timing, slew, IR, DRC and power are sign-off's figures (power on the bench's workload at 1.1 GHz, TT corner); the clock figures come from `make check-clock` (every flop and SRAM clock pin, extracted SPEF), the loop, SLVT share and utilization from the layout figures, and the rates from the benches.
The grant loop and the clock insertion of every run are followed in `runs/grant_loop.rst`, every run in `runs/README.rst`, and the ECO stage's attempts in `runs/eco-stage/record.rst`.

Known weaknesses and open points (the row of `signoff/pending` above is the only sign-off miss; no own check misses):

- The final revision of releases 1.1 and 1.2 misses its power goal (30.9 mW against 28.4 in standard cells) and so is not signed off; release 1.0's final revision (r15, signed off again with release 1.2's shift SDC in r15b) remains the signed-off final revision, and release 1.2's is 2.5 mW lower. A fourth attempt was not run: what the breakdown leaves (flops, data buffers and their wires) needs an RTL or placement change and a full run of the final revision.
- The final revision's margins are thin. In release 1.0 (r15) they were setup +5.0 ps at SS, the worst slew 319.8 ps against 320, hold +4.2 ps at FF, and its ECO stage closed only in the last of its three rounds (after round 2 the worst path read -3.0 ps; that path carries a 91 um net in lane 7's issue window that sizing cannot shorten, and round 3 closed it by a pin swap; the r15 record has the details). r18, r19 and r21 read +6.2 ps, 315.4 ps and +4.5 ps and closed in one round, but they keep r15's placement, so the 91 um net is still there: it was not fixed at placement (none of r17's placement trials went forward). A change upstream of the ECO can tip any of these.
- r18's, r19's and r21's hold at SS is +16.4 ps (+17.2 ps in shift mode) against r15's +21.5 ps, so that margin is given away; the worst hold, at FF, is better than r15's. The worst SS path is the port `scan_in[8]` into the scan input of `fill/bank_write_data[83]`, whose register is clocked 46.5 ps after the reference register that the port's delay counts from (the r19 record); no change was tried for it.
- r17's trials ran on 4 threads, and their estimates at placement and at the tree step were not repeated on 8; r18 and the release run r19 ran on 8 and agree figure for figure.
- Power and the static drop rest on the SRAM's typical-only Liberty and the limits' 3 mW a bank, so they are estimates; the base's split was first read in r19 (its total equals r15's 130.3 mW).
- r15's, r19's and r21's bases gave r14's figures, r16 and r15b gave r15's final revision figure for figure from commit 60c2812, and r19 and r21 gave r18's final revision figure for figure.
- Hold inside the block is closed in the block alone, with +5.0 ps (base) and +4.5 ps (final, release 1.2; +4.2 ps in release 1.0) at FF, in both modes. Timing the block flat inside a chip has not been run; such timing can read hold inside a block a few ps worse than the block alone, so the chip should time the block flat (`vgu.v` with `vgu.spef`) at FF.
- The grant loop bound that the repairs run under (`flow/grant_loop.tcl`) counts the 27 ps setup uncertainty twice, so it is 27 ps stricter than its comment states. Release 1.1 did not change it: the script is an input of the base's stages, whose keys must keep their content.
- The balanced tree costs about three times the functional hold buffers of r11's tree (base r14 and r15: 3,192 after the tree, final r15: 3,266, r12: 1,032), because branches of different clock gates still differ by up to 30 ps.
- Two messages of the tree step share the number FLW-0959; the clash is left until the tree step changes again, since any edit there reruns the tree of both revisions (release 1.1 changed only the final revision's settings).
- The ECO stage's repair gives the nets that it changes no wire in its timing until the next round's extraction, and it only sizes and swaps, so it cannot mend a long wire; the base needed one round, the final revision of r15 all three.
- Sustained rate: over long windows of back-to-back four-register gathers the unit averages 15.875 elements a cycle at `REORDER_DEPTH` 6 (the bench's workload test over 1,024 cycles, in sign-off's bench run; `scripts/depth_trial.sh` gives 15.875 at 8 and 15.812 at 4, `runs/depth-trial`), not 16, because each change of gather loses about three cycles (a full-rate fill blocks reads of its own half, and a half is refilled only after the last grant of its gather). The peak figure of 16 holds over 64-cycle windows between changes.
- Mutant 101 (the rejection tag reloaded while `seq_done_valid` is low) survives. It changes `seq_done_data` only while `seq_done_valid` is low, which the interface leaves undefined, and every report still carries the right tag and status (the argument is in the design review). Mutants 21 and 23, which change the order of service, are killed by the order-of-service tests.
- The final revision adds 9.0% of cell area at synthesis (+572 um2), over the 8% that the outline allowed for; its utilization on the outline's basis is 45.1%, within the 46% target.
- The sequencer channel takes at most one packet every two cycles, as the interface states, so that packets are decoded from their port register.
- The flow SDC has a false path from `scan_mode`, which only selects the clock mux and changes only with both clocks stopped; the sign-off mode SDCs hold it by case analysis instead.
- The final revision's coalescing tests were shown to fail on the base RTL before the final bench was merged with the base's order-of-service check; the merged bench was run on the final RTL only.
- The scan shift check maps every clock gate drive (ICGx1 to ICGx5) to one simulation model.
- Release 1.0's and 1.1's sign-off runs (r15, r16, r19, r20) and hand-off views held `scan_en` at the port in shift mode, so their shift-mode timing left out every register behind a clock gate (about 6,000 of the 7,826 and 7,946 scan flops). Release 1.2's runs (r21, and r15b for release 1.0's final revision) time them; no shift-mode miss was found.
- The shift SDC finds the scan enables by the kit's cell and pin names (`ref_name =~ SDF*`, `lib_pin_name == SE`). OpenSTA reads it; no other timer was run on it. A scan flop of another name would be left with its SE free, which the placement check's unconstrained-endpoint test would not show, since SE is then timed from `scan_en`.

## Using it

Tools that the project needs, all on the build machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), the ASAP7 platform of that flow, Verilator, Icarus Verilog, KLayout, and rumur (Debian package `rumur`) for the protocol models.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/vgu.toml --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its constraint and supply checks (an unconstrained endpoint fails in every mode, and a shift SDC that holds `scan_en` at the port must fail), the floorplan and scan check on the placed database together with a copy that has one SRAM moved (which must fail), and `signoff run --early` on the placed database.
It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | the flow, stage by stage, into `build/vgu` (a stage is redone when the content of its inputs changes) |
| `make check-floorplan` | utilization, macro places and orientations, channels, pin edges and order, scan chains, routing layers |
| `make report-place` | placed timing and the grant loop's slack |
| `make placement-map` | the placement picture |
| `make cts`, `grt`, `route`, `eco`, `gds` | clock tree, global and detailed routing, the ECO on the routed database (`SKIP_ECO=1` passes the routed database on), the final stage and GDS |
| `make ci-place`, `ci-place-bad` | the constraint checks on the global placement in each mode's SDC and the flow's (unconstrained endpoints, unmatched constraints, loops; macros and supplies), and the shift SDC with `scan_en` held at the port, which must fail |
| `make check-clock` | insertion delay, skew and clock slew at every corner and mode, at every flop and SRAM clock pin |
| `make own-checks` | scan shift through every chain, four-state reset simulation, layout figures |
| `make signoff` | the base to its floorplan, then both revisions side by side through the ECO stage and GDS (a lock keeps one multi-threaded stage at a time), each with `signoff run` (`signoff/vgu.toml`, `signoff/vgu_final.toml`), the own checks and the clock check on `6_final.odb`, then `make compare-revisions` and its bad case (3 h 34 min from a clean checkout on 8 threads, run r15, with detailed routing at 13.4 GB; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final-source`, `make final-TARGET` | the final revision: the base's RTL, model and testbench with `eco/*.patch` applied under `build/final/src`, and any target of this table run for it into `build/final/vgu`, starting from the base's floorplan database |
| `make compare-revisions` | die, core, every pin shape and every SRAM place of the two revisions' final databases must be identical (`compare-revisions-bad` shows it failing on a copy with one SRAM and one pin moved) |
| `make power-breakdown`, `make report-power` | sign-off's instance power (`power/instances.tsv` of the last sign-off run) summed by unit and cell class on `6_final.odb`, and an estimate for a stage before routing (`POWER_DB`) with the workload activity of a sign-off run, to compare layouts |
| `make views`, `make final-views` | the hand-off views of each revision into `build/views/base` and `build/views/final`: GDS, LEF abstract, netlists, SPEF, a standalone SDC for each mode and corner (port budgets resolved to numbers, checked against the mode SDCs, `views-bad` fails), and a Liberty model for each corner |
| `make report-route`, `routed-map` | routed timing at each corner with the grant loop, and the routed picture |
| `scripts/depth_trial.sh WORK DEPTH...` | the bench's workload test at other reorder depths, in copies of the RTL, model and bench under `WORK` (`runs/depth-trial`) |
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
