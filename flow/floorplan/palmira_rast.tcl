source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# OUTLINE
# Records enter a west region, the four tiles stand in one column, and an
# east column holds one SRAM pair for each tile. The outline follows from the
# tile's abstract and the widths of the two side columns.
set db [ord::get_db]
set tile_master [$db findMaster raster_tile]
set sram_master [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set tile_width   [microns [$tile_master getWidth]]
set tile_height  [microns [$tile_master getHeight]]
set sram_width   [microns [$sram_master getWidth]]
set sram_height  [microns [$sram_master getHeight]]

# The east column is wider than its SRAMs need, because a merge slice with
# its FIFO takes about 60,000 um2 of cells and the 90 um channel between its
# SRAMs holds only about 50,000 um2 of rows. The strip east of the SRAMs
# takes the rest, beside the bitmap pins, and the drain control at its
# middle.
set west_width   780.0
set east_width   880.0
set tile_gap     25.0
set edge_margin  20.16   ;# die edge to the tile column, a whole number of Metal3 tracks

set die_width  [snap [expr {$west_width + $tile_width + $east_width}] 0.48]
set die_height [snap [expr {2 * $edge_margin + 4 * $tile_height + 3 * $tile_gap}] 0.42]
puts [format "top outline: tile %.2f x %.2f um, die %.2f x %.2f um" \
  $tile_width $tile_height $die_width $die_height]

set margin 3.78
set rows [expr {int(($die_height - 2 * $margin) / 3.78)}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0.96 $margin [expr {$die_width - 0.96}] [expr {$margin + 3.78 * $rows}]]
source flow/floorplan/tracks.tcl
set_routing_layers -signal $signal_layers

# TILES AND SRAM PAIRS
# Tile k sits in row k from the south. Bank 1 of its merge slice lies on top
# (N) and bank 0 below it (FS, mirrored), so that both pin edges face the
# merge channel between them, level with the tile's dose pins. The SRAMs
# stand close to the tiles, with only their halos between.
set tile_x [snap $west_width 0.48]
set sram_x [snap [expr {$tile_x + $tile_width + 16.32}] 0.48]
set tile_rows {}

proc tile_row_y {index} {
  return [snap [expr {$::edge_margin + $index * ($::tile_height + $::tile_gap)}] 0.42]
}

foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "raster_tile" && [regexp {^u_tile(\d)$} $name -> index]} {
    place_macro -macro_name $name -location [list $tile_x [tile_row_y $index]] -orientation R0 -exact
    dict set tile_rows $index [tile_row_y $index]
  } elseif {$master eq [$sram_master getName] && [regexp {^u_merge(\d)\.u_bank(\d)} $name -> index bank]} {
    set y [tile_row_y $index]
    if {$bank == 1} {
      place_macro -macro_name $name -location [list $sram_x [expr {$y + $tile_height - $sram_height}]] \
        -orientation R0 -exact
    } else {
      place_macro -macro_name $name -location [list $sram_x $y] -orientation MX -exact
    }
  }
}

# The record queue's SRAM stands in the west region below the register
# block, its pins facing the decoder and feeder under it.
set register_block_depth 160.0
set queue_x 20.16
set queue_y [snap [expr {$die_height - $register_block_depth - $sram_height}] 0.42]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq [$sram_master getName] && [string match u_queue.* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $queue_x $queue_y] -orientation R0 -exact
  }
}

set unplaced {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    $inst setPlacementStatus FIRM
  }
}
if {[llength $unplaced] > 0} {
  error "macros without a place: $unplaced"
}

# HALOS
# No rows within 8 um of a macro, which leaves 19 rows in each merge
# channel and keeps cells off the tiles' edges.
cut_rows -halo_width_x 8.0 -halo_width_y 8.0

# PLACEMENT GUIDES
# Few nets cross the tile column, so the placer can settle a merge slice's
# control on the west side of it, next to the register bridge that reads
# its status. Each merge slice is held to its channel and to the strip
# east of its SRAMs, and the drain control to the middle of that strip,
# next to the bitmap handshake pins, because bmp_ready reaches its credit
# counter within one cycle. The regions act as fences and hold only these
# units' own cells, so global placement removes them once it has run.
proc guide {name pattern boxes} {
  set region [odb::dbRegion_create [block] $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "guide $name: $count cells"
}

set strip_low   [expr {$sram_x + $sram_width + 8.0}]
set strip_high  [expr {$die_width - 0.96}]
set middle      [expr {$die_height / 2}]
set drain_low   [expr {$middle - 60.0}]
set drain_high  [expr {$middle + 60.0}]
guide drain u_drain.* [list [list $strip_low $drain_low $strip_high $drain_high]]

for {set index 0} {$index < 4} {incr index} {
  set y [tile_row_y $index]
  set channel [list $sram_x [expr {$y + $sram_height}] [expr {$sram_x + $sram_width}] \
    [expr {$y + $tile_height - $sram_height}]]
  set strip_bottom $y
  set strip_top    [expr {$y + $tile_height}]
  if {$index == 1} {
    set strip_top $drain_low
  } elseif {$index == 2} {
    set strip_bottom $drain_high
  }
  guide merge$index u_merge$index.* \
    [list $channel [list $strip_low $strip_bottom $strip_high $strip_top]]
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# Records on the west edge beside the queue SRAM, clock and reset below them.
set_io_pin_constraint -pin_names [port_names {rec_*}] \
  -region left:[span [expr {$queue_y - 120.0}] [expr {$queue_y + 20.0}]]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region left:[span [expr {$queue_y - 220.0}] [expr {$queue_y - 140.0}]]

# APB, scan and test on the north edge, over the west half.
set_io_pin_constraint -pin_names [port_names {apb_* scan_* test_mode}] \
  -region top:[span 20.0 [expr {$die_width / 2}]]

# Bitmap word k leaves beside SRAM pair k, in the middle of its channel. The
# handshake sits at the middle of the east column, with the drain control.
for {set index 0} {$index < 4} {incr index} {
  set y [dict get $tile_rows $index]
  set bits {}
  for {set bit [expr {32 * $index + 31}]} {$bit >= 32 * $index} {incr bit -1} {
    lappend bits bmp_data\[$bit\]
  }
  set_io_pin_constraint -pin_names $bits \
    -region right:[span [expr {$y + $sram_height + 10.0}] [expr {$y + $tile_height - $sram_height - 10.0}]]
}
set_io_pin_constraint -pin_names [port_names {bmp_valid bmp_last bmp_ready}] \
  -region right:[span [expr {$middle - 10.0}] [expr {$middle + 10.0}]]

place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 \
  -min_distance 2 -min_distance_in_tracks

report_stage
save_stage
