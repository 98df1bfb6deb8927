# VGU: register-gather unit

The VGU performs vector register gathers for the eight lanes of a long-vector core by corner turn.
Lanes write a source register group into a buffer of 16 single-port SRAM banks (`fakeram7_128x64`), then send 16-bit indices; per-bank round-robin arbiters, a 16-to-8 read crossbar and per-lane reorder buffers return one 64-bit result per index, in each lane's index order.
Commands arrive in-band on a 64-bit sequencer channel.
The block is implemented in ASAP7 at 1.1 GHz, about 47,000 cells at synthesis, in a 1.8:1 outline with its lane ports on the north edge.
It is delivered as a base revision and a final revision that adds same-word coalescing in the same outline, pins and macros.

![Placed base, run r08: SRAM array (grey) on the south edge, arbiters (red) in a band above it, lane windows (blue), reorder buffers (green), crossbar (brown), write queues (purple) under the north pins](runs/r08-depth-six/placed.png)

## Status

The base is not signed off.
It has reached a designed clock tree and global routing (run r09); detailed routing did not converge and was stopped, so there is no routed layout and no GDS yet.
The whole `signoff run signoff/vgu.toml -D stage=5_1_grt_named` on the global-routed database reads SIGNOFF OPEN: 14 checks pass (design, bench, coverage, mutants, gate simulation, size, equivalence with the synthesized netlist and with the RTL, structure, crossings, placement, macros, goals, lock), and every miss stands in `signoff/pending` with its figure and cause.
Most of those misses are checks that need routed wires (parasitics, corners, slack, clocks, electrical, power, IR drop, DRC, LVS).
The final revision is not started, and the RTL is not frozen yet.

Figures come from commit 45e95cc: bench runs and sign-off function checks on the RTL, placement run r08 and the global-routed run r09.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +0.4 ps at global route (propagated clocks); +25.0 ps after placement | r09, r08 |
| grant loop setup slack at SS | >= 120 ps | 100.1 ps with the built tree at global route (miss); 145.4 ps after placement | r09, r08 |
| hold at FF | slack >= 0 | +14.6 ps at global route; not yet on extracted wires | r09 |
| 256-element conflict-free gather, first write to last result | <= 80 cycles | 72 cycles | bench `workload` |
| peak rate, 64-cycle average in overlapped gathers | >= 16 elements a cycle | 16.000 | bench `workload` |
| index-to-result latency without collisions | <= 6 cycles | 5 cycles | bench `collisions`, `eight`, `packets`, `reset`, `chain` |
| clock insertion delay, SS / TT / FF | <= 350 ps | 395.1 / 319.0 / 280.3 ps (miss at SS) | r09, `scripts/check_clock.tcl` |
| clock skew, SS / TT / FF | <= 80 ps | 82.5 / 73.8 / 71.4 ps (miss at SS) | r09 |
| static IR drop per rail, 3 mW per SRAM | <= 3% | not analysed (no routed wires) | |
| SLVT share of cells | <= 25% | 2.4% | r09 |
| utilization, base (final revision) | about 43% (46%) | 43.1% placed; 48.2% after 8,279 hold buffers | r08, r09 |
| outline | about 1.8:1, long edge north | 232.8 x 127.4 um core, 1.800:1 | r08 |
| signal layers | M1 to M7 | M7 is the top routing layer | r09 |
| cells | planned 50,000 | 47,249 at synthesis (reorder depth 6) | synthesis of 743c912 |

The clock figures were measured on the clock-tree database with placement parasitics, over every flop and SRAM clock pin.

Open:

- Detailed routing: 6,733 violations after three iterations, mostly on M2 and M3. Heavier derating of M2 and M3 is prepared for the next run and was tried at global route only.
- Clock tree at SS: 45 ps over the insertion target and 2.5 ps over the skew target. The builder put balancing delays on the ungated branches, and the taps of SRAM banks 14 and 15 sit on long wires.
- Grant loop: 100.1 ps at SS with the built tree, short of the 120 ps that the final revision needs. The lane's request registers are clocked about 70 ps after the issue pointers that they feed.
- Hold repair added about 8,000 buffers, most on the scan-chain inputs, which takes utilization to 48%.
- RTL freeze and the fixed outline; the outline is still derived from each synthesis count.
- The final revision with same-word coalescing.
- Sustained rate: over long windows of back-to-back four-register gathers the unit averages 15.875 elements a cycle, not 16, because each change of gather loses about three cycles (a full-rate fill blocks reads of its own half, and a half is refilled only after the last grant of its gather). The peak figure of 16 holds over 64-cycle windows between changes.
- Three mutants survive: two in the lane window's choice of the next request after a lost arbitration, which change only the order of service under collisions that the interface leaves free, and one that reloads the rejection tag while `seq_done_valid` is low, which the port never shows. No port-level test was found for them.
- The sequencer channel takes at most one packet every two cycles, as the interface states, so that packets are decoded from their port register.
- The flow SDC has a false path from `scan_mode`, which only selects the clock mux and changes only with both clocks stopped; the sign-off mode SDCs hold it by case analysis instead.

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
| `make signoff` | everything through GDS, then `signoff run signoff/vgu.toml` and the own checks (hours; outside CI) |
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
| `scripts/` | the landing checks and the floorplan check |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | the plan, the interface specification, the design review and the protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
