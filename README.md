# VGU: register-gather unit

The VGU performs vector register gathers for the eight lanes of a long-vector core by corner turn.
Lanes write a source register group into a buffer of 16 single-port SRAM banks (`fakeram7_128x64`), then send 16-bit indices; per-bank round-robin arbiters, a 16-to-8 read crossbar and per-lane reorder buffers return one 64-bit result per index, in each lane's index order.
Commands arrive in-band on a 64-bit sequencer channel.
The block is implemented in ASAP7 at 1.1 GHz, about 47,000 cells at synthesis and 58,000 after routing, in a 237.2 x 131.8 um outline (1.8:1) with its lane ports on the north edge.
It is delivered as a base revision and a final revision that adds same-word coalescing in the same outline, pins and macros.

![Routed base, run r10: metals M2 to M7; the SRAM array lies along the south edge, and M7 (olive) carries the read data across the middle of the block](runs/r10-first-signoff/routed.png)

## Status

The base is not signed off.
Its RTL and outline are frozen (die 237.168 x 131.760 um, core 232.848 x 127.440 um; the VGU plan, Outline).
Run r10 took it from synthesis through routing to GDS, and the whole `signoff run signoff/vgu.toml` on that layout reads:

    SIGNOFF OPEN vgu (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical

DRC, LVS, the grid, power, parasitics, the corners, the constraint checks, equivalence, the benches on RTL and netlists, coverage and mutants pass.
Five checks miss and stand in `signoff/pending` with their figures: slack, electrical, clocks, routing and IR drop.
Of the project's own checks, the clock tree and the grant loop miss their targets.
The final revision is not started.

The block is one flat level, so flat timing across a hierarchy does not apply.
`make views` built the hand-off views from r10's final database, and `make ci` passed on a fresh clone of f6004ad (6 passed, 0 failed, 14 minutes on 4 threads).

Figures come from run r10, built from commit dd21b1d (`make`, `NUM_CORES=8`), and from the benches and sign-off function checks on the frozen RTL.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | -30.5 ps, 46 endpoints (miss) | r10, routed |
| hold at SS and FF | slack >= 0 | +7.0 ps at SS; -10.0 ps at FF, 39 endpoints (miss) | r10, routed |
| grant loop setup slack at SS | recorded; >= 120 ps for the final revision | -30.5 ps (miss) | r10, routed |
| 256-element conflict-free gather, first write to last result | <= 80 cycles | 72 cycles | bench `workload` |
| peak rate, 64-cycle average in overlapped gathers | >= 16 elements a cycle | 16.000 | bench `workload` |
| index-to-result latency without collisions | <= 6 cycles | 5 cycles | bench `collisions`, `eight`, `packets`, `reset`, `chain` |
| clock insertion delay, SS / TT / FF | <= 350 ps | 408.9 / 331.9 / 293.2 ps (miss at SS) | r10, `make check-clock` |
| clock skew, SS / TT / FF | <= 80 ps | 102.3 / 90.4 / 86.2 ps (miss) | r10, `make check-clock` |
| static IR drop per rail, 3 mW per SRAM | <= 3% | 10.9% VDD, 8.5% VSS (miss) | r10, sign-off `ir` |
| SLVT share of cells | <= 25% | 2.6% | r10, layout figures |
| utilization, base (final revision) | about 43% (46%) | 43.2% from synthesis with scan; 46.6% routed, with 4,904 hold buffers and the tree | outline, r10 |
| outline | about 1.8:1, long edge north | 232.8 x 127.4 um core, 1.800:1 | frozen |
| signal layers | M1 to M7 | M2 to M7 routed, M7 the top | r10 |
| cells | planned 50,000 | 47,114 at synthesis, 58,009 routed | r10 |

The clock figures are measured by `scripts/check_clock.tcl` over every flop and SRAM clock pin with the extracted SPEF.

Open:

- Setup at SS: the grant loop misses by 30.5 ps on the routed layout. The lanes' request registers (SDFHx1) drive up to 22 fF of routed wire to the far arbiters, and they are clocked about 80 ps after the lane registers that capture the grant. An ECO on the routed database is the next step; it has not been written.
- Hold at FF: 39 endpoints miss by up to 10 ps, mostly scan inputs, which are repaired to a 5 ps margin before routing; for the same ECO.
- Slew: 61 pins over 320 ps at SS (worst 351 ps), and four scan ports without a port buffer; for the same ECO.
- Clock tree: 408.9 ps of insertion and 102.3 ps of skew at SS. The builder pads the ungated registers' branch with delay buffers, and the gated branches alone spread from 333 to 409 ps. Run r11 (same placement, one delay buffer fewer, SRAM clock buffers halfway up their tap wires, loop bound after the tree) was better on the tree database but worse once routed (429.1 / 129.3 ps, setup -35.6 ps), because the moved SRAM buffers lengthened tap nets that also feed leaf buffers; its record gives the next step. The flow in the repository is r11's, and r10 stays the reference.
- Port register skew: 23 of 1,941 port registers lie more than 45.5 ps from the mean clock arrival at SS.
- IR drop: 10.9% on VDD and 8.5% on VSS, worst at the south-row SRAMs; the cause has not been traced yet.
- Routing: 8 M4 spacing markers, one at the first read data pin of each south-row SRAM, which lies 0.048 um from the abutting north-row SRAM. The array needs a small gap between its rows, which changes the macro placement before the final revision copies it.
- The final revision with same-word coalescing.
- Sustained rate: over long windows of back-to-back four-register gathers the unit averages 15.875 elements a cycle, not 16, because each change of gather loses about three cycles (a full-rate fill blocks reads of its own half, and a half is refilled only after the last grant of its gather). The peak figure of 16 holds over 64-cycle windows between changes.
- Three mutants survive: two in the lane window's choice of the next request after a lost arbitration, which change only the order of service under collisions that the interface leaves free, and one that reloads the rejection tag while `seq_done_valid` is low, which the port never shows. No port-level test was found for them.
- The sequencer channel takes at most one packet every two cycles, as the interface states, so that packets are decoded from their port register.
- The flow SDC has a false path from `scan_mode`, which only selects the clock mux and changes only with both clocks stopped; the sign-off mode SDCs hold it by case analysis instead.
- The hand-off SDCs source the sign-off command's SDC helpers (`at_mean_arrival`), so the chip team needs that file with them.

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
| `make cts`, `grt`, `route`, `gds` | clock tree, global and detailed routing, the final stage and GDS |
| `make check-clock` | insertion delay, skew and clock slew at every corner and mode |
| `make own-checks` | scan shift through every chain, four-state reset simulation, layout figures |
| `make signoff` | everything through GDS, then `signoff run signoff/vgu.toml`, the own checks and the clock check on `6_final.odb` (about four hours on 8 threads; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views from the final database into `build/views`: GDS, LEF abstract, netlists, SPEF, the SDC of each mode and a Liberty model for each corner |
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
| `scripts/` | the landing checks, the floorplan check and the own sign-off checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | the plan, the interface specification, the design review and the protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
