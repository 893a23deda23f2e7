source flow/common.tcl
source flow/cts/feed.tcl
source flow/settings/$level/cts.tcl

open_stage 9_spares {slow fast}
estimate_parasitics -placement

# CLOCK GATE CLONES
# A stage gate of the tile, and an entry gate of the top, clocks registers
# across the whole block, so its subtree would reach over millimetres from
# one cell. Each gate is copied until a copy clocks at most a leaf cluster of
# registers that lie together, and the tree is then built to the copies.
# A spare gate of stage 9_spares is tied off and drives no net, so it is
# left out.
set gates_before 0
set gates_after 0
set prefix [spare_prefix]
foreach gate [[block] getInsts] {
  if {![string match $clock_gate_master [[$gate getMaster] getName]]} {
    continue
  }
  if {$prefix ne "" && [string match $prefix* [$gate getName]]} {
    continue
  }
  incr gates_before
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set clusters [clusters $sinks $clock_gate_sinks $clock_gate_span]
  set first 1
  set index 0
  set enables {}
  foreach cluster $clusters {
    incr gates_after
    if {$first} {
      set first 0
      set copy $gate
    } else {
      incr index
      set copy [odb::dbInst_create [block] [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create [block] "[$output getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation {*}[centre $cluster]
    $copy setPlacementStatus PLACED
    lappend enables [$copy findITerm GATE]
  }

  # The enable reaches the copies through a tree of strong buffers, since
  # in test mode rst_n runs through it within the reset's share.
  if {[llength $enables] > $tree_fanout} {
    set name "[$gate getName]_enable"
    set root [[$gate findITerm GATE] getNet]
    fanout_tree $root $enables $name $enable_tree_buffers
    set nets [list $root]
    foreach net [[block] getNets] {
      if {[string match ${name}_* [$net getName]]} {
        lappend nets $net
      }
    }
    set index 0
    foreach net $nets {
      incr index
      repeat_far_pins $net ${name}_reach_$index
    }
  }
}
keep_tree_cells
detailed_placement
puts "clock gates: $gates_before in the netlist, $gates_after after copies of at most $clock_gate_sinks registers"

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from
# the registers. Their clock pins are therefore taken off the clock before
# the tree is built, and hung on the register tree after it.
set detached {}
foreach inst [[block] getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  foreach pattern $detached_clock_pins {
    lassign $pattern master_pattern pin_pattern
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend detached $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}
puts "clock pins taken off before the tree: [expr {[llength $detached] / 2}]"
set feed_pins [feed_detach $feed_pin_patterns]
puts "tile clock pins taken off for the feed: [llength $feed_pins]"

# TREE
# The fanout limit of 8 binds the tree too, so no cluster holds more sinks.
set tree_options {}
if {[info exists tree_buffer_list]} {
  lappend tree_options -buf_list $tree_buffer_list
}
clock_tree_synthesis -sink_clustering_size $cluster_size -distance_between_buffers $buffer_distance \
  -max_skew $max_skew {*}$tree_options

# Each detached pin joins the nearest leaf net of its own clock's register
# tree that has room under the fanout limit. A leaf behind a clock gate
# pulses only while its gate is open, so the walk back from a leaf passes
# buffers and inverters alone and must end on the pin's former net.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc leaf_nets {} {
  set leaves {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![is_macro [$iterm getInst]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {$found} {
      set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
  }
  return $best
}

# A level whose settings give macro_clock_lift clocks each macro read port
# ahead of the registers that take its read data. The pin is driven by a
# buffer of its own from the net that many stages above those registers'
# leaf, through buffers and clock gates, so that it adds one input to that
# net and not the macro's pin and wire. A port whose data reaches no
# register, or whose walk finds no ungated net with room, keeps the nearest
# leaf.
proc capture_leaf {iterm} {
  set port [string index [[$iterm getMTerm] getName] 0]
  set counts [dict create]
  foreach data [[$iterm getInst] getITerms] {
    if {![string match ${port}_DOUT* [[$data getMTerm] getName]] || [$data getNet] eq "NULL"} {
      continue
    }
    lassign [reached [$data getNet]] loads ports
    foreach load $loads {
      set clock [[$load getInst] findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[[$load getInst] getMaster] isSequential]} {
        dict incr counts [[$clock getNet] getName]
      }
    }
  }
  if {[dict size $counts] == 0} {
    return ""
  }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [[block] findNet $name]
}

proc lifted_net {net levels source} {
  set best ""
  for {set level 0} {$level < $levels + 4} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
    # A net behind a clock gate pulses only while the gate is open, so the
    # macro may hang only where the walk has left every gate behind.
    if {[llength [$net getITerms]] <= $::max_leaf_fanout && [tree_root $net] eq $source} {
      set best $net
      if {$level + 1 >= $levels} {
        break
      }
    }
  }
  return $best
}

set macro_clock_buffers 0
if {[llength $detached] > 0} {
  set leaves [leaf_nets]
  foreach {iterm root} $detached {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    set source [tree_root $root]
    foreach net $leaves {
      if {[llength [$net getITerms]] > $max_leaf_fanout} {
        continue
      }
      if {[tree_root $net] ne $source} {
        continue
      }
      set gap [distance $net $x $y]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      error "clock: no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[info exists macro_clock_lift]} {
      set capture [capture_leaf $iterm]
      set lifted [expr {$capture eq "" ? "" : [lifted_net $capture $macro_clock_lift $source]}]
      if {$lifted ne ""} {
        set name "macro_clock_[incr macro_clock_buffers]"
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $macro_clock_buffer] $name]
        set net [odb::dbNet_create [block] ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $lifted
        [$buffer findITerm X] connect $net
        # The buffer stands beside the lifted net's driver, so that the net
        # gains one input and no wire, and the buffer drives the wire to the
        # macro. Standing at the macro's pin, its input wire of 155 um on a
        # buf_1's net made the 24 registers behind that net the top's latest
        # (top160-d: u_bridge at 2.767 ns, skew across the hierarchy
        # 0.337 ns; beside the driver 2.674 and 0.251 ns, top160-e).
        set driver [lindex [lmap it [$lifted getITerms] {expr {[$it isOutputSignal] ? [$it getInst] : [continue]}}] 0]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        lappend ::tree_cells $buffer
        set best $net
        set best_distance [distance $lifted $x $y]
        puts [format "clock: %s/%s takes its data to %s, buffered from %s" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$capture getName] [$lifted getName]]
      }
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.0f um from its nearest pin" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
  }
}

if {[llength $feed_pins] > 0} {
  set feed_root [feed_build $feed_pins]
  [$feed_root findITerm A] connect [[[block] findBTerm $feed_clock] getNet]
}

source flow/scan/reorder.tcl
write_chain_trace $build/reports/${stage}_chains.txt

# CONSTRAINTS AFTER THE TREE
# The constraints are read again with the tree in place, so that the port
# budgets follow the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {[llength $feed_pins] > 0} {
  lassign [read_clock_window $::env(TILE_CLOCK_WINDOW)] tile_least tile_most
  set feed_target [feed_tap $feed_root $feed_pins $feed_clock [expr {($tile_least + $tile_most) / 2.0}]]
  feed_pad $feed_root $feed_pins $feed_target
  keep_tree_cells
  detailed_placement
}

# REPAIR
# Setup and hold are repaired at the slow and the fast corner together.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_grid
check_constraints
estimate_parasitics -placement

# REPORTS
set reports $build/reports
report_cts -out_file $reports/10_cts_tree.txt
report_clock_latency -digits 3 > $reports/10_cts_clock.txt
report_clock_skew -digits 3 >> $reports/10_cts_clock.txt
report_clock_skew -hold -digits 3 >> $reports/10_cts_clock.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/10_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/10_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_design_rules.txt

report_stage
save_stage
