# ROUTING ESTIMATE
# A global route of a copy of the placement, with its crowded places.
set routable [check_routability -report_file $reports/7_congestion.rpt]
set out [open $reports/$stage.txt a]
puts $out "routable     $routable"
close $out
