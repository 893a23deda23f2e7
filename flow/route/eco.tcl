source flow/common.tcl
source flow/cts/feed.tcl
source flow/route/feed_trim.tcl
source flow/settings/$level/route.tcl

set ::clock_tree_built 1
open_stage 12_route_detail {slow fast}
remove_fillers

# The sign-off extraction at the slow corner takes the maximum RC, which
# reads slower than the nominal wires timed here, so every repair of this
# session, hold repair too, works to a tighter slew limit than the
# constraints give.
set_max_transition $eco_max_transition [current_design]
extract_wires $build/$stage.spef

set reports $build/reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_before_rules.txt
set before [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -min]]

# NETS AND CELLS BEFORE THE EDITS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y"
  }
  return [lsort $pins]
}

set old_nets {}
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}
set old_cells {}
foreach inst [[block] getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

# CLOCK EDGES
# The router may lead a leaf of the tree round a crowded place, and a
# register at the far end of such a wire then sees a slow clock edge (top-ah:
# 196 ps at the typical corner against sign-off's 150 ps, where the other
# pins of that net read 140 ps). Where the level lists leaf sizes, the leaf's
# buffer is first stepped up through them, which brings the edge in without
# a cell more on the way: a buffer of its own adds some 0.2 ns to the
# register's latency (top-an11: eight such registers were the top's latest,
# 0.04 to 0.11 ns after the rest). A register clock pin still slower than the
# aim gets a buffer of its own beside it, which the leaf's wire then drives
# in its place.
global_route -start_incremental
if {[info exists clock_leaf_sizes]} {
  set resized 0
  set stepped 1
  while {$stepped} {
    set stepped 0
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $clock_slew_aim} {
        continue
      }
      set driver [driver_pin [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver eq ""} {
        continue
      }
      set leaf [$driver getInst]
      set size [lsearch -exact $clock_leaf_sizes [[$leaf getMaster] getName]]
      if {$size < 0 || $size == [llength $clock_leaf_sizes] - 1} {
        continue
      }
      set kept [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      with_kept_nets_open {
        $leaf swapMaster [[ord::get_db] findMaster [lindex $clock_leaf_sizes [expr {$size + 1}]]]
      }
      $leaf setDoNotTouch $kept
      incr resized
      set stepped 1
    }
  }
  puts "eco: $resized steps up of leaf buffers that drive register clock pins slower than $clock_slew_aim ns"
}

set clock_buffers 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_aim} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  incr clock_buffers
  insert_buffer -buffer_cell $clock_pin_buffer -load_pins [list $pin] \
    -location [list [microns $x] [microns $y]] -buffer_name clock_edge_$clock_buffers \
    -net_name clock_edge_${clock_buffers}_net
}
puts "eco: $clock_buffers register clock pins slower than $clock_slew_aim ns get a buffer"

# TILE CLOCK FEED
# Where the level feeds its tiles' clock pins, each pin is trimmed on the
# extracted wires so that the tile's registers sit in the middle of the top
# registers' spread (flow/route/feed_trim.tcl).
if {[info exists feed_trim_pins]} {
  set trims [feed_trim $feed_trim_pins $feed_trim_clock [read_clock_window $::env(TILE_CLOCK_WINDOW)] \
    $feed_trim_buffers $feed_trim_limit]
  puts "eco: $trims buffers trim the tile clock feed"
}

# REPAIR
# Slews, loads, setup and hold are mended on the extracted wires.
repair_design_all $case_ports -cap_margin $cap_margin
repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]

# The flow times the functional mode, where test_mode holds the reset
# synchronizers in the path. In test mode a reset runs from its port within
# its share of the period. A level whose settings name such ports is
# repaired once more with their case analysis lifted, which adds those paths.
if {[info exists lifted_setup_ports]} {
  foreach port $lifted_setup_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_timing -setup -setup_margin $lifted_setup_margin
  foreach {port value} $case_ports {
    if {$port in $lifted_setup_ports} {
      set_case_analysis $value [get_ports $port]
    }
  }
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed or moved loses its wires and is routed again.
set touched 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: [expr {[llength [[block] getInsts]] - [dict size $old_cells]}] cells more, $touched nets to route again"
global_route -end_incremental

# ROUTE AND FILL
set route_options {}
hook route_options
detailed_route -output_drc $reports/13_route_drc.rpt -droute_end_iter $route_iterations {*}$route_options -verbose 1
filler_placement $fill_cells
check_placement -verbose
set check_report $reports/13_route_drc.rpt
hook route_check
set violations [route_violations $check_report]
set antennas [check_antennas -report_file $reports/13_antennas.txt]
check_macros
check_grid
save_stage

# TIMING ON EXTRACTED WIRES
extract_wires $build/$stage.spef
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/13_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/13_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_design_rules.txt
report_stage
set out [open $reports/$stage.txt a]
puts $out [format "before_eco   setup %.3f (%.3f), hold %.3f (%.3f)" {*}$before]
puts $out "route_drc    $violations"
puts $out "antennas     $antennas"
close $out

# CLOCK WINDOW
# The registers' clock arrival behind the level's clock pin, on this
# stage's extraction, for the feed of the level above. The pin is driven by
# the kind of cell that ends that feed in place of the constraints' driving
# cell, and the window counts from the pin's first load, so that it leaves
# out the driver's own delay, which the level above already times.
if {[info exists clock_window_port]} {
  set_driving_cell -lib_cell $clock_window_driver -pin X [get_ports $clock_window_port]
  set start 1e9
  foreach iterm [[[[block] findBTerm $clock_window_port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set start [expr {min($start, [feed_arrival $pin])}]
    }
  }
  lassign [feed_register_spread $clock_window_port] least most
  set out [open $reports/${stage}_clock_window.txt w]
  puts $out [format "clock_window %.3f %.3f" [expr {$least - $start}] [expr {$most - $start}]]
  close $out
}
if {$violations > 0} {
  error "route: $violations violations left"
}
