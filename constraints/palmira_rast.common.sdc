# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_fanout 8 [current_design]
# The SRAM views are characterized for input slews up to 1.0 ns, so no net
# may be slower than that.
set_max_transition 1.0 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN CHAINS
# Chains 0 to 31 shift on clk and chain 32 on apb_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set apb_scan_in [get_ports {scan_in[32]}]
set apb_scan_out [get_ports {scan_out[32]}]

# APB_CLK TO CLK
# Every crossing path is held to one clk period from its source register,
# so that a value settles within one destination cycle. No hold check
# applies, because the clocks have no fixed phase. The period is the
# functional one of the grade, in shift mode too.
set crossing_bound $compute_period

# CTRL.ENABLE is a level into the two-stage synchronizer in apb_bridge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs.ctrl_enable*] -to [get_clocks clk]
# CTRL.ENABLE has no phase relation to clk, so hold is not timed.
set_false_path -hold -from [get_cells u_regs.ctrl_enable*] -to [get_clocks clk]

# The table request is one half of a four-phase handshake into a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs.table_request*] -to [get_clocks clk]
# The table request has no phase relation to clk, so hold is not timed.
set_false_path -hold -from [get_cells u_regs.table_request*] -to [get_clocks clk]

# The table command is held while the request is high and is captured two
# synchronizer stages after the request rose.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs.table_command_*] -to [get_clocks clk]
# The table command is stable when it is captured, so hold is not timed.
set_false_path -hold -from [get_cells u_regs.table_command_*] -to [get_clocks clk]

# The status request is one half of the snapshot handshake into a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_regs.status_request*] -to [get_clocks clk]
# The status request has no phase relation to clk, so hold is not timed.
set_false_path -hold -from [get_cells u_regs.status_request*] -to [get_clocks clk]

# CLK TO APB_CLK
# The table acknowledge is the other half of the request handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_bridge.table_ack*] -to [get_clocks apb_clk]
# The table acknowledge has no phase relation to apb_clk, so hold is not timed.
set_false_path -hold -from [get_cells u_bridge.table_ack*] -to [get_clocks apb_clk]

# The table result is held while the acknowledge is high and is read two
# synchronizer stages after it rose.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_bridge.table_response*] -to [get_clocks apb_clk]
# The table result is stable when it is read, so hold is not timed.
set_false_path -hold -from [get_cells u_bridge.table_response*] -to [get_clocks apb_clk]

# READY is a level into the two-stage synchronizer in apb_regs.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_bridge.compute_ready*] -to [get_clocks apb_clk]
# READY has no phase relation to apb_clk, so hold is not timed.
set_false_path -hold -from [get_cells u_bridge.compute_ready*] -to [get_clocks apb_clk]

# The snapshot acknowledge is the other half of the status handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_bridge.status_ack*] -to [get_clocks apb_clk]
# The snapshot acknowledge has no phase relation to apb_clk, so hold is not timed.
set_false_path -hold -from [get_cells u_bridge.status_ack*] -to [get_clocks apb_clk]

set snapshot [get_cells {u_bridge.status_active* u_bridge.status_record_count* u_bridge.status_stripe_count*
                         u_bridge.status_unknown_count* u_bridge.status_malformed_count*
                         u_bridge.status_bmp_stalls*}]
# The snapshot words are held while their acknowledge is high and are copied
# two synchronizer stages after it rose.
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot -to [get_clocks apb_clk]
# The snapshot words are stable when they are copied, so hold is not timed.
set_false_path -hold -from $snapshot -to [get_clocks apb_clk]

# RESETS
# Each reset is asserted asynchronously and released through a two-stage
# synchronizer in its own domain, and in test mode it drives the flops
# straight from its port. Its paths are held to one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no fixed phase to clk, so hold and removal are not timed at the port.
set_false_path -hold -from [get_ports rst_n]
# In test mode rst_n runs on into the tiles, which hold their share of the
# clk period from their own rst_n pin. The top holds the rest up to that pin,
# where the tile's timing view adds its setup arc of rst_n.
set reset_top_share 3.2
set_max_delay $reset_top_share -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_tile*/rst_n]
# apb_rst_n is bounded like rst_n, for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n has no fixed phase to apb_clk, so hold and removal are not timed at the port.
set_false_path -hold -from [get_ports apb_rst_n]
