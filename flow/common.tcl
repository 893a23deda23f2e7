set design  $::env(DESIGN)
set build   $::env(BUILD_DIR)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set started [clock milliseconds]

set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]

# LIBRARIES
proc read_libraries {{corner slow}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  switch $corner {
    slow { read_liberty $::env(STDCELL_LIB) }
    typ  { read_liberty $::env(STDCELL_LIB_TYP) }
    fast { read_liberty $::env(STDCELL_LIB_FAST) }
  }
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

# The tile keeps Metal5 for its grid, and the top routes over nothing higher.
set signal_layers [dict get {raster_tile Metal2-Metal4 palmira_rast Metal2-Metal5} $design]

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# STAGE DATABASES
proc open_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers
}

proc save_stage {} {
  if {[llength [[block] getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $::build/$::stage.odb
  write_def $::build/$::stage.def
}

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

proc is_macro {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {![is_macro $inst]} {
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

# REPORTS
proc report_stage {{placed 0}} {
  if {$placed} {
    estimate_parasitics -placement
  }
  set file $::build/reports/$::stage.txt
  set cells 0
  foreach inst [[block] getInsts] {
    if {![is_macro $inst]} {
      incr cells
    }
  }
  set area [std_cell_area]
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
