source flow/common.tcl
source flow/settings/$design/route.tcl
source flow/settings/$design/scan.tcl
source flow/settings/$design/eco.tcl

# The start is the routed database of the last layout stage. Its constraints
# are read once the patch is in, since they name the new registers.
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/$start_stage.odb
set_routing_layers -signal $signal_layers
global_route -start_incremental
source $::env(ECO_PLAN)

set reports $build/reports
set log [open $reports/${stage}_patch.txt w]
proc note {text} {
  puts $text
  puts $::log $text
}

# Kept nets, such as the reset and scan enable trees, take new pins too:
# their hold is lifted for the connection.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# SCAN PATHS
# Hold repair pads scan links with delay cells, which the chain walk must
# pass like buffers.
proc reached {net} {
  set loads {}
  set ports {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach item $nets {
      lassign $item current inverted
      foreach bterm [$current getBTerms] {
        if {!$inverted} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
          lappend next [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {!$inverted} {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  return [list $loads $ports]
}

# START
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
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
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# EQUIVALENT NETS
# A net of the start carries the same value on every net that buffers or an
# even number of inverters lead it to, so a new pin may join the nearest of
# them. Clock nets are never taken.
proc same_value_nets {root} {
  set found [list $root]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
          set output [[$inst findITerm X] getNet]
          set parity $inverted
        } elseif {[string match sg13g2_inv_* $master]} {
          set output [[$inst findITerm Y] getNet]
          set parity [expr {!$inverted}]
        } else {
          continue
        }
        if {$output eq "NULL" || [is_clock_net $output]} {
          continue
        }
        if {!$parity} {
          lappend found $output
        }
        lappend next [list $output $parity]
      }
    }
    set queue $next
  }
  return $found
}

proc is_clock_net {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]}]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
      incr loads
    }
  }
  return $loads
}

proc driver_location {net} {
  set driver [driver_pin $net]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  return {}
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    set location [driver_location $net]
    if {$location eq ""} {
      continue
    }
    lassign $location net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {[load_count $net] >= $::tree_fanout} {
      set distance [expr {$distance + [dbu $::full_net_penalty]}]
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# NEW NETS AND CELLS
# The revised netlist's cells keep their masters. New registers take the
# scan twin of their master, as the scan swap stage does. Brackets in new
# names are escaped, as in the names that the netlist reader gives, so that
# the DEF, the netlist and the parasitics name them alike.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
foreach name $plan_new_nets {
  odb::dbNet_create [block] [db_name $name]
}

set new_cells {}
foreach cell $plan_new_cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  lappend new_cells [odb::dbInst_create [block] $master [dict get $cell name]]
}
set new_registers {}
foreach register $plan_new_registers {
  set master [dict get $register master]
  if {![dict exists $scan_twins $master]} {
    error "eco: no scan twin for [dict get $register name] ($master)"
  }
  set flop [odb::dbInst_create [block] [$db findMaster [dict get $scan_twins $master]] [db_name [dict get $register name]]]
  lappend new_registers $flop
  lappend new_cells $flop
}
note "eco: [llength $plan_new_cells] new gates, [llength $new_registers] new registers, [llength $plan_new_nets] new nets"

# CONNECTIONS
# Each pin's reference is a new net, a constant, a clock, or the start's
# nets that carry the value, of which the nearest is joined once the new
# cells have their places. Until then a pin waits on the first of them.
set pending {}
proc connect_reference {iterm reference} {
  set kind [lindex $reference 0]
  switch -- $kind {
    new_net {
      attach $iterm [[block] findNet [lindex $reference 1]]
    }
    candidates {
      set nets {}
      foreach name [lindex $reference 1] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
          error "eco: no net $name in the start"
        }
        lappend nets $net
      }
      attach $iterm [lindex $nets 0]
      lappend ::pending [list $iterm $nets]
    }
    const {
      lappend ::constants [list $iterm [lindex $reference 1]]
    }
    clock {
      lappend ::clock_pins [list $iterm [lindex $reference 1]]
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
}

set constants {}
set clock_pins {}
foreach cell [concat $plan_new_cells $plan_new_registers] {
  set inst [[block] findInst [dict get $cell name]]
  foreach {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin on [dict get $cell name]"
    }
    connect_reference $iterm $reference
  }
}

# Changed registers take their new cones. What their old cones leave
# without a load is swept below.
set freed {}
foreach item $plan_reconnect {
  lassign $item name pin reference
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the start"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend freed [$iterm getNet]
  }
  detach $iterm
  connect_reference $iterm $reference
}
note "eco: [llength $plan_reconnect] pins of the start reconnected"

# DEAD LOGIC
# Cells whose outputs reach nothing any more are taken out, with the diodes
# on their nets, back from the freed nets. Registers and blocks stay.
proc sweep {nets} {
  set removed {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[$net isSpecial] || [llength [$net getBTerms]] > 0 || [load_count $net] > 0} {
        continue
      }
      set driver [driver_pin $net]
      if {$driver ne ""} {
        set inst [$driver getInst]
        if {[is_macro $inst] || [[$inst getMaster] isSequential]} {
          continue
        }
        set others 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            incr others
          }
        }
        if {$others > 0} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
      foreach iterm [$net getITerms] {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
    set nets [lsort -unique $next]
  }
  return $removed
}
set removed [sweep [lsort -unique $freed]]
note "eco: [llength $removed] cells of the old cones swept"
set planned [lsort $plan_dead_cells]
if {[lsort $removed] ne $planned} {
  set extra [lmap name $removed {expr {$name in $planned ? [continue] : $name}}]
  set missing [lmap name $planned {expr {$name in $removed ? [continue] : $name}}]
  error "eco: the sweep differs from the plan: removed only here {$extra}, planned only {$missing}"
}

# PLACES
# Every start cell stays where it is. A new register goes beside the start
# registers that its setting names, spread on a small grid.
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::position $inst]} {
    return [dict get $::position $inst]
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set position [dict create]
set group_sizes [dict create]
foreach flop $new_registers {
  set name [$flop getName]
  set seed ""
  foreach {pattern beside} $register_places {
    if {[string match $pattern $name]} {
      set seed $beside
      break
    }
  }
  if {$seed eq ""} {
    error "eco: no place is set for the new register $name"
  }
  set xs {}
  set ys {}
  foreach inst [[block] getInsts] {
    if {[string match $seed [$inst getName]] && [dict exists $old_cells [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "eco: nothing of the start matches $seed"
  }
  dict incr group_sizes $seed
  set index [dict get $group_sizes $seed]
  set column [expr {($index - 1) % $place_columns}]
  set row [expr {($index - 1) / $place_columns}]
  dict set position $flop [list [expr {int([median $xs]) + [dbu [expr {$column * $place_pitch_x}]]}] \
                                [expr {int([median $ys]) + [dbu [expr {$row * $place_pitch_y}]]}]]
}

# A gate starts at the registers that its output reaches through other
# new gates, so that a cone forms beside the register it feeds.
proc sink_registers {inst} {
  set found {}
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set next {}
    foreach cell $queue {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen $other]} {
            continue
          }
          dict set seen $other 1
          if {[[$other getMaster] isSequential]} {
            lappend found $other
          } elseif {[dict exists $::position $other] || $other in $::new_cells} {
            lappend next $other
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

set gates [lmap inst $new_cells {expr {$inst in $new_registers ? [continue] : $inst}}]
foreach inst $gates {
  set xs {}
  set ys {}
  foreach register [sink_registers $inst] {
    if {[dict exists $position $register]} {
      lassign [dict get $position $register] x y
    } else {
      lassign [$register getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] reaches no register"
  }
  dict set position $inst [list [expr {int([median $xs])}] [expr {int([median $ys])}]]
}

# Fill is taken out and placed again after the route. The sign-off
# comparison of placements leaves fill out.
remove_fillers

foreach inst $new_cells {
  $inst setLocation {*}[dict get $position $inst]
  $inst setPlacementStatus PLACED
}

# NEAREST NETS
# A pin joins the nearest net of the start that carries its value and has
# room for another load within value_reach, each buffer or inverter ahead
# of a net counting as depth_penalty of distance. Pins left over get a
# fanout tree of their own, hung on the net with room nearest to them, so
# that no net of the start takes more than tree_fanout loads.
proc buffer_depth {net} {
  set depth 0
  while {1} {
    set driver [driver_pin $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf_|inv_|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $depth
    }
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc nearest_with_room {nets x y reach} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    if {[load_count $net] >= $::tree_fanout} {
      continue
    }
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$reach >= 0 && $distance > [dbu $reach]} {
      continue
    }
    set distance [expr {$distance + [buffer_depth $net] * [dbu $::depth_penalty]}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set values [dict create]
foreach item $pending {
  lassign $item iterm nets
  dict lappend values [lsort [lmap net $nets {$net getName}]] $iterm
  dict set value_nets [lsort [lmap net $nets {$net getName}]] $nets
}
set value_trees 0
set splits 0
dict for {key iterms} $values {
  set choices {}
  foreach net [dict get $value_nets $key] {
    lappend choices {*}[same_value_nets $net]
  }
  # A port's net keeps its single buffer.
  set choices [lmap net [lsort -unique $choices] {expr {[llength [$net getBTerms]] > 0 ? [continue] : $net}}]
  if {[llength $choices] == 0} {
    error "eco: the value of [[[lindex $iterms 0] getInst] getName] is found only on a port's net"
  }
  set left {}
  foreach iterm $iterms {
    detach $iterm
    lassign [pin_location $iterm] x y
    set net [nearest_with_room $choices $x $y $value_reach]
    if {$net eq ""} {
      lappend left $iterm
    } else {
      attach $iterm $net
    }
  }
  if {[llength $left] > 0} {
    lassign [centre $left] x y
    set root [nearest_with_room $choices $x $y -1]
    if {$root eq ""} {
      # Every net with the value is full: its nearest load moves behind a
      # buffer of its own, whose net then takes the tree.
      set full [nearest_net $choices $x $y]
      set moved ""
      set moved_distance 1e18
      foreach iterm [$full getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $diode_cell} {
          continue
        }
        lassign [$iterm getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance < $moved_distance} {
          set moved $iterm
          set moved_distance $distance
        }
      }
      set split [odb::dbInst_create [block] [$db findMaster [lindex $tree_buffers 0]] eco_split_[incr splits]]
      set root [odb::dbNet_create [block] eco_split_${splits}_net]
      detach $moved
      attach [$split findITerm A] $full
      attach [$split findITerm X] $root
      attach $moved $root
      lassign [$moved getAvgXY] found load_x load_y
      $split setLocation [expr {int($load_x)}] [expr {int($load_y)}]
      $split setPlacementStatus PLACED
      note "eco: [[$moved getInst] getName]/[[$moved getMTerm] getName] moves behind [$split getName], since every net with its value is full"
    }
    set kept [$root isDoNotTouch]
    $root setDoNotTouch 0
    fanout_tree $root $left eco_value_[incr value_trees]
    $root setDoNotTouch $kept
  }
}
note "eco: [llength $pending] pins on nets of the start, $value_trees new fanout trees"

# LONG NETS
# A new wire that runs farther than tree_reach, such as the count from the
# east edge to the snapshot in the north-west corner, gets strong repeaters
# along a way round the tiles, as the fanout trees do.
set far_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![is_clock_net $net] && [llength [$net getITerms]] <= $far_fanout
        && [driver_pin $net] ne ""} {
      lappend far_nets $net
    }
  }
}
set repeaters 0
set far_index 0
foreach net [lsort -unique $far_nets] {
  incr repeaters [repeat_far_pins $net eco_far_[incr far_index]]
}
note "eco: $repeaters repeaters on long new wires"

# The repeaters and the new fanout trees keep their sizes, as the layout
# stages' trees do: a repair on estimated wires sizes them down.
keep_tree_cells

# CONSTANTS
# Each constant pin gets a tie cell of its own beside it.
set ties 0
foreach item $constants {
  lassign $item iterm value
  set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set tie [odb::dbInst_create [block] $master eco_tie_[incr ties]]
  set net [odb::dbNet_create [block] eco_tie_${ties}_net]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  attach $iterm $net
  $tie setLocation {*}[pin_location $iterm]
  $tie setPlacementStatus PLACED
  lappend new_cells $tie
}
note "eco: $ties tie cells"

# SCAN ENABLE
# New flops join the scan enable net of the nearest start flop.
proc nearest_flop {x y candidates} {
  set best ""
  set best_distance 1e18
  foreach flop $candidates {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set start_flops {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && [dict exists $old_cells [$inst getName]]} {
    lappend start_flops $inst
  }
}
foreach flop $new_registers {
  lassign [$flop getLocation] x y
  set neighbour [nearest_flop $x $y $start_flops]
  attach [$flop findITerm SCE] [[$neighbour findITerm SCE] getNet]
}

# CLOCKS
# A new flop joins the nearest leaf of its clock's tree that has room, as
# long as that leaf reaches no clock gate and lies within reach. Otherwise
# a copy of the nearest leaf buffer is hung on that buffer's own input net
# beside the flop.
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_pin $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf_|inv_)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves [dict create]
foreach flop $start_flops {
  set net [[$flop findITerm CLK] getNet]
  if {![dict exists $leaves $net]} {
    dict set leaves $net [clock_root $net]
  }
}

set leaf_buffers 0
foreach item $clock_pins {
  lassign $item iterm clock
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance 1e18
  set nearest ""
  set nearest_distance 1e18
  dict for {net root} $leaves {
    if {$root ne $clock} {
      continue
    }
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {[load_count $net] < $tree_fanout && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "eco: no leaf of $clock for [[$iterm getInst] getName]"
  }
  if {$best eq "" || $best_distance > [dbu $leaf_reach]} {
    set nearest ""
    set nearest_distance 1e18
    dict for {net root} $leaves {
      set driver [driver_pin $net]
      if {$root ne $clock || $driver eq "" || [load_count [[[$driver getInst] findITerm A] getNet]] >= $tree_fanout} {
        continue
      }
      lassign [driver_location $net] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "eco: no branch of $clock has room for a leaf"
    }
    set leaf [[driver_pin $nearest] getInst]
    set buffer [odb::dbInst_create [block] [$leaf getMaster] eco_clock_leaf_[incr leaf_buffers]]
    set best [odb::dbNet_create [block] eco_clock_leaf_${leaf_buffers}_net]
    $best setSigType CLOCK
    attach [$buffer findITerm A] [[$leaf findITerm A] getNet]
    attach [$buffer findITerm X] $best
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set leaves $best $clock
  }
  attach $iterm $best
}
note "eco: [llength $clock_pins] clock pins on the trees, $leaf_buffers new leaf buffers"

# SCAN CHAINS
# Each new flop is stitched in after the nearest flop on its own clock leaf
# that has a successor on a chain, or else after the nearest such flop of
# its clock, new flops stitched before it included. The link into the next
# flop moves to the new flop's output, so the chain's ends stay, and most
# neighbours on a chain still share a leaf.
proc chain_flops {chain} {
  set flops {}
  set net [[[block] findBTerm [dict get $chain in]] getNet]
  while {1} {
    lassign [reached $net] loads ports
    set next ""
    foreach iterm $loads {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        lappend flops $inst
        set next [[$inst findITerm Q] getNet]
        break
      }
      if {[dict exists $chain through] && [$inst getName] eq [lindex [dict get $chain through] 0]
          && $pin eq [lindex [dict get $chain through] 1]} {
        lappend flops [lindex [dict get $chain through] 0]
        set next [[$inst findITerm [lindex [dict get $chain through] 2]] getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return $flops
}

# A link leaves a flop whose successor on the chain is a flop of the top;
# the last flop and the one ahead of a tile keep their successors. No chain
# takes more than chain_gain_limit new flops while another chain of its
# clock has room, so that the chains stay near their lengths.
set links [dict create]
set chain_of [dict create]
set chain_gain [dict create]
foreach chain $scan_chains {
  dict set chain_gain [dict get $chain in] 0
  set flops [chain_flops $chain]
  foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[string match u_tile* $flop] || [string match u_tile* $next]} {
      continue
    }
    dict lappend links [dict get $chain clock] $flop
    dict set chain_of $flop [dict get $chain in]
  }
}

proc next_scan_input {flop} {
  lassign [reached [[$flop findITerm Q] getNet]] loads ports
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  error "eco: no scan successor of [$flop getName]"
}

set stitched 0
set freed {}
foreach item $clock_pins {
  lassign $item iterm clock
  set flop [$iterm getInst]
  lassign [$flop getLocation] x y
  set leaf [[$flop findITerm CLK] getNet]
  set same_leaf [lmap link [dict get $links $clock] {
    expr {[[$link findITerm CLK] getNet] eq $leaf ? $link : [continue]}
  }]
  set open_links [lmap link [dict get $links $clock] {
    expr {[dict get $chain_gain [dict get $chain_of $link]] < $chain_gain_limit ? $link : [continue]}
  }]
  if {[llength $open_links] == 0} {
    set open_links [dict get $links $clock]
  }
  set same_leaf [lmap link $same_leaf {expr {$link in $open_links ? $link : [continue]}}]
  set previous [nearest_flop $x $y [expr {[llength $same_leaf] > 0 ? $same_leaf : $open_links}]]
  set chain [dict get $chain_of $previous]
  dict incr chain_gain $chain
  dict set chain_of $flop $chain
  set successor [next_scan_input $previous]
  lappend freed [$successor getNet]
  detach $successor
  attach $successor [[$flop findITerm Q] getNet]
  attach [$flop findITerm SCD] [[$previous findITerm Q] getNet]
  dict lappend links $clock $flop
  incr stitched
}
set idle [sweep [lsort -unique $freed]]
note "eco: $stitched flops stitched into the chains, [llength $idle] idle cells taken out"
dict for {chain gain} $chain_gain {
  if {$gain > 0} {
    note "eco: chain from $chain gains $gain flops"
  }
}
set removed_file [open $reports/${stage}_removed.txt w]
foreach name [lsort $removed] {
  puts $removed_file "$name swept"
}
foreach name [lsort $idle] {
  puts $removed_file "$name idle"
}
close $removed_file
lappend removed {*}$idle

# LEGAL PLACES
# Start cells are locked, so only the new cells move to legal sites.
set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $legal_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The patched database before repair, for a look at its paths.
write_db $build/${stage}_patched.odb

# REPAIR
# Only the patch's cells and the nets whose pins changed may be repaired;
# every other cell and net of the start is held as it is, and every start
# cell is locked in place. The first round mends slews and loads on
# estimated wires. Timing is repaired in a second round, on the extracted
# wires of the first route: on estimated wires the start's own paths read
# up to 0.1 ns short, and the repair, which goes by the worst end, took
# back every change to the patch on their account. Scan paths are repaired
# for hold with scan_en held at 1, which times every link of the chains at
# the clock's own edge.
read_constraints
set_propagated_clock [all_clocks]
set_max_transition $eco_max_transition [current_design]

proc net_state {} {
  set state [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

proc changed_nets {before} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

proc hold_start {open} {
  set ::held_nets {}
  set ::held_cells {}
  set ::locked {}
  set open_names [dict create]
  foreach net $open {
    dict set open_names [$net getName] 1
  }
  foreach net [[block] getNets] {
    if {![$net isDoNotTouch] && ![dict exists $open_names [$net getName]]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  foreach inst [[block] getInsts] {
    if {![dict exists $::old_cells [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held_cells $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc release_start {} {
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $::held_cells {
    $inst setDoNotTouch 0
  }
  detailed_placement -max_displacement $::legal_displacement
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
}

proc moved_start_cells {} {
  set moved 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::old_cells $name] && [$inst getLocation] ne [lindex [dict get $::old_cells $name] 1]} {
      incr moved
    }
  }
  return $moved
}

# Every net whose pins changed or moved since the given state loses its
# wires and is routed again.
proc route_changes {before round} {
  set nets [changed_nets $before]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "eco: round $round, [llength $nets] nets to route"
  global_route -end_incremental
  set ::route_options {}
  hook route_options
  detailed_route -output_drc $::reports/${::stage}_route_drc.rpt -droute_end_iter $::route_iterations \
    {*}$::route_options -verbose 1
}

# The repair may size, buffer and pad the patch, but takes out no buffer,
# copies no gate and leaves the clock trees alone. A hook adds what keeps
# a repair tool from moving cells or rebuilding logic.
set held_moves {-skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -skip_vt_swap}
hook eco_repair

# FIRST ROUND
set open [changed_nets $old_nets]
note "eco: [llength $open] nets open to repair"
hold_start $open
estimate_parasitics -placement
repair_design_all $case_ports -cap_margin $cap_margin
release_start
note "eco: after design repair [moved_start_cells] start cells moved"
route_changes $old_nets 1

# SECOND ROUND
extract_wires $build/${stage}_first.spef
set first [net_state]
global_route -start_incremental
hold_start [changed_nets $old_nets]
repair_timing -setup -setup_margin $eco_setup_margin {*}$held_moves
repair_timing -hold -hold_margin $hold_margin {*}$held_moves
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$held_moves
set_case_analysis 0 [get_ports scan_en]
release_start
note "eco: after timing repair [moved_start_cells] start cells moved"
route_changes $first 2

# MOVED CELLS
# No start cell may have moved or changed its master, and none may be gone
# but those swept; the sign-off comparison counts the rest.
set moved 0
set resized 0
set lost 0
foreach name [dict keys $old_cells] {
  if {[[block] findInst $name] eq "NULL" && $name ni $removed && ![string match FILLER* $name]} {
    incr lost
  }
}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name] || [is_filler $inst]} {
    continue
  }
  lassign [dict get $old_cells $name] master location
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
note "eco: $moved start cells moved, $resized resized, $lost taken out besides the sweep"
if {$moved > 0 || $resized > 0 || $lost > 0} {
  error "eco: start cells changed"
}

# FILL AND CHECKS
filler_placement $fill_cells
check_placement -verbose
set check_report $reports/${stage}_route_drc.rpt
hook route_check
set violations [route_violations $check_report]
set antennas [check_antennas -report_file $reports/${stage}_antennas.txt]
note "eco: $violations router violations, $antennas antenna violations"
check_macros
check_grid
write_chain_trace $reports/${stage}_chains.txt
save_stage

# TIMING ON EXTRACTED WIRES
extract_wires $build/$stage.spef
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_design_rules.txt
report_stage
set out [open $reports/$stage.txt a]
puts $out "route_drc    $violations"
puts $out "antennas     $antennas"
close $out
close $log
if {$violations > 0} {
  error "route: $violations violations left"
}
