Reorder depth trial
===================

``scripts/depth_trial.sh /tmp/depthtrial 2 3 4 6 8`` on the RTL, model and bench of commit 7dd21d6 (the script sets ``REORDER_DEPTH`` in copies of ``rtl/vgu.sv`` and ``model/vgu_model.sv`` and runs the bench's workload test in Verilator 5.046).
The delivered depth is 6; the other depths were not synthesized or laid out.

.. code-block:: text

   REORDER_DEPTH 2 (bench exit 1)
     FIGURE gather256_cycles 102
     FIGURE peak_elements_per_cycle 12.000
     FIGURE sustained_elements_per_cycle 8.000
     BENCH FAIL: 256-element gather took 102 cycles from first write to last result, limit 80 (test workload, edge 4352, 3956195)
   REORDER_DEPTH 3 (bench exit 1)
     FIGURE gather256_cycles 82
     FIGURE peak_elements_per_cycle 14.000
     FIGURE sustained_elements_per_cycle 12.000
     BENCH FAIL: 256-element gather took 82 cycles from first write to last result, limit 80 (test workload, edge 2968, 2698139)
   REORDER_DEPTH 4 (bench exit 0)
     FIGURE gather256_cycles 72
     FIGURE peak_elements_per_cycle 16.000
     FIGURE sustained_elements_per_cycle 15.812
   REORDER_DEPTH 6 (bench exit 0)
     FIGURE gather256_cycles 72
     FIGURE peak_elements_per_cycle 16.000
     FIGURE sustained_elements_per_cycle 15.875
   REORDER_DEPTH 8 (bench exit 0)
     FIGURE gather256_cycles 72
     FIGURE peak_elements_per_cycle 16.000
     FIGURE sustained_elements_per_cycle 15.875

Depths 2 and 3 miss the interface's 80-cycle gather, which the interface's Timing section claims from depth 4 only.
At depth 2 a lane is granted one index every two cycles (sustained 8 elements a cycle: eight writes, no more than four results), at depth 3 three every four (12).
Only the workload test ran at each depth; the other tests of the bench were not run at depths other than 6.
