set run     $::env(RUN)
set design  $::env(DESIGN)
set tile    $::env(TILE)
set report  $::env(REPORT)
set started [clock milliseconds]

proc stop {text} {
  puts "FAIL flat/$::run: $text"
  exit 1
}

# INPUTS
if {[llength $::env(LIBERTY)] == 0} {
  stop "no Liberty given"
}
set netlists [list $::env(TOP_NETLIST) $::env(TILE_NETLIST)]
set missing {}
foreach file [concat $::env(LIBERTY) $netlists $::env(TOP_SPEF) $::env(TILE_SPEF) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}

# LIBRARIES AND NETLISTS
foreach file $::env(LIBERTY) {
  if {[catch {read_liberty $file} message]} {
    stop "$file does not read: $message"
  }
}
foreach file $netlists {
  if {[catch {read_verilog $file} message]} {
    stop "$file does not read: $message"
  }
}

# ANNOTATION
# The timer also lists drivers whose net reaches no load (unread input
# ports, unused SRAM read data, dangling buffers). Those need no parasitics
# and are only counted. A name that cannot be looked up counts as loaded.
proc has_load {name} {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    return 1
  }
  return [expr {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1}]
}

# Loaded drivers without parasitics, and the number of unloaded ones.
proc unannotated_drivers {} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set loaded {}
  set unloaded 0
  set partial 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> heading]} {
      set partial [expr {$heading ne ""}]
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    if {$partial || [has_load $name]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  return [list $loaded $unloaded]
}

# TILE ALONE
# A net at a tile port takes parasitics from the top's file and from the
# tile's, and the timer sums them, so an entry missing from either file
# goes unseen in the flat design. The tile's file is therefore first read
# against the tile alone.
if {[catch {link_design $tile} message]} {
  stop "$tile does not link: $message"
}
if {[catch {read_spef $::env(TILE_SPEF)} message]} {
  stop "$::env(TILE_SPEF) does not read: $message"
}
lassign [unannotated_drivers] tile_unannotated tile_unloaded

# FLAT DESIGN
if {[catch {link_design $design} message]} {
  stop "$design does not link: $message"
}

# Every instance of the tile must be linked to its netlist, not left as a
# black box.
set tiles [lmap cell [get_cells -quiet -filter "ref_name == $tile" *] {get_full_name $cell}]
if {[llength $tiles] == 0} {
  stop "$design holds no instance of $tile"
}
foreach path $tiles {
  if {[llength [get_cells -quiet $path/*]] == 0} {
    stop "$path has no cells of its own, so $tile did not link from its netlist"
  }
}

if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop "$::env(TOP_SPEF) does not read: $message"
}
foreach path $tiles {
  if {[catch {read_spef -path $path $::env(TILE_SPEF)} message]} {
    stop "$::env(TILE_SPEF) does not read into $path: $message"
  }
}
lassign [unannotated_drivers] unannotated unloaded

# TILE BOUNDARY
# The top's side of each net at a tile port is looked up in the top's file
# itself, for the reason above. A net that meets no pin of the top's own
# has no wire there and is left out.
proc spef_nets {file} {
  set in [open $file]
  set names {}
  set nets {}
  while {[gets $in line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set nets [string map {\\ {}} $name] 1
    }
  }
  close $in
  return $nets
}

set top_nets [spef_nets $::env(TOP_SPEF)]
set boundary {}
foreach path $tiles {
  foreach pin [get_pins $path/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set own 0
    foreach other [get_pins -quiet -of_objects $net] {
      if {![get_property $other is_hierarchical]} {
        incr own
      }
    }
    set name [get_full_name $net]
    if {$own > 0 && ![dict exists $top_nets $name]} {
      lappend boundary "$name ([get_full_name $pin])"
    }
  }
}

# NETS WITH TWO DRIVERS
# A net that shares its name with a port it does not drive is joined to
# that port when the netlist is read, and then has two drivers.
set fought {}
foreach net [get_nets -hierarchical *] {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} {
      lappend drivers [get_full_name $pin]
    }
  }
  if {[llength $drivers] > 1} {
    lappend fought "[get_full_name $net] ([join $drivers {, }])"
  }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the constraints
# measure once the tree is marked as built. In the flat design the mean
# takes in the registers of the tiles too.
set ::clock_tree_built 1
if {[catch {with_output_to_variable messages {read_sdc $::env(SDC_FILE)}} message]} {
  stop "$::env(SDC_FILE) does not read: $message"
}
puts -nonewline $messages
set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $messages]
if {[llength $unmatched] > 0} {
  stop "[llength $unmatched] constraints match nothing, such as [lindex $unmatched 0]"
}
set_propagated_clock [all_clocks]

# SLACK
# The paths that find_timing_paths returns are gone after its next call, so
# each is read at once into its slack and a line of text.
proc group_worst {side} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "no clock" : [get_full_name $clock]}]
    set slack [get_property $path slack]
    set text [format "%+.3f ns, %s to %s (%s)" $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $clock]
    lappend worst [list $slack $text]
  }
  if {[llength $worst] == 0} {
    stop "no $side path is timed"
  }
  return [lsort -real -index 0 $worst]
}

set setup_paths [group_worst max]
set hold_paths [group_worst min]
lassign [lindex $setup_paths 0] setup setup_text
lassign [lindex $hold_paths 0] hold hold_text

# REPORT
set summary {}
lappend summary "run           $run"
lappend summary "top           $design: $::env(TOP_NETLIST), $::env(TOP_SPEF)"
lappend summary "tile          $tile as [join $tiles {, }]: $::env(TILE_NETLIST), $::env(TILE_SPEF)"
lappend summary "liberty       [join $::env(LIBERTY) {, }]"
lappend summary "constraints   $::env(SDC_FILE)"
foreach path $setup_paths {
  lappend summary "setup         [lindex $path 1]"
}
foreach path $hold_paths {
  lappend summary "hold          [lindex $path 1]"
}
lappend summary "unannotated   [llength $unannotated] loaded drivers in $design ($unloaded without load left out)"
lappend summary "unannotated   [llength $tile_unannotated] loaded drivers in $tile alone ($tile_unloaded without load left out)"
lappend summary "boundary      [llength $boundary] nets at tile ports missing from the top's parasitics"
lappend summary "two drivers   [llength $fought] nets"
lappend summary [format "runtime_s     %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
}
set out [open $report w]
puts $out [join $summary \n]
puts $out ""
foreach name $unannotated {
  puts $out "unannotated   $name"
}
foreach name $tile_unannotated {
  puts $out "unannotated   $tile: $name"
}
foreach net $boundary {
  puts $out "boundary      $net"
}
foreach net $fought {
  puts $out "two drivers   $net"
}
puts $out $paths
close $out
puts [join $summary \n]

# VERDICT
set faults {}
if {$setup < 0} {
  lappend faults "setup slack $setup_text"
}
if {$hold < 0} {
  lappend faults "hold slack $hold_text"
}
if {[llength $unannotated] > 0} {
  lappend faults "[llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 4]"
}
if {[llength $tile_unannotated] > 0} {
  lappend faults "[llength $tile_unannotated] loaded drivers without parasitics in $tile alone,\
    such as [lrange $tile_unannotated 0 4]"
}
if {[llength $boundary] > 0} {
  lappend faults "[llength $boundary] nets at tile ports without parasitics in the top's file,\
    such as [lrange $boundary 0 4]"
}
if {[llength $fought] > 0} {
  lappend faults "[llength $fought] nets with more than one driver: [join [lrange $fought 0 4] {; }]"
}
foreach fault $faults {
  puts "FAIL flat/$run: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts [format "PASS flat/%s: setup %+.3f ns, hold %+.3f ns, every loaded net annotated" $run $setup $hold]
