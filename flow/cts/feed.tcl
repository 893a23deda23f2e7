# TILE CLOCK FEED
# The tiles' clock pins stand in the channels, a millimetre east of the west
# region, where the tree builder balanced them coarsely against the top's
# registers. They are taken off before the tree and fed after it by a tree of
# their own: a root and a node for each pair of tiles on a trunk along the
# west region's east edge, and a chain of repeaters along each tile's channel.
# The feed is tapped from the register tree where the tile registers then
# meet the top registers' mean latency, so that the top and the tiles share
# the trunk of the tree, and is padded to that latency with buffers.

proc feed_detach {patterns} {
  set pins {}
  foreach pattern $patterns {
    lassign [split $pattern /] inst_pattern pin_name
    foreach inst [[block] getInsts] {
      if {![string match $inst_pattern [$inst getName]]} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc feed_cell {name x y {master ""}} {
  if {$master eq ""} {
    set master $::feed_buffer
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $inst
}

proc feed_drive {parent child} {
  [$child findITerm A] connect [[$parent findITerm X] getNet]
}

# Returns the root buffer, whose input is left open.
proc feed_build {pins} {
  set trunk_x [dbu $::feed_trunk_x]
  set step [dbu $::feed_repeat]
  set clearance [dbu $::feed_clearance]

  set points {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set points [lsort -integer -index 2 $points]

  # CHANNEL CHAINS
  set entries {}
  set index 0
  foreach point $points {
    lassign $point iterm pin_x pin_y
    set y [expr {$pin_y + $clearance}]
    set entry [feed_cell tile_feed_entry_$index $trunk_x $y]
    set upstream $entry
    set steps [expr {int(ceil(($pin_x - $trunk_x) / double($step)))}]
    for {set k 1} {$k < $steps} {incr k} {
      set repeater [feed_cell tile_feed_repeater_${index}_$k [expr {$trunk_x + $k * $step}] $y]
      feed_drive $upstream $repeater
      set upstream $repeater
    }
    $iterm connect [[$upstream findITerm X] getNet]
    lappend entries [list $entry $y]
    incr index
  }

  # TRUNK
  set level 0
  while {[llength $entries] > 1} {
    incr level
    set parents {}
    for {set i 0} {$i < [llength $entries]} {incr i 2} {
      set pair [lrange $entries $i [expr {$i + 1}]]
      set y [expr {([lindex $pair 0 1] + [lindex $pair end 1]) / 2}]
      set node [feed_cell tile_feed_node_${level}_[expr {$i / 2}] $trunk_x $y]
      foreach child $pair {
        feed_drive $node [lindex $child 0]
      }
      lappend parents [list $node $y]
    }
    set entries $parents
  }
  return [lindex $entries 0 0]
}

# The tile's window of register clock arrivals behind its pin, which the
# tile's routed stage writes.
proc read_clock_window {file} {
  if {![file readable $file]} {
    error "feed: no clock window in $file"
  }
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {^clock_window (\S+) (\S+)\s*$} $text -> least most]
      || ![string is double -strict $least] || ![string is double -strict $most] || $least > $most} {
    error "feed: $file holds no clock window"
  }
  return [list $least $most]
}

# Midpoint of the early and late arrival of the rising clock at the slow
# corner, in ns.
proc feed_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 6 $pin
  }
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f} $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "feed: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc feed_register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set total [expr {$total + [feed_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "feed: no register on $clock"
  }
  return [expr {$total / $count}]
}

proc feed_pin_mean {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [feed_arrival [get_pins [feed_pin_name $iterm]]]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc feed_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The nets on the way from the clock port to a register, each with its
# driver and the number of inversions above it, leaf first.
proc feed_way {register_pin} {
  set way {}
  set net [$register_pin getNet]
  while {1} {
    set driver [driver_pin $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return {}
    }
    lappend way [list $net $driver [string match *inv* [$master getName]]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  # Inversions counted from the port.
  set result {}
  set inversions 0
  foreach step [lreverse $way] {
    lassign $step net driver inverting
    if {$inverting} {
      incr inversions
    }
    lappend result [list $net $driver $inversions]
  }
  return [lreverse $result]
}

proc feed_tap {root pins clock tile_latency} {
  estimate_parasitics -placement
  set target [expr {[feed_register_mean $clock] - $tile_latency + $::feed_aim_offset}]
  set source [[$root findITerm A] getNet]
  set source_arrival [feed_arrival [get_pins [$root getName]/A]]
  set delay [expr {[feed_pin_mean $pins] - $source_arrival}]
  set wanted [expr {$target - $delay}]
  puts [format "feed: registers' mean less the tile's %.3f ns and %.3f ns gives %.3f ns at the tile pins; the feed takes %.3f ns" \
    $tile_latency $::feed_aim_offset $target $delay]

  # The nearest register that no clock gate holds gives the way down the
  # tree.
  lassign [$root getLocation] root_x root_y
  set candidates {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
      continue
    }
    set inst [[block] findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    lappend candidates [list [$inst findITerm CLK] [expr {abs($x - $root_x) + abs($y - $root_y)}]]
  }
  set way {}
  foreach candidate [lsort -real -index 1 $candidates] {
    set way [feed_way [lindex $candidate 0]]
    if {[llength $way] > 0} {
      break
    }
  }
  set tap $source
  set tap_arrival $source_arrival
  foreach step [lreverse $way] {
    lassign $step net driver inversions
    if {$inversions % 2 != 0 || [llength [$net getITerms]] > $::tree_fanout} {
      continue
    }
    set arrival [feed_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$arrival <= $wanted} {
      set tap $net
      set tap_arrival $arrival
    }
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $tap
  puts [format "feed: tapped from %s at %.3f ns, %.3f ns short of the aim" [$tap getName] $tap_arrival \
    [expr {$wanted - $tap_arrival}]]
  return $target
}

# A buffer ahead of the root, or ahead of one channel's entry, adds a step of
# delay where the feed is early.
proc feed_pad {root pins target} {
  set added 0
  for {set round 0} {$round < $::feed_pad_limit} {incr round} {
    estimate_parasitics -placement
    set early [expr {$target - [feed_pin_mean $pins]}]
    if {$early < $::feed_pad_step / 2.0} {
      break
    }
    lassign [$root getLocation] x y
    set pad [feed_cell tile_feed_pad_$added $x $y $::feed_pad_buffer]
    set net [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    [$pad findITerm A] connect $net
    feed_drive $pad $root
    set root $pad
    incr added
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach iterm $pins {
    lappend arrivals [format "%s %.3f" [feed_pin_name $iterm] [feed_arrival [get_pins [feed_pin_name $iterm]]]]
  }
  puts [format "feed: %d pad buffers; aim %.3f ns; tile pins at %s" $added $target [join $arrivals ", "]]
  return $added
}
