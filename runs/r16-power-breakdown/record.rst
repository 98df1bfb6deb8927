r16: where the final revision's power goes
==========================================

We rebuilt release 1.0's final revision on its own tree (commit 60c2812, ``NUM_CORES=8 make final-signoff-revision`` with an empty build folder) to read sign-off's power report before changing anything.
The run repeats r15: ``SIGNOFF PASS vgu_final: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (``lock`` and ``record`` included, ``runs/signoff.csv`` within 2%), setup +5.0 ps at SS, hold +4.2 ps at FF, 58,264 cells, and the ECO closed in its third round as in r15.
The own checks and check-clock passed.

Sign-off's ``power`` check, workload ``test=workload``, mode func, corner TT:

.. code-block:: text

   PASS  power        3 of 3 items passed, 734 s
     total     132.6 mW on the run test=workload,coalescing, mode func, corner TT
     annotated 100 % (at least 95), of 218488 pins

.. list-table::
   :header-rows: 1

   * - figure
     - mW
   * - ``power_mw``
     - 132.64
   * - ``macro_power_mw`` (SRAM Liberty 51.25 and the limits' 3 mW a bank, 48.00)
     - 99.25
   * - standard cells (``power_mw - macro_power_mw``)
     - 33.40
   * - ``internal_power_mw`` / ``switching_power_mw`` / ``leakage_power_mw``
     - 65.84 / 16.58 / 2.22
   * - ``sequential_power_mw`` / ``combinational_power_mw`` / ``clock_power_mw``
     - 9.46 / 14.91 / 9.02

Leakage is almost all in the SRAMs (2.06 mW); the standard cells leak 0.15 mW, so moving cells to a higher threshold has almost nothing to recover.

By cell class
-------------

``make final-power-breakdown`` sums sign-off's ``power/instances.tsv`` by the class and unit that ``scripts/power_units.tcl`` gives each instance of the final database (a cell that the tools put at the top takes the unit of the first named cell that it drives).

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - total (mW)
   * - flops
     - 7,946
     - 8.02
     - 1.41
     - 9.47
   * - clock buffers
     - 1,228
     - 4.57
     - 3.37
     - 8.01
   * - data buffers
     - 7,371
     - 1.86
     - 5.66
     - 7.54
   * - other logic
     - 32,590
     - 2.80
     - 3.07
     - 5.89
   * - inverters
     - 5,730
     - 0.30
     - 0.76
     - 1.07
   * - hold buffers
     - 3,194
     - 0.63
     - 0.33
     - 0.97
   * - clock gates
     - 199
     - 0.31
     - 0.14
     - 0.46
   * - SRAMs (Liberty only)
     - 16
     - 47.35
     - 1.84
     - 51.25
   * - taps and fillers
     - 483,666
     - 0
     - 0
     - 0

By unit (standard cells, mW): clock tree 8.47, lane windows 6.40, reorder buffers 5.63, write queues 3.65, fill 3.13, buffers in front of the SRAMs 1.84, read crossbar 1.28, request match 0.98, arbiters 0.73, port buffers 0.51, command and pass sequencer 0.20.

Clock tree
----------

The builder's local trees draw 6.53 mW; 1,002 of their 1,146 buffers are BUFx12f (``-root_buf`` and ``-tree_buf`` BUFx12f), a root for each of the 236 branches and a leaf for every 20 registers, and these draw 5.72 mW, 3.50 mW of it inside the cells.
The designed part (trunk, 16 taps, branch buffers, array tree) draws 1.47 mW and the 199 gates 0.46 mW.

Clock gating on the workload
----------------------------

6,171 of the 7,946 flop clock pins (78%) are behind a gate; the workload's clock activity at each pin gives how often its gate is open.

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - power (mW)
     - main groups
   * - ungated
     - 1,775
     - 3.05
     - lane window control, 1,249 (2.21 mW)
   * - gated, open on 80% or more of the edges
     - 1,671
     - 4.11
     - fill row 519, reorder result 512, write queue head 512
   * - gated, open on under 20% of the edges
     - 4,500
     - 2.31
     - reorder slots 3,072 (1.85 mW), window entries 720, write queue tail 512

7,563 flops are SDFHx1, the smallest scan flop.
A flop whose gate is open costs 1.4 to 2.9 µW, one whose gate is closed still 0.3 to 0.6 µW, because its D input follows a data bus that changes every cycle (the reorder slots share their lane's read data).
The ungated lane window registers (request, select, pointers, watermark copies) load on most cycles of the workload, and the groups that are open on 80% of the edges move data on 80% of the cycles, so gating can take little more out of the flops.

Hold buffers
------------

At the tree step repair put in 3,302 hold buffers; their ends were the lane_write_data input buffers (678), the write queues' tail registers and head muxes (1,029), the lane_index registers (128) and 75 more in the fill.
These are input port paths, whose budget counts from the mean clock arrival, captured by registers clocked after it; 0.89 of the 0.97 mW is in the write queues.

The three parts to reduce
-------------------------

.. list-table::
   :header-rows: 1

   * - part
     - r16 (mW)
     - cause
     - estimated saving (mW)
   * - clock buffers
     - 8.01
     - BUFx12f for every local root and leaf, most of them driving 15 to 20 registers
     - 2 (smaller local buffers; flops' clock pins and wires stay)
   * - data buffers
     - 7.54
     - 5.66 mW is the switching of the nets that they drive and stays; the buffers themselves draw 1.86 mW
     - 0.5 to 1 (fewer and smaller buffers)
   * - hold buffers and sizing
     - 0.97 and 5.89
     - hold buffers on input port paths; logic sized up for paths that keep slack after the ECO
     - 0.5 each

Flops are the largest class but not among the three, because their clock pins and data are nearly all needed (above).
Together the three estimates come to 3 to 4 mW, short of the 5.0 mW that the target of 28.4 mW needs.
