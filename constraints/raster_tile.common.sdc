# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_fanout 8 [current_design]
# The tile's outputs drive nets that end at SRAM pins at the top, whose views
# are characterized for input slews up to 1.0 ns.
set_max_transition 1.0 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {0.6 * $clock_period}]

# Commands from the feeder
set command_inputs [get_ports row_*]
set_input_delay {*}$outside -max $outside_delay $command_inputs
set_input_delay {*}$outside -min 0.0 $command_inputs

# Doses to the merge slice
set dose_outputs [get_ports dose_*]
set_output_delay {*}$outside -max $outside_delay $dose_outputs
set_output_delay {*}$outside -min 0.0 $dose_outputs

# Scan chains
set_input_delay {*}$outside -max $outside_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $outside_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# The tile synchronizes rst_n again at its own edge, so the port is taken as
# asynchronous. In test mode rst_n reaches every flop straight from the top's
# port within one clk period, of which the tile holds its share from its own
# port to the flops, recovery included.
set reset_tile_share 3.0
set_max_delay $reset_tile_share -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no fixed phase to clk, so its hold and removal are not timed at the
# port. Release is timed by the synchronizer in func, and the tester holds the
# reset steady while the chains shift.
set_false_path -hold -from [get_ports rst_n]
