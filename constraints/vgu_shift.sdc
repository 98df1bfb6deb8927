# CLOCK
# Times in ps and loads in fF, the units of the kit's Liberty.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode holds both scan controls high, so the clock mux passes scan_clk and every flop takes SI.
# scan_en is held at the scan enable of each scan flop and not at the port: the port also drives the
# test enable of every clock gate, and OpenSTA passes no clock edge through a gate whose test enable
# is held constant, which would leave every register behind a gate without a clock. The gates' test
# enable is timed from the port instead, with the budget of the other inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
# The reset is held inactive for the whole shift.
set_case_analysis 1 [get_ports rst_n]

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
# Every pin gets 30% of the shift period on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {lane_write_valid* lane_write_data* lane_index_valid* lane_index[*] lane_result_ready* \
                       seq_valid seq_data* scan_en scan_in*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
