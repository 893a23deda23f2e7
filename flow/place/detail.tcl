source flow/common.tcl
source flow/settings/$design/place_detail.tcl

open_stage 6_scan_stitch

# REPAIR
# repair_design also builds the buffer tree of scan_en and of the other
# nets over the fanout limit.
if {$port_buffer ne ""} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
}
estimate_parasitics -placement
repair_design
detailed_placement

if {$repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
}

# Legalization can move cells far in a full channel, and setup repair takes
# out buffers, so slews and loads are mended once more on the legal places.
# The buffers that this adds on long nets cost time, which a last setup
# repair wins back.
estimate_parasitics -placement
repair_design
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_grid
check_constraints
estimate_parasitics -placement

# REPORTS
set reports $build/reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/7_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/7_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_design_rules.txt
report_power > $reports/7_power.txt

report_stage
hook place_detail

# MERGE CHANNELS
# Cell area over row area between the two SRAMs of each pair.
set banks {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst] && [regexp {^u_merge(\d)\.u_bank([01])\.} [$inst getName] -> index bank]} {
    dict set banks $index $bank [$inst getBBox]
  }
}
set out [open $reports/$stage.txt a]
foreach index [lsort [dict keys $banks]] {
  set top    [dict get $banks $index 1]
  set bottom [dict get $banks $index 0]
  lassign [box_usage [expr {max([$top xMin], [$bottom xMin])}] [$bottom yMax] \
    [expr {min([$top xMax], [$bottom xMax])}] [$top yMin]] cells rows
  puts $out [format "channel_%d    %.1f %% (%.0f of %.0f um2)" $index [expr {100.0 * $cells / $rows}] $cells $rows]
}
close $out

# Static IR drop on the estimated power, fed from the top supply straps.
global_connect
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power $master]
  }
}
foreach net {VDD VSS} {
  report_ir_drop $net $reports/$stage.txt
}
save_stage
