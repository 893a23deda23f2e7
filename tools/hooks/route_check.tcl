# ROUTE CHECK
# The router counts what is left once the fill is in, in a report of its own.
set check_report $reports/[string range $stage 0 1]_route_check.rpt
detailed_route -check_only -output_drc $check_report
