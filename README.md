# VGU: register-gather unit

The VGU performs vector register gathers for the eight lanes of a long-vector core by corner turn.
Lanes write a source register group into a buffer of 16 single-port SRAM banks (`fakeram7_128x64`), then send 16-bit indices; per-bank round-robin arbiters, a 16-to-8 read crossbar and per-lane reorder buffers return one 64-bit result per index, in each lane's index order.
Commands arrive in-band on a 64-bit sequencer channel.
The block is implemented flat in ASAP7 at 1.1 GHz, about 47,000 cells at synthesis and 52,000 after routing, in a 237.2 x 131.8 um outline (1.8:1) with its lane ports on the north edge.
It is delivered as a base revision and a final revision that adds same-word coalescing (lanes that request the same word of one bank in one cycle share the grant) in the same outline, pins, SRAM places and power grid.

![Floorplan of the routed base, run r14: one colour a unit (blue lane issue windows, green reorder buffers, red arbiters, brown read crossbar, orange fill, purple write queues), the SRAM array in grey along the south edge in two rows 4.32 um apart, and the clock trunk in black from the clock mux at the south-west corner to the centre of the logic and along the two half buffers' arms](runs/r14-budgeted-tree/floorplan.png)

## Status

Release 1.0 (commit 60c2812, run r15) signs off both revisions, as described below, and stays buildable from that commit.
Release 1.1 recovers power in the final revision; its base is release 1.0's, unchanged.
Release 1.1's flow is that of commit 616706c, built and signed off by one `NUM_CORES=8 make signoff SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder and the specification's locked files beside it (run r19, 2 h 42 min; `runs/r19-release-1.1/record.rst`):

    [base] SIGNOFF PASS vgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [final] SIGNOFF FAIL vgu_final (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults
    COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical

with the own checks and check-clock passing on both revisions and the comparison's bad case failing with 4 differences.
The final revision's `record` failed only because the pending row that listed the unrecorded power figure had nothing left under it once `--record` wrote the figure; commit 1b26405 carries r19's `runs/signoff.csv` (the base's rows unchanged) and removes that row.
The release runs on r19's databases, with the files of commit 1b26405 (4 threads each):

    signoff run signoff/vgu.toml --release        SIGNOFF PASS vgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/vgu_final.toml --release  SIGNOFF FAIL vgu_final (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

So the base of release 1.1 is signed off, `lock` and `record` included.
The final revision of release 1.1 is not signed off: a release run accepts nothing open, and its power goal is missed and listed.
Every other check of the final revision passes at `--release`.
Release 1.0's final revision (r15) stays the final revision that is signed off.

The one row of `signoff/pending`:

- `vgu_final:goals:cell_power_mw`: 30.9 mW of standard-cell power on the workload against the goal of at most 28.4 mW (85% of release 1.0's 33.4 mW), after three attempts (`runs/r17-power-trials/record.rst`, `runs/r18-final-tree/record.rst`). What stays is 9.5 mW of flops whose clocks and data the workload uses and 5.7 mW of switching on the wires that the data buffers drive (`runs/r16-power-breakdown/record.rst`, `runs/r19-release-1.1/record.rst`).

`make final-views` and `make final-views-bad`, run in the clone on r19, built the final revision's hand-off views (every standalone SDC matches its mode SDC at every port, largest difference 0.001 ps; the bad case fails with 2,540 port slacks off by 2 ps), and the integration notes carry their clock, port arrival and power figures. The base's views were not rebuilt: its databases give r15's figures, and r15's views stand.
r19's base repeats r15 figure for figure, and its final revision repeats r18 (built from r16's placement in the previous step) figure for figure; its placed database has r16's SHA-1.
A second clean build, `NUM_CORES=8 make signoff` without `--record` on a fresh clone of commit 1b26405 with the locked files beside it (run r20, 2 h 38 min, exit status 0), compared its figures with the recorded ones and read:

    [base] SIGNOFF PASS vgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [final] SIGNOFF OPEN vgu_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical

with `lock` and `record` passing for both, the own checks and check-clock passing on both, the comparison's bad case failing with 4 differences, and every sign-off figure equal to r19's.
Release 1.1 is the commit that carries this paragraph; its flow and records are those of commit 1b26405, and the later commits change only docs and run records.

What changed from release 1.0, in the final revision only (the base's stage keys keep their content):

- The local clock trees below the branches are built of BUFx6f instead of BUFx12f (`FINAL CLOCK TREE` in `flow/config.mk`): 2.2 mW less in the tree, 2.5 mW less in standard cells, one ECO round instead of three, and every margin of release 1.0 held but hold at SS (+16.4 ps against +21.5 ps; the worst hold, at FF, is +4.5 ps against +4.2 ps).
- `signoff/vgu_final.toml` has the goal `cell_power_mw` (`power_mw - macro_power_mw`, at most 28.4).
- The final revision's own sections of `flow/config.mk` count in its stage keys.
- `make power-breakdown` sums sign-off's instance power by unit and cell class, and `make report-power` estimates a stage's power before routing.
- `runs/signoff.csv` carries the final revision's new figures.

`make ci` passed on a fresh clone of 17847c1, which carries release 1.1's records (6 passed, 0 failed, 4 threads, empty HOME).

Both revisions of release 1.0 are signed off from one command on a clean checkout: `NUM_CORES=8 make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit 25ee9d0 with an empty build folder (run r15, 3 h 34 min, exit status 0; `runs/r15-clean-signoff/record.rst`) built the base and the final revision through the ECO stage and GDS and read:

    [base] SIGNOFF PASS vgu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    [final] SIGNOFF PASS vgu_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    COMPARE PASS: die, core, 1388 pin shapes, 16 SRAMs identical

with every own check (scan shift, four-state, layout figures with the grant loop, SLVT share and utilization) and check-clock at every corner and mode passing on both, and the comparison's bad case failing with 4 differences.
`lock` is not applicable in a clone with no copy of the specification's locked limits beside it; in this checkout, whose `signoff/vgu.limits.toml` is the same file, `signoff run signoff/vgu.toml --only lock` and the same for `vgu_final` pass.
`signoff/pending` was empty in release 1.0.
The base's RTL and outline are frozen (die 237.168 x 131.760 um, core 232.848 x 127.440 um; the VGU plan, Outline).

r15's base repeats r14 figure for figure: its placed database has r14's SHA-1, and its routed wire length, sign-off figures, own-check and clock figures are r14's (the databases from the tree step on differ from r14's in their bytes; which bytes was not looked into).
r15's final revision has r13's placement and the current tree step (AO22 clock mux, trunk at the default width), and it replaces r13 after the ECO, which was built stage by stage, as the signed-off final revision.
`make views` and `make final-views`, run in the same clone after the command, built both revisions' hand-off views from r15; every standalone SDC matches its mode SDC at every port (largest difference 0.001 ps), and `views-bad` and `final-views-bad` fail as they must (2,540 port slacks off by 2 ps).

### Release 1.0

Release 1.0 is commit 60c2812 (the paragraph first stood in 6942c19); its figures are those of r15 in the table's first two result columns.
The release runs, in the same clone on r15's databases (4 threads each):
`signoff run signoff/vgu.toml --release` reads `SIGNOFF PASS vgu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`, and
`signoff run signoff/vgu_final.toml --release` reads `SIGNOFF PASS vgu_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults`.
Both revisions are signed off, and `lock` passes for both in this checkout (above).
`make ci` passed on a fresh clone of 6942c19, the commit that first carried this section (6 passed, 0 failed, 4 threads, empty HOME, 12 minutes).
`make ci` passed again on a fresh clone of fda96da, with release 1.1's changes so far (6 passed, 0 failed, 4 threads, empty HOME).

| target | limit | base, r15 and r19 (releases 1.0 and 1.1) | final revision, r15 (release 1.0) | final revision, r19 (release 1.1, = r18) |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +22.1 ps | +5.0 ps | +6.2 ps |
| hold at SS, TT and FF | slack >= 0 | +10.5 / +10.4 / +5.0 ps | +21.5 / +11.3 / +4.2 ps | +16.4 / +12.0 / +4.5 ps |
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

- The final revision of release 1.1 misses its power goal (30.9 mW against 28.4 in standard cells) and so fails its release run; release 1.0's final revision (r15) remains the signed-off final revision, and release 1.1's is 2.5 mW lower but not signed off. A fourth attempt was not run: what the breakdown leaves (flops, data buffers and their wires) needs an RTL or placement change and a full run of the final revision.
- The final revision's margins are thin. In release 1.0 (r15) they were setup +5.0 ps at SS, the worst slew 319.8 ps against 320, hold +4.2 ps at FF, and its ECO stage closed only in the last of its three rounds (after round 2 the worst path read -3.0 ps; that path carries a 91 um net in lane 7's issue window that sizing cannot shorten, and round 3 closed it by a pin swap; the r15 record has the details). r18 and r19 read +6.2 ps, 315.4 ps and +4.5 ps and closed in one round, but they keep r15's placement, so the 91 um net is still there: it was not fixed at placement (none of r17's placement trials went forward). A change upstream of the ECO can tip any of these.
- r18's and r19's hold at SS is +16.4 ps against r15's +21.5 ps, so that margin is given away; the worst hold, at FF, is better than r15's. The worst SS path is the port `scan_in[8]` into the scan input of `fill/bank_write_data[83]`, whose register is clocked 46.5 ps after the reference register that the port's delay counts from (the r19 record); no change was tried for it.
- r17's trials ran on 4 threads, and their estimates at placement and at the tree step were not repeated on 8; r18 and the release run r19 ran on 8 and agree figure for figure.
- Power and the static drop rest on the SRAM's typical-only Liberty and the limits' 3 mW a bank, so they are estimates; the base's split was first read in r19 (its total equals r15's 130.3 mW).
- r15's and r19's bases gave r14's figures, r16 gave r15's final revision figure for figure from commit 60c2812, and r19 gave r18's final revision figure for figure.
- Hold inside the block is closed in the block alone, with +5.0 ps (base) and +4.5 ps (final, release 1.1; +4.2 ps in release 1.0) at FF. Timing the block flat inside a chip has not been run; such timing can read hold inside a block a few ps worse than the block alone, so the chip should time the block flat (`vgu.v` with `vgu.spef`) at FF.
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
