source flow/common.tcl
source flow/settings/$level/spares.tcl

open_stage 8_row_clones
set db [ord::get_db]

# FREE SITES
# Every row's runs of free sites, counted in sites from the row's start.
# Cells, macros with their halo and placement blockages take sites, so a
# spare lands only where no design cell has to move.
set site_rows {}
set rows_at {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [llength $site_rows]
  lappend site_rows [list [$box xMin] [$box yMin] [$box yMax] [$row getSpacing] [$row getSiteCount] [$row getOrient]]
}

set taken [dict create]
proc take {index x0 x1} {
  lassign [lindex $::site_rows $index] origin bottom top step count
  set first [expr {max(0, ($x0 - $origin) / $step)}]
  set last [expr {min($count, ($x1 - $origin + $step - 1) / $step)}]
  if {$first < $last} {
    dict lappend ::taken $index [list $first $last]
  }
}

proc take_box {x0 y0 x1 y1} {
  set index 0
  foreach site_row $::site_rows {
    lassign $site_row origin bottom top
    if {$bottom < $y1 && $top > $y0} {
      take $index $x0 $x1
    }
    incr index
  }
}

set halo [dbu $spare_halo]
set keepouts {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if {[is_macro $inst]} {
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend keepouts $keepout
    take_box {*}$keepout
  } elseif {[dict exists $rows_at [$box yMin]] && [$box dy] <= [lindex $site_rows 0 2] - [lindex $site_rows 0 1]} {
    foreach index [dict get $rows_at [$box yMin]] {
      take $index [$box xMin] [$box xMax]
    }
  } else {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set gaps [dict create]
set gap_starts [dict create]
for {set index 0} {$index < [llength $site_rows]} {incr index} {
  set count [lindex $site_rows $index 4]
  set free {}
  set next 0
  if {[dict exists $taken $index]} {
    foreach interval [lsort -integer -index 0 [dict get $taken $index]] {
      lassign $interval first last
      if {$first > $next} {
        lappend free [list $next $first]
      }
      set next [expr {max($next, $last)}]
    }
  }
  if {$next < $count} {
    lappend free [list $next $count]
  }
  dict set gaps $index $free
  dict set gap_starts $index [lmap gap $free {lindex $gap 0}]
}

# The free place nearest to a point for a cell of the given width, within
# a reach in x and y, all in database units: row index, first site and
# distance, or nothing.
proc free_place {width x y reach} {
  set best {}
  set best_cost [expr {2 * $reach + 1}]
  set index -1
  foreach site_row $::site_rows {
    incr index
    lassign $site_row origin bottom top step count
    set dy [expr {abs(($bottom + $top) / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set sites [expr {($width + $step - 1) / $step}]
    set low [expr {($x - $reach - $origin) / $step}]
    set high [expr {($x + $reach - $origin) / $step}]
    set starts [dict get $::gap_starts $index]
    set from [expr {max(0, [lsearch -sorted -integer -bisect $starts $low])}]
    foreach gap [lrange [dict get $::gaps $index] $from end] {
      lassign $gap first last
      if {$first > $high} {
        break
      }
      if {$last - $first < $sites} {
        continue
      }
      set site [expr {round(double($x - $origin) / $step - $sites / 2.0)}]
      set site [expr {min(max($site, $first), $last - $sites)}]
      set cost [expr {abs($origin + ($site * $step) + $sites * $step / 2 - $x) + $dy}]
      if {$cost < $best_cost} {
        set best [list $index $site $cost]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc occupy {index site sites} {
  set free {}
  foreach gap [dict get $::gaps $index] {
    lassign $gap first last
    if {$site >= $first && $site + $sites <= $last} {
      if {$site > $first} {
        lappend free [list $first $site]
      }
      if {$site + $sites < $last} {
        lappend free [list [expr {$site + $sites}] $last]
      }
    } else {
      lappend free $gap
    }
  }
  dict set ::gaps $index $free
  dict set ::gap_starts $index [lmap gap $free {lindex $gap 0}]
}

# Each cell goes to the free place nearest the point, searched within a
# reach that doubles from 10 um up to the limit.
proc place_near {inst x y limit} {
  set width [[$inst getMaster] getWidth]
  for {set reach [dbu 10.0]} {1} {set reach [expr {2 * $reach}]} {
    set reach [expr {min($reach, $limit)}]
    set place [free_place $width $x $y $reach]
    if {[llength $place] > 0 || $reach >= $limit} {
      break
    }
  }
  if {[llength $place] == 0} {
    error "spares: no free place for [$inst getName] within [microns $limit] um"
  }
  lassign $place index site
  lassign [lindex $::site_rows $index] origin bottom top step count orient
  $inst setOrient $orient
  $inst setLocation [expr {$origin + $site * $step}] $bottom
  $inst setPlacementStatus FIRM
  occupy $index $site [expr {([[$inst getMaster] getWidth] + $step - 1) / $step}]
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no cell $name in the library"
  }
  return $found
}

proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

proc short_name {master} {
  return [regsub {^sg13g2_} $master {}]
}

# CLUSTERS
# A cluster's cells stand around an anchor, the free place for its flop
# nearest the cluster's point. Every input, RESET_B included, goes to a
# tie-low cell of the cluster: each spare flop is then held in reset with a
# known state from power-up, its clock pin is constant, and no clock, scan
# or reset net reaches a spare. A spare clock gate's clock and enables are
# low too, so it never pulses, and each diode sits on a tie net. Outputs
# stay open.
set spare_cells {}
set cluster_of [dict create]
set clusters {}
set dropped {}

proc add_cluster {name x y flops} {
  set prefix $::spare_prefix$name
  set anchor [free_place [[master $::spare_flop] getWidth] $x $y [dbu $::spare_reach]]
  if {[llength $anchor] == 0} {
    lappend ::dropped [list $name [microns $x] [microns $y]]
    return
  }
  lassign $anchor index site
  lassign [lindex $::site_rows $index] origin bottom top step
  set anchor_x [expr {$origin + $site * $step + [[master $::spare_flop] getWidth] / 2}]
  set anchor_y [expr {($bottom + $top) / 2}]
  set limit [dbu [expr {8 * $::spare_reach}]]

  set insts {}
  foreach {clock count} $flops {
    for {set number 0} {$number < $count} {incr number} {
      lappend insts [odb::dbInst_create [block] [master $::spare_flop] \
        ${prefix}_${clock}_[short_name $::spare_flop]_$number]
    }
    set gates [expr {[dict exists $::spare_clock_gates $clock] ? [dict get $::spare_clock_gates $clock] : 0}]
    for {set number 0} {$number < $gates} {incr number} {
      lappend insts [odb::dbInst_create [block] [master $::spare_clock_gate] \
        ${prefix}_${clock}_[short_name $::spare_clock_gate]_$number]
    }
  }
  foreach {gate count} [concat $::spare_gates [list $::spare_tie_high 1 $::spare_diode $::spare_diodes]] {
    for {set number 0} {$number < $count} {incr number} {
      lappend insts [odb::dbInst_create [block] [master $gate] ${prefix}_[short_name $gate]_$number]
    }
  }
  set widest [lsort -integer -decreasing -index 0 [lmap inst $insts {list [[$inst getMaster] getWidth] $inst}]]
  foreach item $widest {
    place_near [lindex $item 1] $anchor_x $anchor_y $limit
  }

  # Ties in groups of the fanout limit, each beside the cells of its pins
  set pins {}
  foreach item [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]] {
    foreach iterm [[lindex $item 1] getITerms] {
      if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  set low [master $::spare_tie_low]
  set low_pin [output_mterm $low]
  set ties 0
  for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
    set group [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]]
    set tie [odb::dbInst_create [block] $low ${prefix}_[short_name $::spare_tie_low]_$ties]
    set net [odb::dbNet_create [block] ${prefix}_low_$ties]
    [$tie findITerm $low_pin] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    place_near $tie {*}[centre $group] $limit
    lappend insts $tie
    incr ties
  }

  lappend ::spare_cells {*}$insts
  foreach inst $insts {
    dict set ::cluster_of [$inst getName] $name
  }
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  lappend ::clusters [list $name [microns $x] [microns $y] [microns $anchor_x] [microns $anchor_y] \
    [llength $insts] $flops \
    [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}

# Grid clusters
set core [[block] getCoreArea]
lassign $spare_grid_origin origin_x origin_y
lassign $spare_grid_pitch pitch_x pitch_y
for {set row 0} {[set y [dbu [expr {$origin_y + $row * $pitch_y}]]] < [$core yMax]} {incr row} {
  for {set column 0} {[set x [dbu [expr {$origin_x + $column * $pitch_x}]]] < [$core xMax]} {incr column} {
    add_cluster [format x%02d_y%02d $column $row] $x $y $spare_grid_flops
  }
}

# Unit clusters, at the median place of each unit's placed cells
foreach {unit flops} $spare_units {
  set xs {}
  set ys {}
  foreach inst [[block] getInsts] {
    if {[string match $unit.* [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no placed cell of $unit"
  }
  set middle [expr {[llength $xs] / 2}]
  add_cluster $unit [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] $flops
}
puts [format "spares: %d clusters of %d cells, %d grid points without free rows in reach" \
  [llength $clusters] [llength $spare_cells] [llength $dropped]]

# KEEP
# Repair must neither size nor remove a spare, nor buffer its tie nets.
lappend tree_cells {*}$spare_cells
keep_tree_cells
odb::dbStringProperty_create [block] spare_prefix $spare_prefix

# LEGALIZE
# Design cells that the legalizer moves are counted, and should be none.
set before [dict create]
foreach inst [[block] getInsts] {
  if {![is_macro $inst]} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
global_connect
detailed_placement
set moved 0
dict for {name location} $before {
  if {[[[block] findInst $name] getLocation] ne $location} {
    incr moved
  }
}
check_placement -verbose
check_macros
check_grid

# CHECKS
# A spare input may sit only on a tie net of the spares, which no design
# pin shares, and no clock may reach a spare register.
set faults {}
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match $spare_prefix* [$net getName]]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
      }
    } elseif {$net ne "NULL" && ![string match $spare_tie_low [[$inst getMaster] getName]]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
foreach net [[block] getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {![string match $spare_prefix* [[$iterm getInst] getName]]} {
        lappend faults "[$net getName] reaches design pin [[$iterm getInst] getName]"
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    if {[string match $spare_prefix* [get_name $register]]} {
      lappend faults "[get_name $register] is clocked by [get_name $clock]"
    }
  }
}
foreach inst $spare_cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "[$inst getName] is inside a macro's halo"
    }
  }
}
if {$moved > 0} {
  lappend faults "$moved design cells moved"
}
if {[llength $faults] > 0} {
  error "spares: [llength $faults] faults, such as [lrange $faults 0 4]"
}
check_constraints
estimate_parasitics -placement

# REPORTS
# Leakage is the typical library's state average for each cell.
proc leakage_table {file} {
  set table [dict create]
  set in [open $file]
  set cell ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {cell_leakage_power\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      dict set table $cell $value
      set cell ""
    }
  }
  close $in
  return $table
}
set leakage [leakage_table $::env(STDCELL_LIB_TYP)]

set reports $build/reports
report_stage

set types [dict create]
set csv [open $reports/$stage.csv w]
puts $csv "instance,master,cluster,x_um,y_um,area_um2,leakage_pw"
foreach inst $spare_cells {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $leakage [$master getName]]} {
    error "spares: no leakage for [$master getName] in the typical library"
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set power [dict get $leakage [$master getName]]
  dict update types [$master getName] entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0}}] count total_area total_power
    set entry [list [incr count] [expr {$total_area + $area}] [expr {$total_power + $power}]]
  }
  lassign [$inst getLocation] x y
  puts $csv [format "%s,%s,%s,%.2f,%.2f,%.4f,%.3f" $name [$master getName] [dict get $cluster_of $name] \
    [microns $x] [microns $y] $area $power]
}
close $csv

set out [open $reports/$stage.txt a]
puts $out ""
puts $out [format "spare_prefix %s" $spare_prefix]
puts $out [format "clusters     %d on a %.2f x %.2f um grid from (%.2f, %.2f), %d units" [llength $clusters] \
  $pitch_x $pitch_y $origin_x $origin_y [expr {[llength $spare_units] / 2}]]
puts $out [format "no_cluster   %d grid points with no free row within %.0f um" [llength $dropped] $spare_reach]
puts $out [format "moved        %d design cells" $moved]
puts $out ""
puts $out [format "%-18s %6s %10s %12s" master cells area_um2 leakage_nw]
set all_cells 0
set all_area 0.0
set all_power 0.0
foreach master [lsort [dict keys $types]] {
  lassign [dict get $types $master] count area power
  puts $out [format "%-18s %6d %10.1f %12.3f" $master $count $area [expr {$power / 1000.0}]]
  incr all_cells $count
  set all_area [expr {$all_area + $area}]
  set all_power [expr {$all_power + $power}]
}
puts $out [format "%-18s %6d %10.1f %12.3f" total $all_cells $all_area [expr {$all_power / 1000.0}]]
puts $out ""
puts $out [format "%-14s %9s %9s %9s %9s %6s %-14s %9s" cluster point_x point_y anchor_x anchor_y cells flops spread_um]
foreach cluster $clusters {
  lassign $cluster name x y anchor_x anchor_y cells flops spread_x spread_y
  puts $out [format "%-14s %9.2f %9.2f %9.2f %9.2f %6d %-14s %4.0f x %.0f" $name $x $y $anchor_x $anchor_y \
    $cells [join $flops :] $spread_x $spread_y]
}
foreach point $dropped {
  puts $out [format "%-14s %9.2f %9.2f %9s" {*}$point "none"]
}
close $out

save_stage
