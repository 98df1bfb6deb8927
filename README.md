# VGU: register-gather unit

The VGU performs vector register gathers for the eight lanes of a long-vector core by corner turn.
Lanes write a source register group into a buffer of 16 single-port SRAM banks (`fakeram7_128x64`), then send 16-bit indices; per-bank round-robin arbiters, a 16-to-8 read crossbar and per-lane reorder buffers return one 64-bit result per index, in each lane's index order.
Commands arrive in-band on a 64-bit sequencer channel.
The block is implemented in ASAP7 at 1.1 GHz, about 47,000 cells at synthesis, in a 1.8:1 outline with its lane ports on the north edge.
It is delivered as a base revision and a final revision that adds same-word coalescing in the same outline, pins and macros.

![Placed base, run r08: SRAM array (grey) on the south edge, arbiters (red) in a band above it, lane windows (blue), reorder buffers (green), crossbar (brown), write queues (purple) under the north pins](runs/r08-depth-six/placed.png)

## Status

The figures below come from commit 743c912 (bench runs, sign-off function checks and placement run r08) unless a row names another run.
The base has reached detailed placement.
Clock tree, routing, GDS and the whole sign-off run are the next stage and are not done, so nothing is signed off yet.
The final revision is not started.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 909 ps, slack >= 0 | +25.0 ps after placement (ideal clocks, placement parasitics) | r08 |
| grant loop setup slack at SS after placement | >= 120 ps | 145.4 ps | r08 |
| hold at SS and FF | slack >= 0 | not measured with a clock tree yet (+12.3 ps with ideal clocks) | r08 |
| 256-element conflict-free gather, first write to last result | <= 80 cycles | 72 cycles | bench `workload` |
| peak rate, 64-cycle average in overlapped gathers | >= 16 elements a cycle | 16.000 | bench `workload` |
| index-to-result latency without collisions | <= 6 cycles | 5 cycles | bench `collisions`, `eight`, `packets`, `reset`, `chain` |
| clock insertion delay / skew, every corner | <= 350 ps / <= 80 ps | no clock tree yet | |
| static IR drop per rail, 3 mW per SRAM | <= 3% | not analysed yet | |
| SLVT share of cells | <= 25% | 0.2% | r08 |
| utilization, base (final revision) | about 43% (46%) | 43.1% (outline derived for 46%) | r08 |
| outline | about 1.8:1, long edge north | 232.8 x 127.4 um core, 1.800:1 | r08 |
| signal layers | M1 to M7 | M7 is the top routing layer; no route yet | r08 |
| cells | planned 50,000 | 47,249 at synthesis (reorder depth 6) | synthesis of 743c912 |

Closed so far: the function checks of `signoff run signoff/vgu.toml --only lock,design,bench,coverage,mutants` pass (bench 15 of 15, coverage 3 of 3, mutants 27 of 30 and 19 of 20 with 3 survivors), and the early constraint check passes on the placed database.

Open:

- Clock tree, routing, GDS, the whole `signoff run`, and the own sign-off scripts (scan shift through every chain, four-state reset simulation, clock insertion and skew at every corner). Until the whole run exists there is no `signoff/pending` list.
- RTL freeze and the fixed outline. The outline is still derived from each synthesis count.
- The final revision with same-word coalescing.
- Sustained rate: over long windows of back-to-back four-register gathers the unit averages 15.875 elements a cycle, not 16, because each change of gather loses about three cycles (a full-rate fill blocks reads of its own half, and a half is refilled only after the last grant of its gather). The peak figure of 16 holds over 64-cycle windows between changes.
- Three mutants survive: two in the lane window's choice of the next request after a lost arbitration (they change only the order of service under collisions, which the interface leaves free), and one that reloads the rejection tag while `seq_done_valid` is low. They need better tests.
- The sequencer channel takes at most one packet every two cycles, as the interface states, so that packets are decoded from their port register.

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
| `make model` | the Murphi models of the buffer protocol (outside CI) |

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
