set corner  $::env(CORNER)
set design  $::env(DESIGN)
set tile    $::env(TILE)
set report  $::env(REPORT)
set started [clock milliseconds]

proc stop {text} {
  puts "FAIL clock/$::corner: $text"
  exit 1
}

# INPUTS
foreach name {LIBERTY TILE_LIBERTY TOP_CLOCKS TILE_CLOCKS} {
  if {[llength $::env($name)] == 0} {
    stop "$name is empty"
  }
}
set missing {}
foreach file [concat $::env(LIBERTY) $::env(TILE_LIBERTY) $::env(TOP_NETLIST) $::env(TILE_NETLIST) \
                $::env(TOP_SPEF) $::env(TILE_SPEF) $::env(TOP_SDC) $::env(TILE_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}
set aims {}
if {$corner eq $::env(AIM_CORNER)} {
  foreach name {TILE_AIM TOP_AIM SKEW_AIM} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) <= 0} {
      stop "$name is not a positive time: '[expr {[info exists ::env($name)] ? $::env($name) : {}}]'"
    }
  }
  set aims [list tile $::env(TILE_AIM) top $::env(TOP_AIM) skew $::env(SKEW_AIM)]
}

# LOADING
proc read_file_or_stop {command file args} {
  if {[catch {$command {*}$args $file} message]} {
    stop "$file does not read: $message"
  }
}

proc link_or_stop {name} {
  if {[catch {link_design $name} message]} {
    stop "$name does not link: $message"
  }
}

# The constraints of the level give the clocks, the case analysis and the
# derates. The port budgets in them are measured once the tree is marked as
# built, as at sign-off.
proc read_constraints {file} {
  set ::clock_tree_built 1
  if {[catch {with_output_to_variable messages {read_sdc $file}} message]} {
    stop "$file does not read: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $messages]
  if {[llength $unmatched] > 0} {
    stop "$file: [llength $unmatched] constraints match nothing, such as [lindex $unmatched 0]"
  }
  set_propagated_clock [all_clocks]
}

proc tile_instances {} {
  set paths [lmap cell [get_cells -quiet -filter "ref_name == $::tile" *] {get_full_name $cell}]
  if {[llength $paths] == 0} {
    stop "$::design holds no instance of $::tile"
  }
  return $paths
}

# Driver names that the timer found without parasitics.
proc unannotated {} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set names {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S.*)$} $line -> name]} {
      dict set names $name 1
    }
  }
  return $names
}

# TREE WALK
# The walk follows the clock net by net from the port, through buffers,
# inverters, clock gates and any other cell, and ends at a register, a
# macro or a cell without outputs (antenna diodes). Each end keeps the count
# of cells, buffers (inverters included) and clock gates on its way. A clock
# that reaches a flop at a pin other than its clock is not followed on.
proc walk {port} {
  set ends {}
  set tree {}
  set drivers [list $port]
  set front [list [list $port 0 0 0]]
  set seen [dict create [get_full_name $port] 1]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item driver cells buffers gates
      set driver_name [get_full_name $driver]
      foreach load [get_fanout -from $driver -flat -pin_levels 1] {
        set name [get_full_name $load]
        if {$name eq $driver_name || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set cell [get_cells -quiet -of_objects $load]
        if {$cell eq ""} {
          continue
        }
        if {[get_property $cell is_memory]} {
          dict set ends $name [list memory $cells $buffers $gates]
          continue
        }
        if {[get_property $cell is_macro]} {
          dict set ends $name [list macro $cells $buffers $gates]
          continue
        }
        set gate [get_property $cell is_clock_gate]
        if {[get_property $cell is_sequential] && !$gate} {
          set kind [expr {[get_property $load is_register_clock] ? "register" : "data"}]
          dict set ends $name [list $kind $cells $buffers $gates]
          continue
        }
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] == 0} {
          continue
        }
        set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        if {$gate} {
          set role gate
        } elseif {[get_property $cell is_buffer]} {
          set role buffer
        } elseif {[get_property $cell is_inverter]} {
          set role inverter
        } else {
          set role other
        }
        dict set tree [get_full_name $cell] $role
        foreach output $outputs {
          lappend drivers $output
          lappend next [list $output [expr {$cells + 1}] [expr {$buffers + $buffer}] [expr {$gates + $gate}]]
        }
      }
    }
    set front $next
  }
  return [list $ends $tree $drivers]
}

# LATENCY
# The latency of a pin is the midpoint of its early and late arrival for
# the clock's edge that reaches it, as the port budgets measure it. Without
# -waveform the falling edge of a clock is at half its period.
proc latency {pin clock transition} {
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  set period [get_property [get_clocks $clock] period]
  foreach {mark offset} [list ^ 0.0 v [expr {$period / 2.0}]] {
    set pattern "\\([string map {. \\.} $clock] \\$mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$transition eq "rise"} {
      set early $rise_early
      set late $rise_late
    } else {
      set early $fall_early
      set late $fall_late
    }
    if {[string is double -strict $early] && [string is double -strict $late]} {
      set early [expr {$early - $offset}]
      set late [expr {$late - $offset}]
      return [list [expr {($early + $late) / 2.0}] $early $late]
    }
  }
  return {}
}

# {pin {latency early late}} of the edge-triggered registers of the clock,
# with clock gates, SRAMs and tile macros left out.
proc register_latencies {clock} {
  set found {}
  foreach transition {rise fall} {
    foreach pin [all_registers -${transition}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
      }
      set times [latency $pin $clock $transition]
      if {$times eq ""} {
        lappend ::faults "$clock has no arrival at [get_full_name $pin]"
        continue
      }
      dict set found [get_full_name $pin] $times
    }
  }
  return $found
}

proc pin_latency {name clock} {
  set times [latency [get_pins $name] $clock rise]
  if {$times eq ""} {
    lappend ::faults "$clock has no arrival at $name"
    return [list 0.0 0.0 0.0]
  }
  return $times
}

# SUMMARY
proc summary {latencies ends} {
  set count [dict size $latencies]
  if {$count == 0} {
    return {}
  }
  set ranked [lsort -real -index 1 [lmap {pin times} $latencies {list $pin [lindex $times 0] [lindex $times 2]}]]
  set total 0.0
  set late 0.0
  foreach item $ranked {
    set total [expr {$total + [lindex $item 1]}]
    set late [expr {max($late, [lindex $item 2])}]
  }
  set levels {}
  set gates {}
  dict for {pin times} $latencies {
    if {[dict exists $ends $pin]} {
      lappend levels [lindex [dict get $ends $pin] 2]
      lappend gates [lindex [dict get $ends $pin] 3]
    }
  }
  set least [lindex $ranked 0]
  set most [lindex $ranked end]
  return [dict create count $count least [lindex $least 1] least_pin [lindex $least 0] \
            most [lindex $most 1] most_pin [lindex $most 0] mean [expr {$total / $count}] \
            skew [expr {[lindex $most 1] - [lindex $least 1]}] late $late \
            levels_most [tcl::mathfunc::max {*}$levels] levels_least [tcl::mathfunc::min {*}$levels] \
            gates_most [tcl::mathfunc::max {*}$gates] gates_least [tcl::mathfunc::min {*}$gates]]
}

proc summary_lines {label stats} {
  if {[dict size $stats] == 0} {
    return [list [format "%-18s none" $label]]
  }
  set lines {}
  lappend lines [format "%-18s %d" $label [dict get $stats count]]
  lappend lines [format "  latency          least %.3f ns, mean %.3f ns, most %.3f ns" \
                   [dict get $stats least] [dict get $stats mean] [dict get $stats most]]
  lappend lines [format "  skew             %.3f ns (most less least)" [dict get $stats skew]]
  lappend lines [format "  least at         %s" [dict get $stats least_pin]]
  lappend lines [format "  most at          %s" [dict get $stats most_pin]]
  lappend lines [format "  late arrival     %.3f ns at most" [dict get $stats late]]
  lappend lines [format "  buffer levels    most %d, least %d" [dict get $stats levels_most] [dict get $stats levels_least]]
  lappend lines [format "  clock gates      most %d, least %d on the way" [dict get $stats gates_most] [dict get $stats gates_least]]
  return $lines
}

proc tree_line {tree} {
  set counts [dict create buffer 0 inverter 0 gate 0 other 0]
  dict for {cell role} $tree {
    dict incr counts $role
  }
  return [format "%-18s %d buffers, %d inverters, %d clock gates, %d other cells" "clock cells" \
            [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] [dict get $counts other]]
}

proc pin_lines {label names clock ends} {
  set lines {}
  foreach name [lsort -dictionary $names] {
    lassign [pin_latency $name $clock] middle early late
    set levels [lindex [dict get $ends $name] 2]
    lappend lines [format "%-18s %-34s %.3f ns (early %.3f, late %.3f), %d buffer levels" \
                     $label $name $middle $early $late $levels]
  }
  if {[llength $lines] == 0} {
    lappend lines [format "%-18s none" $label]
  }
  return $lines
}

proc ends_of_kind {ends kind} {
  set names {}
  dict for {name end} $ends {
    if {[lindex $end 0] eq $kind} {
      lappend names $name
    }
  }
  return $names
}

# Every register of the clock must be reached by the walk, and every driver
# in the tree must have parasitics.
proc check_tree {view clock latencies ends drivers} {
  set unreached 0
  dict for {pin times} $latencies {
    if {![dict exists $ends $pin] || [lindex [dict get $ends $pin] 0] ne "register"} {
      incr unreached
    }
  }
  if {$unreached > 0} {
    lappend ::faults "$view/$clock: $unreached registers not reached by the walk from the port"
  }
  set stray [ends_of_kind $ends data]
  if {[llength $stray] > 0} {
    lappend ::faults "$view/$clock reaches [llength $stray] data pins of flops, such as [lindex $stray 0]"
  }
  set unannotated [unannotated]
  set bare {}
  foreach driver $drivers {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      lappend bare [get_full_name $driver]
    }
  }
  if {[llength $bare] > 0} {
    lappend ::faults "$view/$clock: [llength $bare] clock drivers without parasitics, such as [lrange $bare 0 4]"
  }
}

proc clock_port {clock} {
  set sources [get_property [get_clocks -quiet $clock] sources]
  if {[llength $sources] != 1} {
    stop "$clock is not defined on exactly one port"
  }
  return [lindex $sources 0]
}

set faults {}
set sections {}
set results {}

# TOP ALONE
# The tile is read here as its timing view, as at the top's sign-off, so
# the top's netlist is linked before the tile's netlist is read.
foreach file [concat $::env(LIBERTY) $::env(TILE_LIBERTY)] {
  read_file_or_stop read_liberty $file
}
read_file_or_stop read_verilog $::env(TOP_NETLIST)
link_or_stop $design
set tiles [tile_instances]
foreach path $tiles {
  if {![get_property [get_cells $path] is_macro]} {
    stop "$path is not linked to the timing view of $tile"
  }
}
read_file_or_stop read_spef $::env(TOP_SPEF)
read_constraints $::env(TOP_SDC)

foreach clock $::env(TOP_CLOCKS) {
  lassign [walk [clock_port $clock]] ends tree drivers
  set latencies [register_latencies $clock]
  check_tree top $clock $latencies $ends $drivers
  set stats [summary $latencies $ends]
  if {[dict size $stats] == 0} {
    lappend faults "top/$clock reaches no register"
  }
  dict set results top $clock $stats
  set lines [list "\[top/$clock $corner\]"]
  lappend lines {*}[summary_lines registers $stats]
  lappend lines {*}[pin_lines "SRAM clock pin" [ends_of_kind $ends memory] $clock $ends]
  lappend lines {*}[pin_lines "tile clock pin" [ends_of_kind $ends macro] $clock $ends]
  lappend lines [tree_line $tree]
  lappend sections [join $lines \n]
}

# TILE ALONE
read_file_or_stop read_verilog $::env(TILE_NETLIST)
link_or_stop $tile
read_file_or_stop read_spef $::env(TILE_SPEF)
read_constraints $::env(TILE_SDC)

foreach clock $::env(TILE_CLOCKS) {
  lassign [walk [clock_port $clock]] ends tree drivers
  set latencies [register_latencies $clock]
  check_tree tile $clock $latencies $ends $drivers
  set stats [summary $latencies $ends]
  if {[dict size $stats] == 0} {
    lappend faults "tile/$clock reaches no register"
  }
  dict set results tile $clock $stats
  set lines [list "\[tile/$clock $corner\]"]
  lappend lines {*}[summary_lines registers $stats]
  lappend lines {*}[pin_lines "SRAM clock pin" [ends_of_kind $ends memory] $clock $ends]
  lappend lines [tree_line $tree]
  lappend sections [join $lines \n]
}

# ACROSS THE HIERARCHY
# The top is linked again, now with every tile instance taking the tile's
# netlist, and each instance reads the tile's parasitics under its path.
link_or_stop $design
foreach path $tiles {
  if {[llength [get_cells -quiet $path/*]] == 0} {
    stop "$path has no cells of its own, so $tile did not link from its netlist"
  }
}
read_file_or_stop read_spef $::env(TOP_SPEF)
foreach path $tiles {
  if {[catch {read_spef -path $path $::env(TILE_SPEF)} message]} {
    stop "$::env(TILE_SPEF) does not read into $path: $message"
  }
}
read_constraints $::env(TOP_SDC)

foreach clock $::env(TOP_CLOCKS) {
  lassign [walk [clock_port $clock]] ends tree drivers
  set latencies [register_latencies $clock]
  check_tree flat $clock $latencies $ends $drivers
  set stats [summary $latencies $ends]
  if {[dict size $stats] == 0} {
    lappend faults "flat/$clock reaches no register"
  }
  dict set results flat $clock $stats
  set lines [list "\[flat/$clock $corner\]"]
  lappend lines {*}[summary_lines "all registers" $stats]
  set own [dict filter $latencies script {pin times} {
    expr {[lsearch -exact $tiles [lindex [split $pin /] 0]] < 0}
  }]
  lappend lines {*}[summary_lines "top registers" [summary $own $ends]]
  if {[dict size $own] == [dict size $latencies]} {
    lappend lines [format "%-18s none" "tile registers"]
  } else {
    foreach path $tiles {
      set inside [dict filter $latencies key $path/*]
      lappend lines {*}[summary_lines "$path registers" [summary $inside $ends]]
    }
  }
  set memories [ends_of_kind $ends memory]
  if {[llength $memories] > 0} {
    set times [lmap name $memories {lindex [pin_latency $name $clock] 0}]
    lappend lines [format "%-18s %d, least %.3f ns, most %.3f ns" "SRAM clock pins" [llength $memories] \
                     [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  } else {
    lappend lines [format "%-18s none" "SRAM clock pins"]
  }
  lappend lines [tree_line $tree]
  lappend sections [join $lines \n]
}

# AIMS
# The tile's aim holds its own tree from the tile's port, and the top's aim
# holds every register of the clock from the top's port, tile registers
# included. The skew aim holds the spread of those registers. SRAM clock
# pins are reported but not held to any.
set verdicts {}
set checks {}
if {[dict size $aims] > 0} {
  foreach clock $::env(TILE_CLOCKS) {
    lappend checks [list tile tile $clock]
  }
  foreach clock $::env(TOP_CLOCKS) {
    lappend checks [list top flat $clock]
  }
  foreach check $checks {
    lassign $check aim view clock
    set limit [dict get $aims $aim]
    set stats [dict get $results $view $clock]
    if {[dict size $stats] == 0} {
      lappend verdicts "FAIL clock/$corner: $aim aim, $clock: no register measured"
      continue
    }
    set most [dict get $stats most]
    set text [format "%s aim, %s: most %.3f ns at %s, aim %.3f ns" $aim $clock $most [dict get $stats most_pin] $limit]
    if {$most > $limit} {
      lappend verdicts "FAIL clock/$corner: $text"
    } else {
      lappend verdicts "PASS clock/$corner: $text"
    }
    if {$aim eq "top"} {
      set skew [dict get $stats skew]
      set limit [dict get $aims skew]
      set text [format "skew aim, %s: %.3f ns from %s to %s, aim %.3f ns" $clock $skew \
        [dict get $stats least_pin] [dict get $stats most_pin] $limit]
      lappend verdicts "[expr {$skew > $limit ? {FAIL} : {PASS}}] clock/$corner: $text"
    }
  }
}
foreach fault $faults {
  lappend verdicts "FAIL clock/$corner: $fault"
}

# REPORT
set header {}
lappend header "corner        $corner"
lappend header "top           $design: $::env(TOP_NETLIST), $::env(TOP_SPEF), $::env(TOP_SDC)"
lappend header "tile          $tile as [join $tiles {, }]: $::env(TILE_NETLIST), $::env(TILE_SPEF), $::env(TILE_SDC)"
lappend header "tile view     [join $::env(TILE_LIBERTY) {, }]"
lappend header "liberty       [join $::env(LIBERTY) {, }]"
lappend header "latency       midpoint of early and late arrival at the clock pin, skew the most less the least"
lappend header "levels        buffers and inverters between the port and the clock pin"
lappend header [format "runtime_s     %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]

set out [open $report w]
puts $out [join $header \n]
foreach section $sections {
  puts $out ""
  puts $out $section
}
if {[llength $verdicts] > 0} {
  puts $out ""
  puts $out [join $verdicts \n]
}
close $out
puts [join $header \n]
foreach section $sections {
  puts ""
  puts $section
}
puts ""

# VERDICT
foreach line $verdicts {
  puts $line
}
if {[lsearch -glob $verdicts FAIL*] >= 0} {
  exit 1
}
if {[dict size $aims] == 0} {
  puts "PASS clock/$corner: every clock measured, no aims at this corner"
}
