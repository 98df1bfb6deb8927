VGU integration notes
=====================

The VGU is one flat block in ASAP7 with 16 ``fakeram7_128x64`` SRAMs and about 58,000 cells, clocked at 1.1 GHz (``clk``, 909 ps).
Its die is 237.168 x 131.760 um, with the core inset by 2.16 um on every side.
We deliver it twice, as the base and as the final revision with same-word coalescing.
Both revisions have the same outline, pins, SRAM places, power grid and clock structure, and the revision compare (``make compare-revisions``) fails on any difference in die, core, pins or SRAMs.
They differ in the netlist and in everything timed on it: the SPEF, the Liberty models, the resolved constraints and the clock figures.

The port behaviour is specified in the VGU interface document, and the structure and budgets in the VGU plan.

Pins
----

Every signal pin is 0.024 um wide and reaches 0.192 um in from the die edge, on a routing track, and neighbouring pins stand 0.144 um (three tracks) apart.
The east edge has no pins.
Coordinates are from the die's lower left corner, read from ``flow/pins.tcl`` and the routed database of r10.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - placement
   * - north
     - M5
     - 1,200
     - the lane ports, ``lane_*``
     - eight groups of 150, lane 0 at the west end, each centred on its eighth of the edge (x = 14.82 um for lane 0, then every 29.65 um)
   * - west
     - M4
     - 84
     - ``seq_valid``, ``seq_data[63:0]``, ``seq_ready``, ``seq_done_valid``, ``seq_done_data[15:0]``, ``rst_n``
     - in that order from north to south, centred on the edge (y = 71.868 to 59.916 um)
   * - south
     - M5
     - 2
     - ``clk``, ``scan_clk``
     - x = 3.996 and 4.140 um, at the south-west corner
   * - south
     - M5
     - 34
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in that order from x = 6.012 to 10.764 um, bit 0 first

Within a lane group the order from west to east is ``lane_write_valid``, ``lane_write_ready``, the 64 bits of ``lane_write_data``, ``lane_index_valid``, ``lane_index_ready``, the 16 bits of ``lane_index``, ``lane_result_valid``, ``lane_result_ready`` and the 64 bits of ``lane_result_data``, low bit first.

The supply pins are the block's own straps.
M9 carries vertical straps 1.6 um wide from y = 2.151 to 129.609 um, 21.6 um apart on each rail, VDD centred at x = 10.76 + 21.6 n um and VSS at x = 7.56 + 21.6 n um (n = 0 to 10).
The horizontal M8 straps under them are pins as well, but the bumps land on M9 only.

Keep-outs
~~~~~~~~~

The LEF abstract blocks M1 to M9 over the whole outline, so chip routes stop at the edge pins and the chip draws nothing on those layers over the block.
The flow's abstract writer stops its blockages at the last shape of the block and would leave the 2.16 um margin on the east side open. ``flow/views_abstract.tcl`` widens every blockage to the die.
Inside, the SRAM array lies along the south and east core edges with 2 um halos, and the logic fills the rest.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - use
   * - ``clk``
     - 909 ps
     - func
     - every flop and SRAM, through the clock mux and the clock gates
   * - ``scan_clk``
     - 10 ns
     - shift
     - every flop, while ``scan_mode`` is high

The two clocks never run together, and the block has no clock crossing.
``scan_mode`` must change only while both clocks are stopped, because the mux behind it is not glitch-free.

The tree is limited to 350 ps of insertion and 80 ps of skew at every corner and in both modes.
The figures below are the latest arrival and the spread over every flop and SRAM clock pin, read by ``make check-clock`` on the routed database with its SPEF.

.. list-table::
   :header-rows: 1

   * - revision, run
     - mode
     - insertion SS / TT / FF (ps)
     - skew SS / TT / FF (ps)
   * - base, r21 (release 1.2, as r15)
     - func
     - 324.9 / 261.4 / 230.2
     - 65.2 / 56.5 / 54.3
   * - base, r21 (release 1.2, as r15)
     - shift
     - 323.2 / 259.9 / 228.8
     - 65.2 / 56.5 / 54.3
   * - final, r15 (release 1.0)
     - func
     - 327.2 / 261.8 / 228.5
     - 66.7 / 56.6 / 52.4
   * - final, r15 (release 1.0)
     - shift
     - 325.5 / 260.3 / 227.1
     - 66.7 / 56.6 / 52.4
   * - final, r21 (release 1.2, as r19)
     - func
     - 313.4 / 250.5 / 220.6
     - 49.6 / 42.4 / 42.0
   * - final, r21 (release 1.2, as r19)
     - shift
     - 311.7 / 249.0 / 219.2
     - 49.6 / 42.4 / 42.0

Both revisions meet both limits; the latest sink is a register (``fill/bank_write_data[267]`` in the base, ``g_lane[3].reorder/g_slot[1].data[27]`` in the final revision of r15, ``g_lane[5].reorder/g_slot[1].data[31]`` in r19 and r21, whose local trees are of BUFx6f), and the SRAMs are clocked ahead of the registers that feed them.
Both revisions have the AO22 clock mux, through which both clocks pass one stage, so shift mode runs about 2 ps ahead of func mode.
(The final revision's earlier layout, r13, still had synthesis's AND2 and AO21 there and ran 13 ps behind in shift mode.)
The Liberty model of each corner carries the block's insertion on ``clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``, and the chip's tree should balance the ``clk`` pin against its own sinks with those figures: 234.5 and 306.4 ps at SS, 185.6 and 247.1 ps at TT, 159.7 and 218.0 ps at FF in the base's models (``make views`` on r21, as on r15), 235.5 and 308.6 ps, 186.2 and 247.5 ps, 160.0 and 216.4 ps in the final revision's of r15 (release 1.0), and 238.8 and 295.5 ps, 188.9 and 236.7 ps, 162.4 and 208.9 ps in those of release 1.2 (``make final-views`` on r21, as on r19).

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers, not from the clock pin.
The chip's registers at the far end of these ports must therefore see the clock at about the block pin's arrival plus the block's mean insertion.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay, max (ps)
     - output delay, max (ps)
   * - ``lane_*``
     - 410
     - 365
   * - ``seq_*``, ``rst_n``
     - 455
     - 455
   * - ``scan_in``, ``scan_out`` in func mode
     - 273
     - 273
   * - every data port and ``scan_en`` in shift mode
     - 3,000
     - 3,000

Every minimum delay is 0, so an input must not change before the mean arrival, and an output may change as early as it.
The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input, a ``BUFx4_ASAP7_75t_R`` driving each clock and 5 fF on each output.
Clock uncertainty is 27 ps for setup and 8 ps for hold, with 5% on-chip variation (10% on the SRAM, which has only a typical view).
Every input except ``lane_result_ready`` goes straight into a register, and every output comes from one.
``lane_result_ready`` also enables the lane's result register, so it has about 470 ps inside the block.

``make views`` and ``make final-views`` resolved the mean arrival at each corner to these figures, on r21 for release 1.2 and on r15b for release 1.0's final revision.
In shift mode the mean now takes in the registers behind the clock gates, which release 1.0's and 1.1's shift SDCs left without a clock, so the shift rows of r21 and r15b differ from those of r15 and r19 by up to 3.3 ps; the functional rows repeat r15's and r19's.
A port delay with ``-max`` counts from the late arrival and one with ``-min`` from the early arrival.

.. list-table::
   :header-rows: 1

   * - revision, mode
     - SS late / early (ps)
     - TT late / early (ps)
     - FF late / early (ps)
   * - base r21, func (``clk``)
     - 295.2 / 248.2
     - 235.5 / 199.3
     - 204.7 / 174.4
   * - base r21, shift (``scan_clk``)
     - 293.5 / 247.3
     - 234.0 / 198.4
     - 203.2 / 173.6
   * - final r21, func (``clk``)
     - 298.5 / 251.4
     - 236.8 / 201.8
     - 206.4 / 174.6
   * - final r21, shift (``scan_clk``)
     - 296.7 / 250.4
     - 235.2 / 201.0
     - 205.0 / 173.8
   * - final r15b (release 1.0), func (``clk``)
     - 296.8 / 250.6
     - 237.3 / 201.0
     - 206.9 / 175.5
   * - final r15b (release 1.0), shift (``scan_clk``)
     - 295.0 / 249.7
     - 235.8 / 200.2
     - 205.4 / 174.7

On r21 and r15b every standalone SDC matches its mode SDC at every port (2,640 port slacks each, largest difference 0.001 ps), and ``make views-bad`` and ``make final-views-bad`` fail as they must on each (2,540 of 2,640 port slacks off by 2 ps).

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, and it has the sequencer's 455 ps budget.
It is registered at the west edge and passes a second register stage before it acts.
One cycle low is enough to clear every control register from any state.
The ports close one edge after ``rst_n`` is first sampled low, and the first transfer can happen three edges after it is first sampled high again, as the interface document gives edge by edge.
In shift mode ``rst_n`` is held high, and the block must be reset after shift before functional use.

Scan
----

Full mux-D scan runs in 16 chains from ``scan_in[c]`` to ``scan_out[c]``, balanced within one flop (7,826 scan flops in the base, chains of 489 and 490; 7,946 in the final revision, chains of 496 and 497).
Shift mode holds ``scan_mode``, ``scan_en`` and ``rst_n`` high and clocks every flop from ``scan_clk``.
The shift SDCs hold ``scan_en`` at the SE pin of every scan flop (``SDF*`` cells) rather than at the port, because the port also drives the test enable of every clock gate, and a timer passes no clock through a gate whose test enable is held constant; the registers behind the gates would then have no clock in shift mode.
The gates' test enable is timed from the port with the shift budget of the other inputs.
A chip that holds shift mode in its own constraints should do the same.
The SRAMs are not scanned.

The flow stitches the chains by placement after global placement and stitches them again once the clock tree is built, so that the flops of one clock net follow each other in a chain (``flow/scan_stitch.tcl``).
Every scan port then meets a ``BUFx4f_ASAP7_75t_R`` of its own beside its pin.
The flow builds both revisions this way.
r10 predated that step; r12 to r15 were built with it.

The kit's scan flop has only an inverted output, so a chain inverts at every flop whose output it takes.
The chain order and the inversions come with the netlist, and ``make own-checks`` shifts a pattern through every chain of the routed netlist.

Supply
------

The block is fed from flip-chip bumps directly above its M9 straps, and the sign-off IR figure holds only for this bump model (``[power]`` in ``signoff/vgu.toml``).

.. list-table::
   :header-rows: 1

   * - rail
     - bump columns, x (um)
     - bump rows, centre y (um)
     - bumps
   * - VDD
     - 10.76, 53.96, 97.16, 140.36, 183.56, 226.76
     - 22.0, 65.9, 109.8
     - 18
   * - VSS
     - 29.16, 72.36, 115.56, 158.76, 201.96
     - 22.0, 65.9, 109.8
     - 15

Each rail has a bump every 43.2 um across and 43.9 um up, each on one of the rail's own M9 straps, and the two rails' columns interleave.
A bump's 16 um pad reaches its strap at three points 6 um apart, at its row centre and 6 um above and below it.
The analysis puts 3 mW into each SRAM, and the static drop is limited to 3% on each rail.
r10 read 10.9% on VDD and 8.5% on VSS (sign-off ``ir``), most of it along M9 to the M8 straps over the south SRAM row.
The grid was changed from r12 on (M8 at 5.4 um, denser straps over the SRAMs; the VGU plan, Power, gives the trace), and sign-off's ``ir`` reads 2.65% on VDD and 2.58% on VSS in the base (r15, as r14), and 2.66% and 2.59% in the final revision (r15).
The chip's own drop adds to the block's, so the chip's budget must leave room for both.

Power
-----

Sign-off's ``power`` check runs the testbench's workload (``+test=workload``: a 256-element gather, then 16 overlapped 1,024-element gathers at full rate) on the final netlist at 1.1 GHz, and reads TT power with the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - revision
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
     - run
   * - base, releases 1.0 and 1.1
     - 130.3
     - 98.8 (Liberty 50.8, and 48.0)
     - 31.5
     - r15 (total), r19 (split)
   * - final, release 1.0
     - 132.6
     - 99.2 (Liberty 51.2, and 3 mW a bank, 48.0)
     - 33.4
     - r15 and r16
   * - final, release 1.1 (power goal of 28.4 mW missed, not signed off)
     - 130.2
     - 99.3 (Liberty 51.3, and 48.0)
     - 30.9
     - r18 and r19

The SRAM model has a typical view only and draws about 3 mW a bank in Liberty, mostly on its clock pin at every edge; the analysis adds the 3 mW a bank that the specification's limits give each SRAM, so the SRAM share is an estimate.
Standard-cell leakage is 0.15 mW, and 32 units draw about 4.2 W on this workload.
In the final revision's standard cells of r19 (as r18), flops take 9.5 mW, data buffers 7.2 mW, other logic and inverters 7.0 mW, the clock tree 6.2 mW and hold buffers 1.0 mW (``make final-power-breakdown``).
In the base's of r19, flops take 9.2 mW, data buffers 6.5 mW, other logic and inverters 6.4 mW, the clock tree 8.4 mW and hold buffers 1.0 mW (``make power-breakdown``); the table by unit and class is in the r19 run record.

Views
-----

``make views`` writes the hand-off views of a routed revision, the base into ``build/views/base`` and, as ``make final-views``, the final revision into ``build/views/final``.
It reads ``6_final.odb``, ``6_final.spef`` and ``6_final.gds`` from the revision's results, and for r10 it took 13 minutes on 4 threads (r15: about 15 minutes each revision on 4 threads, beside other runs).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``vgu.gds``
     - the layout
   * - ``vgu.lef``
     - the abstract, with the pins and the blockages over the whole outline
   * - ``vgu.v``
     - the netlist without fillers and taps, for timing
   * - ``vgu_physical.v``
     - the netlist with supply connections and every physical cell, for LVS
   * - ``vgu.spef``
     - the routed parasitics, for every corner
   * - ``vgu_func_slow.sdc`` and the other five of ``vgu_<mode>_<corner>.sdc``
     - the constraints of each mode at each corner, standalone
   * - ``vgu_slow.lib``, ``vgu_typical.lib``, ``vgu_fast.lib``
     - the timing model of each corner

One SPEF serves the three corners, because the flow extracts once, with the kit's only set of RC rules.

The Liberty models are written one corner a session, since with several corners loaded the fast model takes the slow corner's clock-to-output delays.
They are written from the corner's functional SDC with its ``set_driving_cell`` commands left out.
``write_timing_model`` would otherwise add the clock port's driver to every arc, and the chip would count that driver a second time with its own.

Constraints
~~~~~~~~~~~

The mode SDCs in ``constraints/`` take their port delays from the sign-off command's helper, ``at_mean_arrival``, which names a reference register clock pin whose arrival is nearest the mean.
The hand-off SDCs must not need that helper, so ``flow/views_sdc.tcl`` resolves it for each mode and corner.
It reads the routed database, the SPEF and the corner's Liberty, reads the mode SDC as the sign-off does once the tree is built, and takes the reference pin's late and early clock arrival.
Each input delay is then written as its budget plus that arrival, and each output delay as its budget less it, against the clock with no reference pin.
Clocks are set propagated, as the helper sets them in the sign-off.
A comment above the port delays gives the arrival, the reference pin and the database.

The figures hold only for the layout that they were resolved on, so the SDCs are rebuilt with the other views after every routed run.

``make views`` checks each standalone SDC in a fresh session that reads only the Liberty files, ``vgu.v``, ``vgu.spef`` and that SDC (``flow/views_sdc_check.tcl``).
The setup and hold slack at every port must agree within 1 ps with the slack that the mode SDC gave in the generator's session, and the worst input and output paths are reported in full.
On both revisions of r15 the largest difference at any port, mode and corner was 0.001 ps, as on r10 and r14.
``make views-bad`` runs the same check on a copy of ``vgu_func_slow.sdc`` whose arrival is 2 ps late, and it must fail.
It does, with 2,540 of 2,640 port slacks off by 2 ps (r15, both revisions).

What the chip must match
------------------------

* Bumps at the places of the supply table, each on an M9 strap of its own rail. Bumps placed elsewhere, or over the gaps between straps, void the IR figure.
* A ``clk`` arrival at the pin that puts the block's mean register arrival level with the chip's registers on the lane and sequencer ports, using the insertion of the corner's model.
* The port budgets, drivers and loads of the port timing section.
* ``scan_in`` and ``scan_out`` wired to the chip's scan chains, and ``scan_clk`` run in shift mode only.
* No chip routes or shapes on M1 to M9 inside the outline, and pins reached from outside it on M5 (north and south) and M4 (west).
* The SDC and Liberty of the corner being timed, from the same revision and run as the netlist and SPEF, and release 1.2's shift SDCs (release 1.0's and 1.1's clock no register behind a clock gate in shift mode).
* Hold inside the block is closed in the block alone, with +5.0 ps (base) and +4.5 ps (final revision) of slack at FF in both modes in release 1.2's sign-off (r21), and +4.2 ps in release 1.0's final revision (r15). The Liberty models carry only the port arcs, so the chip should also time the block flat (``vgu.v`` with ``vgu.spef``) at FF once, with its own clock at ``clk``; that has not been run here.

Rules for the lanes
-------------------

The fill of a buffer half needs an element from all eight lanes, so each lane must keep its write, index and result streams independent.
A write must never wait for the acceptance of an index or a result, and the acceptance of a result must never wait for a write.
A lane that breaks this can deadlock the block.
