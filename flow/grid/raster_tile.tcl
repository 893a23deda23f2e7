source flow/common.tcl

open_stage 3_scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on Metal1 feed Metal4 stripes, which the Metal5 stripes cross. The
# Metal5 stripes are the tile's supply pins, which the top feeds from
# TopMetal1 above. Metal4 also carries signals, so its stripes stay narrow.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -pitch 30.24 -offset 8.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen
check_supply_pins
check_grid 1

report_stage
save_stage
