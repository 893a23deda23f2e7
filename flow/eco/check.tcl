source flow/common.tcl
source flow/settings/$design/metal_eco.tcl

# SPLICED DESIGN
set ::clock_tree_built 1
read_libraries {slow fast}
read_def $build/${stage}_spliced.def
set reports $build/reports

# WIRING
set opens [check_wiring -verbose]
detailed_route -check_only -output_drc $reports/${stage}_route_drc.rpt
set violations [route_violations $reports/${stage}_route_drc.rpt]
set antennas [check_antennas -report_file $reports/${stage}_antennas.txt]

# TIMING
read_constraints
set_propagated_clock [all_clocks]
extract_wires $build/$stage.spef

set through [get_pins -of_objects [get_nets $eco_new_net]]
set out [open $reports/${stage}.txt w]
puts $out "stage        $stage"
puts $out "opens        $opens"
puts $out "violations   $violations"
puts $out "antennas     $antennas"
foreach corner {slow fast} {
  puts $out [format "%-12s setup %.3f hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $out
report_checks -path_delay max -through $through -corner slow -format full_clock_expanded > $reports/${stage}_request_setup.txt
report_checks -path_delay min -through $through -corner fast -format full_clock_expanded > $reports/${stage}_request_hold.txt

# The spliced DEF becomes the stage's database only with its wiring whole
# and clean.
if {$opens > 0 || $violations > 0 || $antennas > 0} {
  error "eco: $opens opens, $violations violations and $antennas antenna violations"
}
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
