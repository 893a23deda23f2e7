# SHIFT MODE OF BOTH SPEED GRADES
# The grade's file sets compute_period, clk's period in functional
# operation, before it reads this one.
set clk_period 40.0
set apb_period 40.0

# MODE
# Scan enable is 1 while the chains shift, so every flop loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is 1 while the chains shift, so the reset synchronizers are
# bypassed and both resets reach the flops straight from their ports.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] palmira_rast.common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_apb [at_mean_arrival apb_clk]

# Records and bitmap
set clk_inputs [get_ports {rec_valid rec_data[*] bmp_ready}]
set clk_outputs [get_ports {rec_ready bmp_valid bmp_last bmp_data[*]}]
set_input_delay {*}$outside -max 12.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 12.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside_apb -max 12.0 $apb_inputs
set_input_delay {*}$outside_apb -min 0.0 $apb_inputs
set_output_delay {*}$outside_apb -max 12.0 $apb_outputs
set_output_delay {*}$outside_apb -min 0.0 $apb_outputs

# Scan chains
set_input_delay {*}$outside -max 12.0 $clk_scan_in
set_input_delay {*}$outside -min 0.0 $clk_scan_in
set_output_delay {*}$outside -max 12.0 $clk_scan_out
set_output_delay {*}$outside -min 0.0 $clk_scan_out
set_input_delay {*}$outside_apb -max 12.0 $apb_scan_in
set_input_delay {*}$outside_apb -min 0.0 $apb_scan_in
set_output_delay {*}$outside_apb -max 12.0 $apb_scan_out
set_output_delay {*}$outside_apb -min 0.0 $apb_scan_out
