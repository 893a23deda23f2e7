source flow/common.tcl
source flow/settings/$level/place_global.tcl

open_stage 4_grid

# TIE CELLS
# Synthesis ties every unused reset pin to one tie cell, and timing-driven
# placement then buffers that net as it would a signal. The flow's timer
# gives a constant net no slew, so nothing mends those buffers, while
# sign-off times their slew. Where a level's settings ask for it, each tied
# input gets a tie cell of its own before placement.
if {[info exists tie_each_input] && $tie_each_input} {
  foreach {master port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$master/$port
  }
}

# PLACEMENT
# A level's settings may keep free sites beside the cells of a unit, as
# pattern, left and right sites.
if {[info exists place_padding]} {
  foreach {pattern left right} $place_padding {
    set_placement_padding -instances [get_cells $pattern] -left $left -right $right
  }
}
global_placement -density $place_density {*}$place_options

# Regions from the floorplan only guide this step. Without them the repairs
# and the legalizer may put buffers anywhere.
foreach group [[block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
  odb::dbRegion_destroy $region
}

# With a tie cell for each input, placement has put each tie beside its
# pin. The ties are now merged again by place, each one driving a cluster
# of nearby pins up to the fanout limit, and stand at their cluster's centre.
if {[info exists tie_each_input] && $tie_each_input} {
  set tie_cells 0
  foreach master {sg13g2_tielo sg13g2_tiehi} {
    set ties {}
    set pins {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ties $inst
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend pins $load
            }
          }
        }
      }
    }
    if {[llength $ties] == 0} {
      continue
    }
    foreach cluster [clusters $pins $tie_fanout $tie_span] {
      set tie [lindex $ties 0]
      set ties [lrange $ties 1 end]
      set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      foreach iterm $cluster {
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      $tie setLocation {*}[centre $cluster]
      incr tie_cells
    }
    foreach tie $ties {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $tie
    }
  }
  puts "tie cells: $tie_cells, each for up to $tie_fanout pins within $tie_span um"
}

# CELLS LEFT ON MACROS
# The placer stops with a few cells still on a macro or in its halo, where
# no row is. Each is moved just past the edge that faces the pins it
# connects to, because the legalizer would take the nearest free row, which
# can lie 1,200 um away on the far side of a tile.
set halo [dbu 8.0]

proc macro_boxes {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $::halo}] [expr {[$box yMin] - $::halo}] \
                          [expr {[$box xMax] + $::halo}] [expr {[$box yMax] + $::halo}]]
    }
  }
  return $boxes
}

proc on_macro {inst} {
  if {[is_macro $inst]} {
    return 0
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $::boxes {
    lassign $macro x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The pins that a stranded cell connects to, leaving out other cells that
# are stranded too.
proc pull_point {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 50} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ![on_macro [$other getInst]]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set boxes [macro_boxes]
set moved 0
foreach inst [[block] getInsts] {
  if {[is_macro $inst] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $boxes {
    lassign $macro x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set pull [pull_point $inst]
    if {$pull eq ""} {
      set pull [list $x $y]
    }
    lassign $pull px py
    set px [expr {min(max($px, $x0), $x1)}]
    set py [expr {min(max($py, $y0), $y1)}]
    set width  [$box dx]
    set height [$box dy]
    set exits [list \
      [list [expr {$px - $x0}] [expr {$x0 - $width}] [expr {int($py)}]] \
      [list [expr {$x1 - $px}] $x1 [expr {int($py)}]] \
      [list [expr {$py - $y0}] [expr {int($px)}] [expr {$y0 - $height}]] \
      [list [expr {$y1 - $py}] [expr {int($px)}] $y1]]
    lassign [lindex [lsort -real -index 0 $exits] 0] distance new_x new_y
    $inst setLocation [expr {int($new_x)}] [expr {int($new_y)}]
    incr moved
    break
  }
}
puts "cells moved off macros: $moved"
check_macros
check_constraints

report_stage 1
save_stage
