# CLOCKS
# The flow times both clocks and leaves scan_mode and scan_en free, so that placement and repair see
# functional and shift paths in one session. Times in ps and loads in fF.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk scan_clk}]
# The clock mux passes exactly one of the two clocks, as scan_mode selects.
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]
# scan_mode drives nothing but the clock mux's select, and it changes only while both clocks are
# stopped. Its only checks are the clock-gating checks that the mux's gates infer, whose hold side
# (4.8 ns short at the fast corner) repair would try to meet with a chain of delay cells.
set_false_path -from [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it takes 10% each way in place of corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [get_ports {rst_n lane_write_valid* lane_write_data* lane_index_valid* lane_index[*] lane_result_ready* \
              seq_valid seq_data* scan_mode scan_en scan_in*}]
set_load 5 [all_outputs]

# PORT BUDGETS, CORE CLOCK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {lane_write_valid* lane_write_data* lane_index_valid* lane_index[*] lane_result_ready*}]
set lane_outputs [get_ports {lane_write_ready* lane_index_ready* lane_result_valid* lane_result_data*}]
# lane_result_ready also loads the result register and pops the reorder buffer in the same cycle,
# so it has about 470 ps inside the block where every other input goes straight into a register.
set_input_delay {*}$outside -max 410 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 365 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

set sequencer_inputs [get_ports {seq_valid seq_data* rst_n}]
set sequencer_outputs [get_ports {seq_ready seq_done_valid seq_done_data*}]
set_input_delay {*}$outside -max 455 $sequencer_inputs
set_input_delay {*}$outside -min 0 $sequencer_inputs
set_output_delay {*}$outside -max 455 $sequencer_outputs
set_output_delay {*}$outside -min 0 $sequencer_outputs

set_input_delay {*}$outside -max 273 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 273 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# PORT BUDGETS, SHIFT CLOCK
# The scan controls are timed against scan_clk alone, as in shift mode, so that the enable's fanout
# tree is sized for the shift period and not for the core clock.
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 3000 [get_ports {scan_mode scan_en}]
set_input_delay {*}$shift -min 0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$shift -max 3000 -add_delay [get_ports scan_in*]
set_input_delay {*}$shift -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$shift -max 3000 -add_delay [get_ports scan_out*]
set_output_delay {*}$shift -min 0 -add_delay [get_ports scan_out*]
