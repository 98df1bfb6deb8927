# CLOCK
# Times in ps and loads in fF, the units of the kit's Liberty.
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds both scan controls low, so the clock mux passes clk and every flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane ports, north edge
set lane_inputs [get_ports {lane_write_valid* lane_write_data* lane_index_valid* lane_index[*] lane_result_ready*}]
set lane_outputs [get_ports {lane_write_ready* lane_index_ready* lane_result_valid* lane_result_data*}]
# lane_result_ready also loads the result register and pops the reorder buffer in the same cycle,
# so it has about 470 ps inside the block where every other input goes straight into a register.
set_input_delay {*}$outside -max 410 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 365 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Sequencer channel and reset, west edge
set sequencer_inputs [get_ports {seq_valid seq_data* rst_n}]
set sequencer_outputs [get_ports {seq_ready seq_done_valid seq_done_data*}]
set_input_delay {*}$outside -max 455 $sequencer_inputs
set_input_delay {*}$outside -min 0 $sequencer_inputs
set_output_delay {*}$outside -max 455 $sequencer_outputs
set_output_delay {*}$outside -min 0 $sequencer_outputs

# Scan chain ends, south edge, at 30% of the period
set_input_delay {*}$outside -max 273 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 273 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
