set design  $::env(DESIGN)
# The level names the build's settings: the module's name in the 140 MHz
# grade, the module's name with _160 in the 160 MHz grade.
set level   [expr {[info exists ::env(LEVEL_NAME)] ? $::env(LEVEL_NAME) : $design}]
set build   $::env(BUILD_DIR)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set started [clock milliseconds]

set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]

# LIBRARIES
# With more than one corner, each library is read for its own corner, so
# that setup and hold repair see the slow and the fast cells at once.
set stdcell_libs [dict create slow $::env(STDCELL_LIB) typ $::env(STDCELL_LIB_TYP) fast $::env(STDCELL_LIB_FAST)]

proc macro_libs {corner} {
  set name [dict get {slow MACRO_LIBS typ MACRO_LIBS_TYP fast MACRO_LIBS_FAST} $corner]
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc read_libraries {{corners slow}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$options [dict get $::stdcell_libs $corner]
    foreach lib [macro_libs $corner] {
      read_liberty {*}$options $lib
    }
  }
}

# The tile keeps Metal5 for its grid, and the top routes over nothing higher.
set signal_layers [dict get {raster_tile Metal2-Metal4 palmira_rast Metal2-Metal5} $design]

# A constraint whose object list matches nothing is only a warning of the
# timer, so the warnings are read back and stop the stage.
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::env(SDC_FILE)
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "constraints: [llength $unmatched] warnings of objects that match nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  reserve_port_hold
  reserve_input_hold
  reserve_macro_hold
}

# MACRO HOLD RESERVE
# Repair works to a small hold margin everywhere, and to a larger one at the
# clock pins that the stage's setting macro_hold_reserve names, as a list of
# pin pattern and hold uncertainty in ns. That uncertainty replaces the
# clock's at those pins, so only the paths captured there are padded further.
# The sign-off runs read the constraints as they are.
proc reserve_macro_hold {} {
  if {!$::clock_tree_built || ![info exists ::macro_hold_reserve]} {
    return
  }
  foreach {patterns uncertainty} $::macro_hold_reserve {
    set pins [get_pins -quiet $patterns]
    if {[llength $pins] == 0} {
      error "constraints: no clock pin for the macro hold reserve"
    }
    set_clock_uncertainty -hold $uncertainty $pins
    puts [format "macro hold reserve: %.3f ns of hold uncertainty at %d clock pins" $uncertainty [llength $pins]]
  }
}

# PORT HOLD RESERVE
# The port budgets count from the mean clock arrival at the registers. The
# top's stages see the tiles as timing views, so their mean takes in the
# top's registers alone, while in flat timing the tiles' registers, which
# the tree clocks later, count too. The output ports that a stage's setting
# port_hold_reserve names, as a list of clock, ports and reserve in ns, are
# therefore repaired to that much more hold than the constraints ask; the
# sign-off runs read the constraints as they are.
proc reserve_port_hold {} {
  if {!$::clock_tree_built || ![info exists ::port_hold_reserve]} {
    return
  }
  source $::env(SDC_READ_DIR)/sdc.tcl
  foreach {clock patterns reserve} $::port_hold_reserve {
    set outputs [get_ports -quiet $patterns]
    if {[llength $outputs] == 0} {
      error "constraints: no output port for the hold reserve on $clock"
    }
    # A minimum output delay below zero asks for hold beyond the clock edge.
    set_output_delay {*}[at_mean_arrival $clock] -min [expr {-$reserve}] $outputs
    puts [format "port hold reserve: %.3f ns on %d outputs of %s" $reserve [llength $outputs] $clock]
  }
}

# INPUT HOLD RESERVE
# The inputs that a stage's setting input_hold_reserve names, as a list of
# clock, ports and reserve in ns, are repaired to that much more hold than
# the constraints ask, for a source register that the level above clocks
# ahead of this level's mean arrival; the sign-off runs read the
# constraints as they are.
proc reserve_input_hold {} {
  if {!$::clock_tree_built || ![info exists ::input_hold_reserve]} {
    return
  }
  source $::env(SDC_READ_DIR)/sdc.tcl
  foreach {clock patterns reserve} $::input_hold_reserve {
    set inputs [get_ports -quiet $patterns]
    if {[llength $inputs] == 0} {
      error "constraints: no input port for the hold reserve on $clock"
    }
    # A minimum input delay below zero has the data change before the edge.
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$reserve}] $inputs
    puts [format "input hold reserve: %.3f ns on %d inputs of %s" $reserve [llength $inputs] $clock]
  }
}

# STAGE DATABASES
# A stage behind the clock tree sets ::clock_tree_built before it opens its
# input, so that the port budgets of the constraints count from the mean
# clock arrival at the registers.
set clock_tree_built 0

proc open_stage {name {corners slow}} {
  read_libraries $corners
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers
}

proc save_stage {} {
  if {[llength [[block] getGlobalConnects]] > 0} {
    global_connect
    check_supply_pins
  }
  write_db $::build/$::stage.odb
  write_def $::build/$::stage.def
  write_verilog $::build/$::stage.v
}

# HOOKS
# A hook holds what only one place-and-route tool offers, such as a report
# of its own. The stage runs on without it where no such file exists.
proc hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
  }
}

# EXTRACTED WIRES
# The routed wires are extracted and handed to the timer through a SPEF
# file. A hook may hand them over directly.
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
}
hook extraction

# HOLD REPAIR
# Options of the hold repair that a hook may add, such as padding only the
# ends that miss the margin.
set hold_repair_options {}
hook hold_repair

# QUERIES
proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# CLUSTERS
# Pins are split in halves across the longer side of their box until each
# part holds at most limit pins, for clock gate copies and reset trees. With
# a span in um, a part whose box is wider and taller than that together is
# split further.
proc clusters {iterms limit {span 0}} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set wide [expr {$span > 0 && [llength $iterms] > 1 && $width + $height > [dbu $span]}]
  if {[llength $iterms] <= $limit && !$wide} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  if {[llength $iterms] <= $limit} {
    set half [expr {([llength $sorted] + 1) / 2}]
  } else {
    set half [expr {int(ceil([llength $sorted] / double($limit)) / 2) * $limit}]
    if {$half == 0} {
      set half $limit
    }
  }
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
            [clusters [lrange $sorted $half end] $limit $span]]
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

# FANOUT TREES
# A wide net is rebuilt as a tree of clusters from its pins up, with a
# buffer at the centre of each cluster, stronger towards the root, from the
# given list of buffers or else from tree_buffers. Repair would size such a
# tree down to the func-mode slack, in which test-mode paths are not timed,
# so its cells keep their sizes. Its nets stay open to antenna diodes and
# repair.
set tree_fanout  8
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_reach   500.0   ;# um from a driver to a pin before a repeater
set tree_cells   {}
set ways_around  0   ;# repeater chains led around a macro

proc keep_tree_cells {} {
  foreach inst $::tree_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  set ::tree_cells {}
}

# Diodes may join a kept net: its hold is lifted while the script runs.
proc with_kept_nets_open {script} {
  set kept {}
  foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  uplevel 1 $script
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

proc fanout_tree {root sinks name {buffers {}}} {
  if {[llength $buffers] == 0} {
    set buffers $::tree_buffers
  }
  set level 0
  set added 0
  while {[llength $sinks] > $::tree_fanout} {
    incr level
    set inputs {}
    set master [[ord::get_db] findMaster [lindex $buffers [expr {min($level, [llength $buffers]) - 1}]]]
    foreach cluster [clusters $sinks $::tree_fanout] {
      incr added
      set buffer [odb::dbInst_create [block] $master "${name}_$added"]
      set net [odb::dbNet_create [block] "${name}_${added}_net"]
      [$buffer findITerm X] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      $buffer setLocation {*}[centre $cluster]
      $buffer setPlacementStatus PLACED
      lappend ::tree_cells $buffer
      lappend inputs [$buffer findITerm A]
    }
    set sinks $inputs
  }
  # A strong buffer beside the source drives the top of the tree, so that a
  # small driver sees one short wire.
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $buffers end]] "${name}_root"]
  set net [odb::dbNet_create [block] "${name}_root_net"]
  [$buffer findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  $buffer setLocation {*}[centre [list [driver_pin $root]]]
  $buffer setPlacementStatus PLACED
  lappend ::tree_cells $buffer
  incr added
  return [list $added [expr {$level + 1}]]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A pin farther than the reach from its driver gets a chain of strong
# repeaters on the way to it, since repair would string small buffers every
# 100 um there. The way is the straight line where that crosses no macro.
# Otherwise it is the shortest way of three straight legs, across, along
# and across again, whose middle leg runs 10 um beside a macro's edge or on
# the line of either end, and which crosses no macro: a repeater that the
# legalizer pushed to the far side of a macro would leave the router a wire
# around it. With a list of pins, only those are reached.
proc macro_boxes_dbu {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether the straight line crosses a macro, sampled every 5 um.
proc line_is_clear {x0 y0 x1 y1 boxes} {
  set samples [expr {max(1, int(hypot($x1 - $x0, $y1 - $y0) / [dbu 5.0]))}]
  for {set sample 0} {$sample <= $samples} {incr sample} {
    set x [expr {$x0 + ($x1 - $x0) * $sample / double($samples)}]
    set y [expr {$y0 + ($y1 - $y0) * $sample / double($samples)}]
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        return 0
      }
    }
  }
  return 1
}

# Whether a way of upright and level legs crosses a macro.
proc legs_are_clear {points boxes} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    foreach box $boxes {
      lassign $box left bottom right top
      if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
        return 0
      }
    }
  }
  return 1
}

proc way_length {way} {
  set total 0.0
  foreach {x0 y0} [lrange $way 0 end-2] {x1 y1} [lrange $way 2 end] {
    set total [expr {$total + hypot($x1 - $x0, $y1 - $y0)}]
  }
  return $total
}

proc repeater_way {from_x from_y to_x to_y} {
  set straight [list $from_x $from_y $to_x $to_y]
  set boxes [macro_boxes_dbu]
  if {[llength $boxes] == 0 || [line_is_clear {*}$straight $boxes]} {
    return $straight
  }
  set side [dbu 10.0]
  set xs [list $from_x $to_x]
  set ys [list $from_y $to_y]
  foreach box $boxes {
    lassign $box left bottom right top
    lappend xs [expr {$left - $side}] [expr {$right + $side}]
    lappend ys [expr {$bottom - $side}] [expr {$top + $side}]
  }
  set best ""
  set best_length 1e18
  foreach y $ys {
    set way [list $from_x $from_y $from_x $y $to_x $y $to_x $to_y]
    if {[way_length $way] < $best_length && [legs_are_clear $way $boxes]} {
      set best $way
      set best_length [way_length $way]
    }
  }
  foreach x $xs {
    set way [list $from_x $from_y $x $from_y $x $to_y $to_x $to_y]
    if {[way_length $way] < $best_length && [legs_are_clear $way $boxes]} {
      set best $way
      set best_length [way_length $way]
    }
  }
  return [expr {$best eq "" ? $straight : $best}]
}

# The point at a share of the way's length.
proc way_point {way share} {
  set left [expr {$share * [way_length $way]}]
  foreach {x0 y0} [lrange $way 0 end-2] {x1 y1} [lrange $way 2 end] {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {$length == 0} {
      continue
    }
    if {$left <= $length} {
      set part [expr {$left / $length}]
      return [list [expr {int($x0 + ($x1 - $x0) * $part)}] [expr {int($y0 + ($y1 - $y0) * $part)}]]
    }
    set left [expr {$left - $length}]
  }
  return [lrange $way end-1 end]
}

proc repeat_far_pins {net name {only {}}} {
  set driver [driver_pin $net]
  lassign [$driver getAvgXY] found from_x from_y
  set reach [dbu $::tree_reach]
  set master [[ord::get_db] findMaster [lindex $::tree_buffers end]]
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[llength $only] > 0 && $iterm ni $only} {
      continue
    }
    lassign [$iterm getAvgXY] found to_x to_y
    set steps [expr {int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / double($reach)))}]
    if {$steps < 2} {
      continue
    }
    # A way around a macro is longer, and gets its repeaters by its length.
    set way [repeater_way $from_x $from_y $to_x $to_y]
    if {[llength $way] > 4} {
      set steps [expr {int(ceil([way_length $way] / double($reach)))}]
      incr ::ways_around
    }
    set upstream $net
    for {set step 1} {$step < $steps} {incr step} {
      incr added
      set repeater [odb::dbInst_create [block] $master "${name}_repeater_$added"]
      [$repeater findITerm A] connect $upstream
      set upstream [odb::dbNet_create [block] "${name}_repeater_${added}_net"]
      [$repeater findITerm X] connect $upstream
      if {[llength $way] == 4} {
        $repeater setLocation [expr {int($from_x + ($to_x - $from_x) * $step / double($steps))}] \
          [expr {int($from_y + ($to_y - $from_y) * $step / double($steps))}]
      } else {
        $repeater setLocation {*}[way_point $way [expr {$step / double($steps)}]]
      }
      $repeater setPlacementStatus PLACED
      lappend ::tree_cells $repeater
    }
    $iterm disconnect
    $iterm connect $upstream
  }
  return $added
}

proc is_macro {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Markers in a router check report, one violation header each. A report
# with text but no header is not understood, and stops the stage.
proc route_violations {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "route: no violation count in $file"
  }
  return $count
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {![is_macro $inst] && ![is_filler $inst]} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc row_area {} {
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

# Standard-cell area whose centres lie in a box, and the row area in it, in
# um2. The box is in database units.
proc box_usage {x0 y0 x1 y1} {
  set cells 0.0
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + [microns [$box dx]] * [microns [$box dy]]}]
    }
  }
  set rows 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set rows [expr {$rows + [microns $dx] * [microns $dy]}]
    }
  }
  return [list $cells $rows]
}

# REPAIR OF CONSTANT NETS
# The timer gives no slew to a net that case analysis holds constant, such
# as the scan enable, while the sign-off command holds every net to the
# limit. The case analysis of those ports is therefore lifted while the
# nets are repaired.
proc repair_design_all {ports args} {
  foreach {port value} $ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  foreach {port value} $ports {
    set_case_analysis $value [get_ports $port]
  }
}

# REPORTS
# Spare cells carry the name prefix that the spare stage keeps in the
# block's property spare_prefix. They are counted apart, and the
# utilization is that of the design's own cells.
proc spare_prefix {} {
  set property [odb::dbStringProperty_find [block] spare_prefix]
  return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

proc report_stage {{placed 0}} {
  if {$placed} {
    estimate_parasitics -placement
  }
  set file $::build/reports/$::stage.txt
  set prefix [spare_prefix]
  set cells 0
  set spares 0
  set spare_area 0.0
  foreach inst [[block] getInsts] {
    if {[is_macro $inst] || [is_filler $inst]} {
      continue
    }
    if {$prefix ne "" && [string match $prefix* [$inst getName]]} {
      incr spares
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    } else {
      incr cells
    }
  }
  set area [expr {[std_cell_area] - $spare_area}]
  set rows [row_area]
  set die [[block] getDieArea]
  set lines {}
  lappend lines [format "stage        %s" $::stage]
  lappend lines [format "die_um       %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
  lappend lines [format "cells        %d" $cells]
  lappend lines [format "cell_area    %.0f" $area]
  if {$rows > 0} {
    lappend lines [format "utilization  %.1f %%" [expr {100.0 * $area / $rows}]]
  }
  if {$spares > 0} {
    lappend lines [format "spare_cells  %d" $spares]
    lappend lines [format "spare_area   %.0f (%.2f %% of the rows)" $spare_area [expr {100.0 * $spare_area / $rows}]]
  }
  if {[llength [all_clocks]] > 0} {
    lappend lines [format "setup_slack  %.3f" [sta::worst_slack -max]]
    lappend lines [format "setup_tns    %.3f" [sta::total_negative_slack -max]]
    lappend lines [format "hold_slack   %.3f" [sta::worst_slack -min]]
    lappend lines [format "hold_tns     %.3f" [sta::total_negative_slack -min]]
  }
  set scan_enable [[block] findBTerm scan_en]
  if {$scan_enable ne "NULL"} {
    lappend lines [format "scan_en_pins %d" [llength [[$scan_enable getNet] getITerms]]]
  }
  lappend lines [format "runtime_s    %.0f" [expr {([clock milliseconds] - $::started) / 1000.0}]]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# Worst static drop of a supply net, in percent of the slow corner's supply.
set supply_volts 1.08

proc report_ir_drop {net file} {
  set voltages $::build/reports/${::stage}_ir_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
  set supply [expr {$net eq "VSS" ? 0.0 : $::supply_volts}]
  set worst 0.0
  set in [open $voltages]
  gets $in
  while {[gets $in line] >= 0} {
    set volts [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($volts - $supply))}]
  }
  close $in
  set out [open $file a]
  puts $out [format "ir_drop_%-4s %.2f %% (%.1f mV)" $net [expr {100.0 * $worst / $::supply_volts}] \
    [expr {1000.0 * $worst}]]
  close $out
}

# CHECKS
# Unconstrained endpoints, unclocked registers, loops and clocks without a
# master stop the stage. An input port that drives nothing is left out,
# because the timer lists an unread input as an endpoint once its delay
# counts from a register of the tree, and so is the clock pin of a spare
# flop, which its tie cell holds low.
proc unread_input {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

proc check_constraints {} {
  with_output_to_variable report {
    check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock -verbose
  }
  set prefix [spare_prefix]
  set kept {}
  set unread 0
  set spare_clocks 0
  set listing ""
  foreach line [split $report \n] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing endpoints
      continue
    }
    if {$prefix ne "" && [regexp {unclocked register/latch pins} $line]} {
      set listing unclocked
      continue
    }
    if {$listing ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {$listing eq "endpoints" && [unread_input $name]} {
        incr unread
      } elseif {$listing eq "unclocked" && [string match $prefix* $name]} {
        incr spare_clocks
      } elseif {$listing eq "unclocked"} {
        lappend kept "  $name is unclocked"
      } else {
        lappend kept "  $name"
      }
      continue
    }
    set listing ""
    # Two tile inputs fed by registers of equal logic are timed one by one
    # in the tile's view, and the timer only notes it.
    if {[regexp {STA-3792} $line]} {
      puts $line
      continue
    }
    if {[string trim $line] ne ""} {
      lappend kept $line
    }
  }
  if {[llength $kept] > 0} {
    puts [join $kept \n]
    error "constraints: check_setup found gaps"
  }
  puts "constraints: every endpoint is constrained and every register clocked ($unread unread inputs,\
    $spare_clocks spare clock pins tied low)"
}

# Every macro must be placed and fixed, lie inside the core and overlap no
# other macro.
proc check_macros {} {
  set core [[block] getCoreArea]
  set placed {}
  set faults {}
  foreach inst [[block] getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches out of the core"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name $box
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $placed] / 2}] placed inside the core without overlap"
}

# Every supply pin of every instance must sit on a net once the grid has
# set up its connections.
proc check_supply_pins {} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "supply: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
  }
}

# The grid of each supply net must be one piece. Before the cells are
# legal only the grid itself is judged.
proc check_grid {{floorplan 0}} {
  foreach net {VDD VSS} {
    set options [expr {$floorplan ? "-floorplanning" : ""}]
    if {![check_power_grid -net $net {*}$options]} {
      error "supply: the $net grid is not in one piece"
    }
  }
}

# PIN LISTS
# A committed list of a LEF's pins, as scripts/lef_pin_list.py writes it:
# the die size and each signal pin's layer and rectangle.
proc read_pin_list {path} {
  set pins {}
  set name ""
  set use ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    switch -- [lindex $words 0] {
      SIZE {
        if {$name eq ""} {
          set size [list [lindex $words 1] [lindex $words 3]]
        }
      }
      PIN {
        set name [lindex $words 1]
        set use ""
        set layer ""
        set rects {}
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        lappend rects [list $layer {*}[lrange $words 1 4]]
      }
      END {
        if {$name ne "" && [lindex $words 1] eq $name} {
          if {$use eq "SIGNAL"} {
            if {[llength $rects] != 1} {
              close $file
              error "pins: pin list $path: $name has [llength $rects] rectangles, not one"
            }
            dict set pins $name [lindex $rects 0]
          }
          set name ""
        }
      }
    }
  }
  close $file
  if {![info exists size] || [dict size $pins] == 0} {
    error "pins: pin list $path: no size or no signal pins read"
  }
  return [list $size $pins]
}

# SCAN CHAINS
# Each chain is followed from its input port through buffers, scan inputs
# and tile chains, and must reach its own output port. The settings' list
# of chains is read by the scan stages.
# The loads that a net reaches through buffers, delay cells and pairs of
# inverters, which repair may have put on a chain, and the ports on the way.
# Repair can take a delay cell as a slew buffer on a flop's output.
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
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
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

proc write_chain_trace {file} {
  set trace [open $file w]
  foreach chain $::scan_chains {
    set net [[[block] findBTerm [dict get $chain in]] getNet]
    set flops 0
    set tiles {}
    while {1} {
      lassign [reached $net] loads ports
      set next ""
      foreach iterm $loads {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} {
          set next [[$inst findITerm Q] getNet]
          incr flops
          break
        }
        if {[dict exists $chain through] && [$inst getName] eq [lindex [dict get $chain through] 0]
            && $pin eq [lindex [dict get $chain through] 1]} {
          set next [[$inst findITerm [lindex [dict get $chain through] 2]] getNet]
          lappend tiles [$inst getName]/$pin
          break
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    if {[lsearch -exact $ports [dict get $chain out]] < 0} {
      error "scan: chain from [dict get $chain in] does not reach [dict get $chain out]"
    }
    puts $trace [format "%-14s %-15s %5d flops  %s" [dict get $chain in] [dict get $chain out] $flops $tiles]
  }
  close $trace
}
