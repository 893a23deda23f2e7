source flow/common.tcl
source flow/settings/$level/place_detail.tcl

open_stage 6_scan_stitch

# REPAIR
# repair_design also builds the buffer tree of scan_en and of the other
# nets over the fanout limit.
if {$port_buffer ne ""} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
}
# RESET TREES
# Synthesis and repair leave each reset as chains of small buffers and
# inverters, which in test mode put some flops 5 ns behind the port. The
# cells behind each reset source are taken out, and its pins are joined
# again by trees of clusters, built from the flops up with a buffer at the
# centre of each cluster. Pins that the old cells reached inverted hang on
# a tree of their own behind one inverter. That inverter, and the reset pins
# of hardened blocks, whose own trees take the rest of the reset's share,
# hang on a second strong buffer beside the source, so that the source's
# small cell drives no long wire and a block's pin waits for no cluster of
# flops.
proc reset_cone {net inverted} {
  set cells {}
  set sinks [dict create 0 {} 1 {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set below [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
      set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
      lassign [reset_cone [[$inst findITerm $output] getNet] $below] below_cells below_sinks
      lappend cells $inst {*}$below_cells
      foreach side {0 1} {
        dict lappend sinks $side {*}[dict get $below_sinks $side]
      }
    } else {
      dict lappend sinks $inverted $iterm
    }
  }
  return [list $cells $sinks]
}



# The logic inputs of a reset, and the reset pins that its settings name,
# hang on the strong buffer beside the source too, ahead of every cluster.
# In the top that holds the gate of the status snapshot load and the clear
# of status_ack, which must both settle before any count that the reset
# clears can reach a snapshot flop.
proc early_reset_pin {iterm} {
  if {[[$iterm getMTerm] getName] ni $::reset_pins} {
    return 1
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach pattern $::reset_early_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set reset_sources {}
foreach net [[block] getNets] {
  set driver [driver_pin $net]
  if {$driver eq "" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_tie* $master]} {
    continue
  }
  lassign [reset_cone $net 0] cells sinks
  set resets 0
  foreach iterm [concat [dict get $sinks 0] [dict get $sinks 1]] {
    if {[[$iterm getMTerm] getName] in $reset_pins} {
      incr resets
    }
  }
  if {$resets >= $reset_tree_least} {
    lappend reset_sources $net $cells $sinks
  }
}

set tree_index 0
foreach {root cells sinks} $reset_sources {
  incr tree_index
  set source [[driver_pin $root] getInst]
  set old_nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
  }
  foreach side {0 1} {
    foreach iterm [dict get $sinks $side] {
      $iterm disconnect
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set flops {}
  set blocks {}
  foreach iterm [dict get $sinks 0] {
    if {[is_macro [$iterm getInst]] || [early_reset_pin $iterm]} {
      lappend blocks $iterm
    } else {
      lappend flops $iterm
    }
  }
  lassign [fanout_tree $root $flops reset_tree_$tree_index] added levels
  set inverted [llength [dict get $sinks 1]]
  if {[llength $blocks] > 0 || $inverted > 0} {
    set branch [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $tree_buffers end]] \
      reset_tree_${tree_index}_branch]
    set strong [odb::dbNet_create [block] reset_tree_${tree_index}_branch_net]
    [$branch findITerm A] connect $root
    [$branch findITerm X] connect $strong
    $branch setLocation {*}[centre [list [driver_pin $root]]]
    $branch setPlacementStatus PLACED
    lappend tree_cells $branch
    incr added
  }
  foreach iterm $blocks {
    $iterm connect $strong
  }
  if {$inverted > 0} {
    set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster $reset_tree_inverter] reset_tree_${tree_index}_inverter]
    set net [odb::dbNet_create [block] reset_tree_${tree_index}_inverted]
    [$inverter findITerm A] connect $strong
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[centre [dict get $sinks 1]]
    $inverter setPlacementStatus PLACED
    lappend tree_cells $inverter
    lassign [fanout_tree $net [dict get $sinks 1] reset_tree_${tree_index}_inverted] added_inverted levels_inverted
    incr added [expr {$added_inverted + 1}]
    set levels [expr {max($levels, $levels_inverted + 1)}]
  }
  set repeaters 0
  set tree_nets [list $root]
  foreach net [[block] getNets] {
    if {[string match reset_tree_${tree_index}_* [$net getName]]} {
      lappend tree_nets $net
    }
  }
  set net_index 0
  foreach net $tree_nets {
    incr net_index
    incr repeaters [repeat_far_pins $net reset_tree_${tree_index}_reach_$net_index]
  }
  puts [format "reset tree: %s, %d cells taken out, %d buffers in %d levels and %d repeaters, %d pins inverted" \
    [$source getName] [llength $cells] $added $levels $repeaters $inverted]
}
# PORT REPEATERS
# An output port's buffer stands beside its pin, while the register behind
# it may lie across the block: the top's scan chains end in the west region
# and leave on the north edge. Repair would string small buffers every
# 100 um on such a wire, which cost a chain end 4.4 ns in flat timing
# (top-ad), so each net on the way from the register to the port buffer,
# through the buffers between, gets strong repeaters where it is long.
set port_nets 0
set port_repeaters 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_pin [$bterm getNet]]
  while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      break
    }
    set driver [driver_pin $net]
    if {$driver eq ""} {
      break
    }
    incr port_nets
    set added [repeat_far_pins $net port_reach_$port_nets [list $input]]
    incr port_repeaters $added
  }
}
puts "port repeaters: $port_repeaters on the ways to [llength [[block] getBTerms]] ports; $ways_around chains of this stage led around a macro"

# Output branches that the level's setting names are kept from here on with
# the repeaters, so that repair cannot merge them into functional nets.
if {[info exists kept_branches]} {
  foreach inst [[block] getInsts] {
    if {[string match $kept_branches [$inst getName]]} {
      lappend tree_cells $inst
    }
  }
}

keep_tree_cells
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement

if {$repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
}

# Legalization can move cells far in a full channel, and setup repair takes
# out buffers, so slews and loads are mended once more on the legal places.
# The buffers that this adds on long nets cost time, which a last setup
# repair wins back.
estimate_parasitics -placement
repair_design
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_grid
check_constraints
estimate_parasitics -placement

# REPORTS
set reports $build/reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/7_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/7_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_design_rules.txt
report_power > $reports/7_power.txt

report_stage
hook place_detail

# MERGE CHANNELS
# Cell area over row area between the two SRAMs of each pair.
set banks {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst] && [regexp {^u_merge(\d)\.u_bank([01])\.} [$inst getName] -> index bank]} {
    dict set banks $index $bank [$inst getBBox]
  }
}
set out [open $reports/$stage.txt a]
foreach index [lsort [dict keys $banks]] {
  set top    [dict get $banks $index 1]
  set bottom [dict get $banks $index 0]
  lassign [box_usage [expr {max([$top xMin], [$bottom xMin])}] [$bottom yMax] \
    [expr {min([$top xMax], [$bottom xMax])}] [$top yMin]] cells rows
  puts $out [format "channel_%d    %.1f %% (%.0f of %.0f um2)" $index [expr {100.0 * $cells / $rows}] $cells $rows]
}
close $out

# Static IR drop on the estimated power, fed from the top supply straps.
global_connect
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power $master]
  }
}
foreach net {VDD VSS} {
  report_ir_drop $net $reports/$stage.txt
}
save_stage
