set design  $::env(DESIGN)
set report  $::env(REPORT)
set label   $::env(LABEL)
set started [clock milliseconds]

# An estimate reads the activity of another layout. Its clock tree is not
# that layout's, so clock pins take the activity that the timer derives from
# the clock and the gate enables, and every other pin the recorded one.
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]

proc stop {text} {
  puts "FAIL power/$::label: $text"
  exit 1
}

# INPUTS
set missing {}
foreach file [concat $::env(LIBERTY) $::env(DATABASE) $::env(SDC_FILE) $::env(ACTIVITY) $::env(SPEF)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $::env(LIBERTY)] == 0} {
  lappend missing LIBERTY
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}
set hold_pattern $::env(HOLD_PATTERN)
set tile_count 0
set tile_power_w 0.0
if {[info exists ::env(TILE)] && $::env(TILE) ne ""} {
  if {![string is double -strict $::env(TILE_POWER_MW)] || $::env(TILE_POWER_MW) <= 0} {
    stop "TILE_POWER_MW is not a positive power: '$::env(TILE_POWER_MW)'"
  }
  set tile_power_w [expr {$::env(TILE_POWER_MW) / 1000.0}]
}

# LOADING
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  read_def $::env(DATABASE)
} message]} {
  stop "the layout does not read: $message"
}

set ::clock_tree_built 1
if {[catch {with_output_to_variable messages {read_sdc $::env(SDC_FILE)}} message]} {
  stop "$::env(SDC_FILE) does not read: $message"
}
set_propagated_clock [all_clocks]
if {[llength $::env(SPEF)] > 0} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    stop "$::env(SPEF) does not read: $message"
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

# REGISTERS
set register_names [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set register_names [[sta::sta_to_db_inst $cell] getName] 1
}
if {[dict size $register_names] == 0} {
  stop "no register in the layout"
}

# CLOCK NETWORK
# The network runs from each clock port through buffers, inverters and the
# clock pins of clock gates. Each cell in it gets its depth in cells from the
# port, and whether a gate lies between it and the port.
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_} $master]
}

proc is_clock_gate {master} {
  return [string match *lgcp* $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set clock_cells [dict create]
set clock_pins  {}
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "clock [get_name $clock] has no port net"
    }
    lappend front [list [$bterm getNet] 0 0]
  }
}
set seen [dict create]
while {[llength $front] > 0} {
  set next {}
  foreach item $front {
    lassign $item net depth gated
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $master] || ([is_clock_gate $master] && $pin eq "CLK")} {
        set below [expr {$gated || [is_clock_gate $master]}]
        dict set clock_cells [$inst getName] [list [expr {$depth + 1}] $gated]
        set out [output_net $inst]
        if {$out ne ""} {
          lappend next [list $out [expr {$depth + 1}] $below]
        }
      } else {
        lappend clock_pins [list $iterm $depth]
      }
    }
  }
  set front $next
}

# ENABLE TREES
# Buffers on the way back from a clock gate's enable, up to the first cell
# that is not a buffer.
set enable_cells [dict create]
foreach inst [[block] getInsts] {
  if {![is_clock_gate [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GATE] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer [[$driver getMaster] getName]] || [dict exists $clock_cells [$driver getName]]} {
      break
    }
    if {[dict exists $enable_cells [$driver getName]]} {
      break
    }
    dict set enable_cells [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
}

# ACTIVITY
# Each line of the workload's activity names a pin (instance and pin joined
# by the last dot) or a port, with its transition density per second and its
# duty. A line in any other form stops the run. The command takes densities
# per nanosecond.
set in [open $::env(ACTIVITY)]
set recorded 0
set annotated 0
set unknown 0
set skipped 0
set register_clocks {}
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  # The table ends where the lines that apply it begin.
  if {[string match "foreach *" $line]} {
    break
  }
  incr recorded
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    stop "$::env(ACTIVITY) line $recorded not understood: [string range $line 0 80]"
  }
  if {![string is double -strict $density] || ![string is double -strict $duty]} {
    stop "$::env(ACTIVITY) line $recorded has no numbers: [string range $line 0 80]"
  }
  set name [subst -nocommands -novariables $name]
  set density [expr {$density * 1e-9}]
  set dot [string last . $name]
  set pin ""
  if {$dot > 0} {
    set pin [sta::find_pin "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $port] == 1} {
      set_power_activity -input_ports $port -density $density -duty $duty
      incr annotated
    } else {
      incr unknown
    }
    continue
  }
  if {$estimate && [dict exists $clock_cells [get_full_name [$pin instance]]]} {
    incr skipped
    continue
  }
  set_power_activity -pins $pin -density $density -duty $duty
  incr annotated
}
close $in
if {$recorded == 0} {
  stop "$::env(ACTIVITY) holds no activity"
}
set share [expr {100.0 * $annotated / $recorded}]
if {!$estimate && $share < 99.0} {
  stop [format "only %.1f %% of the recorded pins are in the layout (%d of %d)" $share $annotated $recorded]
}

# POWER BY INSTANCE
# Each instance falls in one group. Clock-network cells are tree buffers,
# original clock gates and their copies. Registers are the sequential cells
# outside the network, hold buffers are those that the repair named so, and
# enable-tree buffers those found above.
set groups {tree_ungated tree_gated gates copies registers enable hold logic macros}
foreach group $groups {
  dict set power $group 0.0
  dict set count $group 0
  dict set area $group 0.0
}

# The logic is split again by where its cells came from, by the names that
# the place-and-route steps give them: buffers and inverters of setup repair
# (rebuffer, split), of the design-rule repair (fanout, max_cap, max_length,
# wire), the port buffers (input, output), the reset trees of the floorplan
# (reset_tree), spares, tie cells and the physical cells (fill, decap and
# antenna diodes). The rest is the synthesized logic.
set origins {
  setup_repair  {^(rebuffer|split)[0-9]+$}
  rule_repair   {^(fanout|max_cap|max_length|wire|load_slew)[0-9]+$}
  port_buffers  {^(input|output)[0-9]+$}
  reset_trees   {^reset_tree_}
  spares        {^spare_}
}
set origin_names [concat [dict keys $origins] ties physical synthesized]
foreach origin $origin_names {
  dict set origin_power $origin 0.0
  dict set origin_count $origin 0
  dict set origin_area $origin 0.0
}
proc origin_of {name cell} {
  foreach {origin pattern} $::origins {
    if {[regexp $pattern $name]} {
      return $origin
    }
  }
  if {[regexp {^sg13g2_tie(hi|lo)} $cell]} {
    return ties
  }
  if {[regexp {^sg13g2_(fill|decap|antenna)} $cell]} {
    return physical
  }
  return synthesized
}
proc um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
set registers {}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL" || $db_inst eq ""} {
    stop "instance [get_full_name $inst] is not in the layout"
  }
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set cell [$master getName]
  if {[string match BLOCK* [$master getType]]} {
    set group macros
    if {$tile_power_w > 0 && $cell eq $::env(TILE)} {
      incr tile_count
    }
  } elseif {[dict exists $clock_cells $name]} {
    if {[is_clock_gate $cell]} {
      set group [expr {[regexp {_copy[0-9]+$} $name] ? "copies" : "gates"}]
    } else {
      set group [expr {[lindex [dict get $clock_cells $name] 1] ? "tree_gated" : "tree_ungated"}]
    }
  } elseif {[dict exists $register_names $name]} {
    set group registers
    lappend registers $inst
  } elseif {[dict exists $enable_cells $name]} {
    set group enable
  } elseif {[regexp $hold_pattern $name]} {
    set group hold
  } else {
    set group logic
  }
  set total [lindex [sta::instance_power $inst $scene] 3]
  dict set power $group [expr {[dict get $power $group] + $total}]
  dict incr count $group
  set cell_area [um2 $master]
  dict set area $group [expr {[dict get $area $group] + $cell_area}]
  if {$group eq "logic"} {
    set origin [origin_of $name $cell]
    dict set origin_power $origin [expr {[dict get $origin_power $origin] + $total}]
    dict incr origin_count $origin
    dict set origin_area $origin [expr {[dict get $origin_area $origin] + $cell_area}]
  }
}

# REGISTER CLOCK PINS
# A register's clock-pin power is what it stops drawing when its clock pin
# is held still while every other pin keeps its activity.
set with_clock 0.0
foreach inst $registers {
  set with_clock [expr {$with_clock + [lindex [sta::instance_power $inst $scene] 3]}]
}
foreach inst $registers {
  set clock_pin [sta::find_pin "[get_full_name $inst]/CLK"]
  if {$clock_pin eq "" || $clock_pin eq "NULL"} {
    stop "register [get_full_name $inst] has no CLK pin"
  }
  set_power_activity -pins $clock_pin -density 0 -duty 0.5
}
set still 0.0
foreach inst $registers {
  set still [expr {$still + [lindex [sta::instance_power $inst $scene] 3]}]
}
set clock_pins_w [expr {$with_clock - $still}]
if {$clock_pins_w < 0} {
  stop "register power rose with the clock pins held still"
}
dict set power registers [expr {[dict get $power registers] - $clock_pins_w}]
dict set power macros [expr {[dict get $power macros] + $tile_count * $tile_power_w}]

# DEPTH
# Cells from the clock port to each register, clock gates counted.
set depths {}
foreach item $clock_pins {
  lassign $item iterm depth
  if {[dict exists $register_names [[$iterm getInst] getName]]} {
    lappend depths $depth
  }
}
if {[llength $depths] == 0} {
  stop "no register is on a clock"
}
set depths [lsort -integer $depths]

# REPORT
proc mw {watts} {
  set value [expr {1000.0 * $watts}]
  return [format "%.3f" [expr {abs($value) < 0.0005 ? 0.0 : $value}]]
}
set clock_network [expr {[dict get $power tree_ungated] + [dict get $power tree_gated] + [dict get $power gates] \
                         + [dict get $power copies] + $clock_pins_w}]
set total [expr {$clock_network + [dict get $power registers] + [dict get $power enable] \
                 + [dict get $power hold] + [dict get $power logic] + [dict get $power macros]}]
set lines {}
lappend lines "power_groups $label [expr {$estimate ? {estimate} : {workload}}]"
lappend lines "total_mw              [mw $total]"
lappend lines "clock_network_mw      [mw $clock_network]"
lappend lines "  tree_ungated_mw     [mw [dict get $power tree_ungated]]"
lappend lines "  tree_gated_mw       [mw [dict get $power tree_gated]]"
lappend lines "  gates_mw            [mw [dict get $power gates]]"
lappend lines "  copies_mw           [mw [dict get $power copies]]"
lappend lines "  register_clocks_mw  [mw $clock_pins_w]"
lappend lines "other_sequential_mw   [mw [dict get $power registers]]"
lappend lines "combinational_mw      [mw [expr {[dict get $power logic] + [dict get $power enable] + [dict get $power hold]}]]"
lappend lines "  enable_trees_mw     [mw [dict get $power enable]]"
lappend lines "  hold_buffers_mw     [mw [dict get $power hold]]"
foreach origin $origin_names {
  lappend lines [format "    %-16s%s" ${origin}_mw [mw [dict get $origin_power $origin]]]
}
lappend lines "macros_mw             [mw [dict get $power macros]]"
lappend lines "tree_buffers          [expr {[dict get $count tree_ungated] + [dict get $count tree_gated]}] ([dict get $count tree_ungated] ahead of the gates)"
lappend lines "clock_gates           [dict get $count gates]"
lappend lines "gate_copies           [dict get $count copies]"
lappend lines "enable_tree_buffers   [dict get $count enable]"
lappend lines "hold_buffers          [dict get $count hold]"
lappend lines "registers             [llength $registers]"
lappend lines "clock_levels          [lindex $depths 0] to [lindex $depths end]"
lappend lines [format "annotated_pins        %d of %d recorded (%.1f %%), %d clock pins left to the timer" \
  $annotated $recorded $share $skipped]
# CELLS BY CLASS
# Count and cell area of each group, and of each origin of the logic.
set cell_area_total 0.0
foreach group $groups {
  set cell_area_total [expr {$cell_area_total + [dict get $area $group]}]
}
lappend lines [format "cells_by_class        %s" "count, area um2"]
foreach group $groups {
  lappend lines [format "  %-20s%7d %12.1f" $group [dict get $count $group] [dict get $area $group]]
  if {$group eq "logic"} {
    foreach origin $origin_names {
      lappend lines [format "    %-18s%7d %12.1f" $origin [dict get $origin_count $origin] [dict get $origin_area $origin]]
    }
  }
}
lappend lines [format "  %-20s%7d %12.1f" all [llength [sta::network_leaf_instances]] $cell_area_total]
if {$tile_count > 0} {
  lappend lines "tiles                 $tile_count at $::env(TILE_POWER_MW) mW each, in macros"
}
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts [format "PASS power/%s: %.3f mW, clock network %.3f mW (%.0f s)" $label [expr {1000.0 * $total}] \
  [expr {1000.0 * $clock_network}] [expr {([clock milliseconds] - $started) / 1000.0}]]
