source flow/common.tcl
source flow/settings/$level/route.tcl

set ::clock_tree_built 1
open_stage 11_route_global {slow fast}

# FILL
# Plain fill cells only, because the decap cells break rule M1.b. They go in
# before the route, which then routes around them.
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
# A route that has not closed within its iterations stops with its
# violations left, and the stage then fails on them. A hook may add a time
# limit, and count the violations afresh.
set reports $build/reports
set route_options {}
hook route_options
detailed_route -output_drc $reports/12_route_drc.rpt -droute_end_iter $route_iterations {*}$route_options -verbose 1
set check_report $reports/12_route_drc.rpt
hook route_check
set violations [route_violations $check_report]
set antennas [check_antennas -report_file $reports/12_antennas.txt]

# The database is written before extraction, which drops the router's patches.
save_stage

# TIMING ON EXTRACTED WIRES
extract_wires $build/$stage.spef
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/12_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/12_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_design_rules.txt
report_stage
set out [open $reports/$stage.txt a]
puts $out "route_drc    $violations"
puts $out "antennas     $antennas"
close $out
if {$violations > 0} {
  error "route: $violations violations left"
}
