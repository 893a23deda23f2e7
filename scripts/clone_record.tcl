# Routed slack of every row-setup candidate, for the clone record.
#
# Reads one level's final netlist and slow-corner parasitics from its whole
# sign-off run, with the level's func constraints, and writes each register
# that the row clone stage looked at (the patterns of the level's clone
# settings) with its worst setup slack through its output at the slow
# corner, as the stage reads slack on the placement. A missing input, a
# constraint that matches nothing, an unannotated loaded net or a candidate
# without a timed path stops the script with status 1.
#
# Environment: DESIGN, LEVEL_NAME (the settings' folder, DESIGN if unset),
# NETLIST, SPEF, SDC_FILE, LIBERTY (list), RUN (name of
# the run, for the record's text), RECORD (the .rst to write).

set design $::env(DESIGN)
set level  [expr {[info exists ::env(LEVEL_NAME)] ? $::env(LEVEL_NAME) : $design}]
set record $::env(RECORD)

proc stop {text} {
  puts "FAIL clone-record/$::level: $text"
  exit 1
}

set missing {}
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE) \
                flow/settings/$level/clone.tcl] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}
source flow/settings/$level/clone.tcl

foreach lib $::env(LIBERTY) {
  if {[catch {read_liberty $lib} message]} {
    stop "$lib does not read: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message]} {
  stop "$::env(NETLIST) does not read: $message"
}
if {[catch {link_design $design} message]} {
  stop "$design does not link: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "$::env(SPEF) does not read: $message"
}

# The port budgets count from the mean clock arrival once the tree is
# marked as built, as at sign-off.
set ::clock_tree_built 1
if {[catch {with_output_to_variable messages {read_sdc $::env(SDC_FILE)}} message]} {
  stop "$::env(SDC_FILE) does not read: $message"
}
set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $messages]
if {[llength $unmatched] > 0} {
  stop "[llength $unmatched] constraints match nothing, such as [lindex $unmatched 0]"
}
set_propagated_clock [all_clocks]

# Every loaded net must carry parasitics; drivers without loads are left
# out, as in flat timing.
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
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> heading]} {
    set partial [expr {$heading ne ""}]
    continue
  }
  if {[regexp {^ (\S.*)$} $line -> name] && ($partial || [has_load $name])} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  stop "[llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
}

# CANDIDATES
set rows {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  # Registers only, as the stage takes them: a clock gate has no Q.
  if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate] ||
      [llength [get_pins -quiet $name/Q]] == 0} {
    continue
  }
  set matched 0
  foreach pattern $clone_patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set slack [get_property [get_pins $name/Q] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    stop "$name has no timed path through its output"
  }
  lappend rows [list $name $slack]
}
if {[llength $rows] == 0} {
  stop "no register matches $clone_patterns"
}
set rows [lsort -real -index 1 $rows]
set least [lindex $rows 0 1]
set under 0
foreach row $rows {
  if {[lindex $row 1] < $clone_slack} {
    incr under
  }
}

# RECORD
set width [tcl::mathfunc::max {*}[lmap row $rows {string length "``[lindex $row 0]``"}]]
set rule "[string repeat = $width]  ==========="
set title "Routed slack of the row-setup candidates of $level"
set out [open $record w]
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "This record is written by ``scripts/clone_record.tcl`` (``make clone-record``)"
puts $out "from the final netlist and slow-corner parasitics of the whole sign-off"
puts $out "run $::env(RUN), in func mode. It lists every register that the row clone"
puts $out "stage looked at (``[join $clone_patterns {``, ``}]``) with its worst setup"
puts $out "slack through its output, as the stage reads slack on the placement."
puts $out ""
puts $out [format "Of %d candidates, %d have less routed slack than the stage's threshold of" [llength $rows] $under]
puts $out [format "%.2f ns; the least is %+.3f ns." $clone_slack $least]
puts $out ""
puts $out $rule
puts $out [format "%-*s  %s" $width "Register" "Slack (ns)"]
puts $out $rule
foreach row $rows {
  puts $out [format "%-*s  %+.3f" $width "``[lindex $row 0]``" [lindex $row 1]]
}
puts $out $rule
close $out
puts [format "PASS clone-record/%s: %d candidates, least routed slack %+.3f ns, %d under %.2f ns" \
  $level [llength $rows] $least $under $clone_slack]
