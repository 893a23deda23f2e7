# FUNCTIONAL MODE OF BOTH SPEED GRADES
# The grade's file sets compute_period, clk's period in functional
# operation, before it reads this one.
set clk_period $compute_period
set apb_period 20.0

# MODE
# Scan enable is 0 in functional operation, so every flop loads its data input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is 0 in functional operation, so both resets reach the flops only
# through their reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] palmira_rast.common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_apb [at_mean_arrival apb_clk]

# Records
set record_inputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$outside -max 3.2 $record_inputs
set_input_delay {*}$outside -min 0.0 $record_inputs
set_output_delay {*}$outside -max 3.2 [get_ports rec_ready]
set_output_delay {*}$outside -min 0.0 [get_ports rec_ready]

# Bitmap
set bitmap_outputs [get_ports {bmp_valid bmp_last bmp_data[*]}]
set_input_delay {*}$outside -max 3.6 [get_ports bmp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports bmp_ready]
set_output_delay {*}$outside -max 3.6 $bitmap_outputs
set_output_delay {*}$outside -min 0.0 $bitmap_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside_apb -max 8.0 $apb_inputs
set_input_delay {*}$outside_apb -min 0.0 $apb_inputs
set_output_delay {*}$outside_apb -max 8.0 $apb_outputs
set_output_delay {*}$outside_apb -min 0.0 $apb_outputs

# Scan chains
# The chains carry nothing in functional operation. Their ports keep the
# shift budget's share of the period (12 of 40 ns, 30%) on their own clock.
set_input_delay {*}$outside -max [expr {0.3 * $clk_period}] $clk_scan_in
set_input_delay {*}$outside -min 0.0 $clk_scan_in
set_output_delay {*}$outside -max [expr {0.3 * $clk_period}] $clk_scan_out
set_output_delay {*}$outside -min 0.0 $clk_scan_out
set_input_delay {*}$outside_apb -max [expr {0.3 * $apb_period}] $apb_scan_in
set_input_delay {*}$outside_apb -min 0.0 $apb_scan_in
set_output_delay {*}$outside_apb -max [expr {0.3 * $apb_period}] $apb_scan_out
set_output_delay {*}$outside_apb -min 0.0 $apb_scan_out
