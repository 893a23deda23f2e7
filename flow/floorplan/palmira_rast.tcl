source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints
check_constraints

# Synthesis buffered nets by fanout alone, before anything had a place, and
# some of those buffers join units on both sides of the tile column. They
# are taken out, so that every remaining cell belongs to one unit.
remove_buffers

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# OUTLINE
# Records enter a west region, the four tiles stand in one column, and an
# east column holds one SRAM pair for each tile. The outline follows from the
# tile's abstract, the SRAM and the widths of the west region and the strip.
source flow/settings/$level/floorplan.tcl
set db [ord::get_db]
set tile_master [$db findMaster raster_tile]
set sram_master [$db findMaster $::env(SRAM_MASTER)]
set tile_width   [microns [$tile_master getWidth]]
set tile_height  [microns [$tile_master getHeight]]
set sram_width   [microns [$sram_master getWidth]]
set sram_height  [microns [$sram_master getHeight]]

# The SRAMs stand against the tile column with only the two halos between.
set east_width [expr {2 * $macro_halo + $sram_width + $macro_halo + $strip_width + 0.96}]
set die_width  [snap [expr {$west_width + $tile_width + $east_width}] 0.48]
set die_height [snap [expr {2 * $edge_margin + 4 * $tile_height + 3 * $tile_gap}] 0.42]
puts [format "top outline: tile %.2f x %.2f um, pitch %.2f um, east column %.2f um, die %.2f x %.2f um (%.2f:1)" \
  $tile_width $tile_height [expr {$tile_height + $tile_gap}] $east_width $die_width $die_height \
  [expr {$die_width / $die_height}]]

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
set sram_x [snap [expr {$tile_x + $tile_width + 2 * $macro_halo}] 0.48]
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

# The record queue's SRAM stands upright near the west edge, level with
# the foot of the tile column and pins facing east. Laid flat below the
# register block it spanned 703 of the region's 780 um, and every net from
# the feeder to the upper west pins of u_tile3 had to pass the 57 um
# between its east end and the tile. Upright it leaves the region open
# from south to north, and only the west pins (clk, rst_n and the record
# inputs, all high on the edge) must stay clear of it.
lassign [read_pin_list $::env(PIN_LIST)] list_size listed_pins
set west_pin_floor $die_height
dict for {name rect} $listed_pins {
  lassign $rect layer x1 y1 x2 y2
  if {$x1 < 1.0} {
    set west_pin_floor [expr {min($west_pin_floor, $y1)}]
  }
}
# Its VDD! ports all cross a band along the pin edge, and no stripe of
# the grid of its own crosses them in this orientation, so the SRAM stands
# where a TopMetal1 VDD stripe of the core grid runs over the middle of
# that band, as near the edge as that allows.
set band_low  0.0
set band_high $sram_height
foreach mpin [[$sram_master findMTerm VDD!] getMPins] {
  foreach box [$mpin getGeometry] {
    set band_low  [expr {max($band_low, [microns [$box yMin]])}]
    set band_high [expr {min($band_high, [microns [$box yMax]])}]
  }
}
set band_centre [expr {$sram_height - ($band_low + $band_high) / 2}]
set stripe [expr {int(ceil(($edge_margin + $band_centre - 0.96 - $vdd_stripe_offset) / $vdd_stripe_pitch))}]
set queue_x [snap [expr {0.96 + $vdd_stripe_offset + $stripe * $vdd_stripe_pitch - $band_centre}] 0.48]
set queue_y [tile_row_y 0]
set queue_top [expr {$queue_y + $sram_width}]
if {$queue_top + $macro_halo + $queue_pin_clearance > $west_pin_floor} {
  error [format "queue SRAM: its top at %.2f um comes within %.2f um of the lowest west pin at %.2f um" \
    $queue_top [expr {$macro_halo + $queue_pin_clearance}] $west_pin_floor]
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq [$sram_master getName] && [string match u_queue.* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $queue_x $queue_y] -orientation R90 -exact
    set queue_box [$inst getBBox]
    puts [format "queue SRAM: %s at (%.2f, %.2f) (%.2f, %.2f) um, %s, lowest west pin at %.2f um" \
      [$inst getName] [microns [$queue_box xMin]] [microns [$queue_box yMin]] \
      [microns [$queue_box xMax]] [microns [$queue_box yMax]] [$inst getOrient] $west_pin_floor]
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
check_macros

# HALOS
# No rows near a macro, which keeps cells off the tiles' edges and leaves
# whole rows in each merge channel.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPEATER ROWS
# A net that crosses the tile column needs a repeater on its way, because
# 2 mm of wire alone takes its slew past the limit. Rows therefore run across
# the whole die in the channels between the tile rows and along the die edges
# above and below them, closer to the macros than the halo.
set core [[block] getCoreArea]
set bands [list [list [microns [$core yMin]] [expr {[tile_row_y 0] - $row_clearance}]]]
for {set index 0} {$index < 3} {incr index} {
  lappend bands [list [expr {[tile_row_y $index] + $tile_height + $row_clearance}] \
    [expr {[tile_row_y [expr {$index + 1}]] - $row_clearance}]]
}
lappend bands [list [expr {[tile_row_y 3] + $tile_height + $row_clearance}] [microns [$core yMax]]]

set band_rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  foreach band $bands {
    lassign $band low high
    if {[microns [$box yMin]] >= $low - 0.001 && [microns [$box yMax]] <= $high + 0.001} {
      dict set band_rows [$box yMin] [list [$row getSite] [$row getOrient]]
      odb::dbRow_destroy $row
      break
    }
  }
}
# A band that passes the queue SRAM starts east of its halo.
set queue_low  [expr {[$queue_box yMin] - [dbu $macro_halo]}]
set queue_high [expr {[$queue_box yMax] + [dbu $macro_halo]}]
dict for {y row} $band_rows {
  lassign $row site orient
  set x [$core xMin]
  if {$y + [$site getHeight] > $queue_low && $y < $queue_high} {
    set x [expr {[$core xMin] + int(ceil(double([$queue_box xMax] + [dbu $macro_halo] - [$core xMin]) / [$site getWidth])) * [$site getWidth]}]
  }
  odb::dbRow_create [block] channel_row_$y $site $x $y $orient HORIZONTAL \
    [expr {([$core xMax] - $x) / [$site getWidth]}] [$site getWidth]
}
puts "repeater rows: [dict size $band_rows] across the die"

# PLACEMENT GUIDES
# Few nets cross the tile column, so the placer can settle a unit on the
# wrong side of it, such as a merge slice's control beside the register
# bridge, or the feeder's output registers of all four tiles east of the
# tiles. Each merge slice with its drain FIFO is held to its channel, the
# drain control to the middle of the strip east of the SRAMs, next to the
# bitmap handshake pins, because bmp_ready reaches its credit counter within
# one cycle, and every other cell to the west region. The regions act as
# fences, so global placement removes them once it has run.
proc guide {name patterns boxes} {
  set region [odb::dbRegion_create [block] $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "guide $name: $count cells"
}

set strip_low   [expr {$sram_x + $sram_width + $macro_halo}]
set strip_high  [expr {$die_width - 0.96}]
set middle      [expr {$die_height / 2}]
set drain_low   [expr {$middle - $drain_height / 2}]
set drain_high  [expr {$middle + $drain_height / 2}]
guide drain u_drain.* [list [list $strip_low $drain_low $strip_high $drain_high]]

for {set index 0} {$index < 4} {incr index} {
  set y [tile_row_y $index]
  guide merge$index u_merge$index.* [list [list $sram_x [expr {$y + $sram_height}] \
    [expr {$sram_x + $sram_width}] [expr {$y + $tile_height - $sram_height}]]]
}

# Every other cell belongs to a unit of the west region.
guide west * [list [list 0.96 $margin [expr {$tile_x - $macro_halo}] [expr {$die_height - $margin}]]]

# PINS
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# PINS
# The top's pins stay where release 1.3 put them: its hand-off LEF is the
# one that the parent was laid out to, so every signal pin is placed from
# the committed list of that LEF's pins (PIN_LIST), on its layer and
# rectangle (read_pin_list in flow/common.tcl). The supply pins come from
# the grid. A pin that the netlist has and the list lacks, or the reverse,
# stops the stage.
if {abs([lindex $list_size 0] - $die_width) > 0.001 || abs([lindex $list_size 1] - $die_height) > 0.001} {
  error "pins: pin list $::env(PIN_LIST) is for a die of $list_size um, not $die_width x $die_height"
}
set netlist_pins [lsort [port_names *]]
if {$netlist_pins ne [lsort [dict keys $listed_pins]]} {
  error "pins: the netlist's ports and the pin list $::env(PIN_LIST) differ"
}
dict for {name rect} $listed_pins {
  lassign $rect layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
puts "top pins: [dict size $listed_pins] placed from $::env(PIN_LIST)"

report_stage
save_stage
