source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints
check_constraints

# OUTLINE
# The dose pins face the merge channel between the two SRAMs of the tile's
# pair at the top, so the SRAM's own height sets where that channel lies.
source flow/settings/$level/floorplan.tcl
read_lef $::env(SRAM_LEF)
set sram_master   [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_height   [microns [$sram_master getHeight]]
set merge_channel [expr {$tile_height - 2 * $sram_height}]

# The core starts on the track grid, one row up from the bottom edge, and
# takes as many rows as fit below the top edge. Its width holds the cells
# at the target utilization once every flop has become a scan flop.
set margin_x 0.96
set margin_y 3.78
set rows     [expr {int(($tile_height - $margin_y - 0.5) / 3.78)}]

set flops 0
foreach inst [[block] getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set area  [std_cell_area]
set width [expr {($area + $scan_growth * $flops) / ($utilization * 3.78 * $rows) + 2 * $margin_x}]
set width [expr {ceil($width / 0.48) * 0.48}]
# A grade whose settings give tile_width keeps that outline, so that the
# chip's floorplan takes either grade; the utilization then follows.
if {[info exists tile_width]} {
  puts [format "tile outline: %.2f um wide from the cell area, %.2f um from the settings" $width $tile_width]
  set width $tile_width
}
puts [format "tile outline: cell area %.0f um2, %d flops, %d rows, %.2f x %.2f um, merge channel %.2f um" \
  $area $flops $rows $width $tile_height $merge_channel]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $width $tile_height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$margin_y + 3.78 * $rows}]]
source flow/floorplan/tracks.tcl
set_routing_layers -signal $signal_layers

# PINS
# A grade whose settings give tile_pin_list places every signal pin from
# that list, so that its tile fits the top's floorplan of the other grade.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

if {[info exists tile_pin_list]} {
  lassign [read_pin_list $tile_pin_list] list_size listed_pins
  if {abs([lindex $list_size 0] - $width) > 0.001 || abs([lindex $list_size 1] - $tile_height) > 0.001} {
    error "pins: pin list $tile_pin_list is for a die of $list_size um, not $width x $tile_height"
  }
  if {[lsort [port_names *]] ne [lsort [dict keys $listed_pins]]} {
    error "pins: the netlist's ports and the pin list $tile_pin_list differ"
  }
  dict for {name rect} $listed_pins {
    lassign $rect layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  }
  puts "tile pins: [dict size $listed_pins] placed from $tile_pin_list"
} else {
  # Scan chain i enters and leaves at the middle of its eighth of the height,
  # so that chains stitched by location run straight across.
  set pitch 0.42
  for {set chain 0} {$chain < 8} {incr chain} {
    set y [expr {round(($chain + 0.5) * $tile_height / 8 / $pitch) * $pitch}]
    place_pin -pin_name scan_in\[$chain\]  -layer Metal3 -location [list 0 $y] \
      -pin_size {0.72 0.2} -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer Metal3 -location [list $width $y] \
      -pin_size {0.72 0.2} -force_to_die_boundary
  }

  # The clock enters at the middle of the north edge, so that the tree reaches
  # both ends of the long tile in equal steps. Metal4 crosses the edge there
  # between two supply stripes.
  set clock_x [expr {round($width / 2 / 0.48) * 0.48}]
  place_pin -pin_name clk -layer Metal4 -location [list $clock_x $tile_height] \
    -pin_size {0.2 0.72} -force_to_die_boundary

  # Commands come in on the west edge. The doses leave on the east edge beside
  # the merge channel that sits between the tile's two SRAMs at the top.
  set west_pins [port_names {row_* rst_n scan_en test_mode}]
  set east_pins [port_names {dose_*}]
  set channel_low  [expr {$sram_height + 4}]
  set channel_high [expr {$sram_height + $merge_channel - 4}]
  set_io_pin_constraint -pin_names $west_pins -region left:*
  set_io_pin_constraint -pin_names $east_pins -region right:$channel_low-$channel_high
  place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 2 \
    -min_distance 2 -min_distance_in_tracks
}

# RESET SYNCHRONIZER
# The synchronizer stands beside rst_n, because in test mode the reset runs
# from the pin through its bypass to the farthest flop within a share of
# 3.0 ns. Left to itself, the placer put it by the clock pin in the middle
# of the tile, a millimetre from rst_n (tile-t1). The region only guides
# global placement, which removes it.
set reset_pin [lindex [[[block] findBTerm rst_n] getBPins] 0]
set reset_y [microns [[$reset_pin getBBox] yMin]]
set region [odb::dbRegion_create [block] reset_sync]
odb::dbBox_create $region [dbu $margin_x] [dbu [expr {max($margin_y, $reset_y - $reset_guide / 2)}]] \
  [dbu [expr {$margin_x + $reset_guide}]] [dbu [expr {min($tile_height - $margin_y, $reset_y + $reset_guide / 2)}]]
set group [odb::dbGroup_create $region reset_sync]
foreach inst [[block] getInsts] {
  if {[string match u_reset.* [$inst getName]]} {
    $group addInst $inst
  }
}

check_macros
report_stage
save_stage
