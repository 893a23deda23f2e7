set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "unnamed"}]

proc stop {reason} {
  puts "FAIL path-classes/$::label: $reason"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

# INPUTS
foreach name {LEFS LIBERTY SDC_FILE REPORT} {
  if {[setting $name] eq ""} {
    stop "$name is not set"
  }
}
set database [setting DATABASE]
set netlist [setting NETLIST]
set spef [setting SPEF]
if {($database eq "") == ($netlist eq "")} {
  stop "set exactly one of DATABASE and NETLIST"
}
if {$netlist ne "" && [setting DESIGN] eq ""} {
  stop "NETLIST needs DESIGN"
}
if {$netlist ne "" && $spef eq ""} {
  stop "a netlist has no placement, so it needs SPEF"
}
set top_count [setting TOP_N 12]
if {![string is integer -strict $top_count] || $top_count < 1} {
  stop "TOP_N is not a positive count: $top_count"
}
set missing {}
foreach file [concat $::env(LEFS) $::env(LIBERTY) $database $netlist $spef $::env(SDC_FILE)] {
  if {![file isfile $file] || ![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}

# LIBRARIES AND LAYOUT
foreach file $::env(LEFS) {
  if {[catch {read_lef $file} message]} {
    stop "$file does not read: $message"
  }
}
foreach file $::env(LIBERTY) {
  if {[catch {read_liberty $file} message]} {
    stop "$file does not read: $message"
  }
}
if {$database ne ""} {
  set layout $database
  if {[catch {read_def $database} message]} {
    stop "$database does not read: $message"
  }
} else {
  set layout $netlist
  if {[catch {read_verilog $netlist; link_design $::env(DESIGN)} message]} {
    stop "$netlist does not link: $message"
  }
}
if {[llength [get_cells -quiet *]] == 0} {
  stop "$layout holds no instances"
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read ahead of the SDC because the port budgets count from the
# mean clock arrival, which the SDC measures as it is read.
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "$spef does not read: $message"
  }
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  set unannotated 0
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  set parasitics "$spef ($unannotated drivers unannotated)"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  stop "$::env(SDC_FILE) does not read: $message"
}

# CLOCKS
# A placed layout has no clock tree yet, and propagating its clock through one
# net to thousands of sinks gives latencies of many ns. Such a layout is
# timed with ideal clocks, which is taken to be the case when a clock source
# drives more than 32 pins directly.
set largest 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net ne ""} {
      set largest [expr {max($largest, [llength [get_pins -quiet -of_objects $net]])}]
    }
  }
}
if {$largest > 32} {
  unset_propagated_clock [all_clocks]
  set clocking "ideal (no clock tree, $largest pins on one clock net)"
} else {
  set_propagated_clock [all_clocks]
  set clocking "propagated"
}
if {$spef eq ""} {
  # Without layer RC the estimate gives wires no delay at all.
  set platform [setting PLATFORM_DIR [file dirname [file dirname [lindex $::env(LEFS) 0]]]]
  if {![file readable $platform/setRC.tcl]} {
    stop "no setRC.tcl in $platform for the wire estimate"
  }
  if {[catch {source $platform/setRC.tcl; estimate_parasitics -placement} message]} {
    stop "wires cannot be estimated: $message"
  }
  set parasitics "estimated from the placement"
}

# WORST ENDPOINTS
proc unit {pin} {
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
    return $name
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  set first [string range $instance 0 [expr {[string first . $instance] - 1}]]
  if {$first eq ""} {
    return top
  }
  return $first
}

set paths [find_timing_paths -path_delay max -group_path_count 5000 \
  -endpoint_path_count 1 -sort_by_slack]
set worst {}
set timed 0
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  incr timed
  set class [list [unit [get_property $path startpoint]] [unit [get_property $path endpoint]]]
  if {![dict exists $worst $class] || $slack < [get_property [dict get $worst $class] slack]} {
    dict set worst $class $path
  }
}
if {$timed == 0} {
  stop "no timed paths"
}
set classes [lsort -real -index 1 [lmap {class path} $worst {list $class [get_property $path slack] $path}]]
set shown [lrange $classes 0 [expr {$top_count - 1}]]

# PATH FIGURES
# Clock times come from the path's own report, which gives the launch and
# capture edges beside the clock network delay at each register.
proc clock_times {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    set from [list -from $start]
  } else {
    set from [list -through $start]
  }
  with_output_to_variable text {
    report_checks -path_delay max -format full -digits 6 {*}$from -to $end
  }
  set edges {}
  set arrivals {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+(\S+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
    } elseif {[regexp {^\s*\S+\s+(\S+)\s+clock network delay} $line -> time]} {
      lappend arrivals $time
    }
  }
  return [list $edges $arrivals]
}

proc is_load {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "output"}]
  }
  return [expr {[get_property $pin direction] eq "input"}]
}

proc figures {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set points [get_property $path points]
  set arrival [get_property $path arrival]
  set from_port [get_property $start is_port]
  set to_port [get_property $end is_port]
  lassign [clock_times $path] edges arrivals

  # A port start has no launch clock pin, so its data path begins at the port.
  if {$from_port || [llength $arrivals] < 1} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [lindex $arrivals 0]
  }
  set skew 0.0
  if {!$from_port && !$to_port && [llength $edges] == 2 && [llength $arrivals] == 2} {
    set skew [expr {([lindex $arrivals 1] - [lindex $edges 1]) - ([lindex $arrivals 0] - [lindex $edges 0])}]
  }

  set outer {}
  if {!$from_port} {
    lappend outer [get_full_name [get_cells -of_objects $start]]
  }
  if {!$to_port} {
    lappend outer [get_full_name [get_cells -of_objects $end]]
  }
  set cells {}
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[is_load $pin]} {
      if {$previous ne ""} {
        set wire [expr {$wire + $time - $previous}]
      }
    } elseif {![get_property $pin is_port]} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ni $outer} {
        dict set cells $cell 1
      }
    }
    set previous $time
  }
  set span [expr {$arrival - $launch}]
  set share [expr {$span > 0 ? 100.0 * $wire / $span : 0.0}]
  return [list [dict size $cells] $share $skew]
}

# TABLE
set lines {}
lappend lines "Path classes: $label (setup, slow corner)"
lappend lines "Layout:      $layout"
lappend lines "Parasitics:  $parasitics"
lappend lines "Constraints: $::env(SDC_FILE)"
lappend lines "Clocks:      $clocking"
lappend lines "Worst [llength $shown] of [dict size $worst] classes from $timed paths"
lappend lines ""
set format "%-18s %-18s %9s %6s %7s %8s  %s"
lappend lines [format $format "Start unit" "End unit" "Slack ns" "Depth" "Wire %" "Skew ns" "Worst endpoint"]
lappend lines [string repeat - 100]
foreach entry $shown {
  lassign $entry class slack path
  lassign [figures $path] depth share skew
  lappend lines [format $format [lindex $class 0] [lindex $class 1] \
    [format %.3f $slack] $depth [format %.1f $share] [format %.3f $skew] \
    [get_full_name [get_property $path endpoint]]]
}
lappend lines ""
lappend lines "PASS path-classes/$label: [llength $shown] classes from $timed paths"

set text [join $lines \n]
if {[catch {
  set channel [open $::env(REPORT) w]
  puts $channel $text
  close $channel
} message]} {
  stop "cannot write $::env(REPORT): $message"
}
puts $text
