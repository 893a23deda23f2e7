source flow/common.tcl
source flow/settings/$level/route.tcl

set ::clock_tree_built 1
open_stage 10_cts {slow fast}

# DIODES AT BLOCK PINS
# A hardened block's abstract carries no antenna values, so a net across its
# edge can break the rule in the GDS while the check passes. Every input of
# such a block, and every gate that one of its outputs drives, gets a diode
# beside it.
set diode_master [[ord::get_db] findMaster $diode_cell]

proc add_diode {iterm index} {
  set inst [$iterm getInst]
  set diode [odb::dbInst_create [block] $::diode_master diode_block_$index]
  [$diode findITerm A] connect [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  if {[is_macro $inst]} {
    # Just outside the block edge that the pin lies on.
    set margin [dbu 2.0]
    if {$x <= [$box xMin] + $margin} {
      set x [expr {[$box xMin] - [dbu 10.0]}]
    } elseif {$x >= [$box xMax] - $margin} {
      set x [expr {[$box xMax] + [dbu 10.0]}]
    } elseif {$y <= [$box yMin] + $margin} {
      set y [expr {[$box yMin] - [dbu 10.0]}]
    } else {
      set y [expr {[$box yMax] + [dbu 10.0]}]
    }
  }
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
}

set diodes 0
with_kept_nets_open {
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $diode_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        add_diode $iterm [incr diodes]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load ne $iterm && [$load isInputSignal] && ![is_macro [$load getInst]]} {
            add_diode $load [incr diodes]
          }
        }
      }
    }
  }
}
if {$diodes > 0} {
  puts "diodes at block pins: $diodes"
  global_connect
  detailed_placement
}

# GLOBAL ROUTE
# Nets that the level's settings name, by their own names or their drivers',
# go first and are held near their shortest length, where a hook offers
# that.
if {[info exists priority_nets]} {
  hook net_priority
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
# A level whose settings give global_route_options adds them to the route.
set global_options [expr {[info exists global_route_options] ? $global_route_options : {}}]
global_route -congestion_iterations 100 -congestion_report_file $reports/11_congestion.rpt -verbose {*}$global_options

# REPAIR ON THE ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_all $case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental

# A level whose settings ask for it routes every net once more on the
# repaired netlist, where the incremental update left the repair's new
# nets over capacity.
if {[info exists reroute_after_repair] && $reroute_after_repair} {
  global_route -congestion_iterations 100 -congestion_report_file $reports/11_congestion.rpt -verbose {*}$global_options
}

# ANTENNAS
with_kept_nets_open {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
}
check_antennas -report_file $reports/11_antennas.txt

check_placement -verbose
check_macros
check_grid
check_constraints
estimate_parasitics -global_routing

# REPORTS
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/11_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/11_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_design_rules.txt

report_stage
save_stage
