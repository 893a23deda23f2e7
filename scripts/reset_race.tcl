set run     $::env(RUN)
set design  $::env(DESIGN)
set report  $::env(REPORT)
set started [clock milliseconds]

proc stop {text} {
  puts "FAIL reset_race/$::run: $text"
  exit 1
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# INPUTS
if {[llength $::env(LIBERTY)] == 0} {
  stop "no Liberty given"
}
set missing {}
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC_FILES)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}

# LIBRARIES, NETLIST AND PARASITICS
foreach file $::env(LIBERTY) {
  if {[catch {read_liberty $file} message]} {
    stop "$file does not read: $message"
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

# CONSTRAINTS
# Only the clocks, uncertainty, derates, input drive and mode are taken from
# the constraints. Their exceptions and port budgets would cut or bound the
# very paths from rst_n that are measured here.
set taken {^(set (compute|clk|apb)_period|create_clock|set_clock_uncertainty|set_timing_derate|set_driving_cell|set_case_analysis) }
foreach file $::env(SDC_FILES) {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  foreach line $lines {
    if {[regexp $taken $line] && [catch {uplevel #0 $line} message]} {
      stop "$file: '$line' does not run: $message"
    }
  }
}
if {[llength [get_clocks -quiet clk]] == 0} {
  stop "no clock clk in [join $::env(SDC_FILES) {, }]"
}
set_propagated_clock [all_clocks]

# The fall of rst_n is put on the clk edge at time zero, so that arrivals
# count from the port and each check sees that one edge.
set reset_port [get_ports rst_n]
set_input_delay 0 -clock clk $reset_port
set sta_preset_clear_arcs_enabled 1

# REGISTERS
proc registers {patterns} {
  set found {}
  foreach cell [get_cells -quiet $patterns] {
    if {[get_property $cell is_sequential]} {
      lappend found $cell
    }
  }
  return $found
}

proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  stop "[get_full_name $cell] has no pin $name"
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  stop "[get_full_name $cell] has no clock pin"
}

# Asynchronous set or clear: its pin, the output and the sense.
proc reset_arc {cell} {
  foreach edge [get_timing_edges -of_objects $cell] {
    if {[sta::Edge_role $edge] eq "Reg Set/Clr"} {
      return [list [sta::Edge_from_pin $edge] [sta::Edge_to_pin $edge] [sta::Edge_sense $edge]]
    }
  }
  return {}
}

set snapshot_bits 113
set snapshot [registers {u_bridge.status_active* u_bridge.status_record_count* u_bridge.status_stripe_count*
                         u_bridge.status_unknown_count* u_bridge.status_malformed_count* u_bridge.status_bmp_stalls*}]
if {[llength $snapshot] != $snapshot_bits} {
  stop "[llength $snapshot] snapshot registers found, not $snapshot_bits"
}
foreach cell $snapshot {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin lib_pin_name] ne "Q" && [get_nets -quiet -of_objects $pin] ne ""} {
      stop "[get_full_name $pin] is connected, and only Q is followed"
    }
  }
}
set data_pins [lmap cell $snapshot {cell_pin $cell D}]

set ack [registers u_bridge.status_ack*]
if {[llength $ack] != 1} {
  stop "[llength $ack] registers found for status_ack, not 1"
}
lassign [reset_arc $ack] ack_reset ack_q
if {$ack_reset eq ""} {
  stop "[get_full_name $ack] has no asynchronous reset"
}

# ACKNOWLEDGE INTO THE LOAD
set cone {}
foreach pin [get_fanin -to $data_pins -flat -trace_arcs all] {
  dict set cone [get_full_name $pin] 1
}

# Outputs that a pin can no longer reach, every arc being blocked by constants.
proc blocked_outputs {pin} {
  set open {}
  set shut {}
  foreach edge [get_timing_edges -from $pin] {
    set to [get_full_name [sta::Edge_to_pin $edge]]
    if {[sta::Edge_is_disabled_constant $edge]} {
      lappend shut $to
    } else {
      lappend open $to
    }
  }
  set blocked {}
  foreach to [lsort -unique $shut] {
    if {$to ni $open} {
      lappend blocked $to
    }
  }
  return $blocked
}

set ack_inputs {}
set values_before {}
set blocked_before {}
foreach pin [get_fanout -from $ack_q -flat -trace_arcs all] {
  if {[get_property $pin direction] ne "input" || ![dict exists $cone [get_full_name $pin]]} {
    continue
  }
  lappend ack_inputs $pin
  dict set blocked_before [get_full_name $pin] [blocked_outputs $pin]
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    dict set values_before [get_full_name $input] [sta::pin_sim_logic_value $input]
  }
}

# RESET STATE
# The registers that the rst_n port clears directly are held at their
# reset value, so that the timer's constants give the logic as it stands
# while the compute reset is asserted.
set cleared [get_fanout -from $reset_port -flat -endpoints_only]
set_case_analysis 0 $reset_port
set held {}
foreach pin $cleared {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_sequential]} {
    continue
  }
  lassign [reset_arc $cell] from q sense
  if {$from eq "" || [get_full_name $from] ne [get_full_name $pin]} {
    stop "rst_n reaches [get_full_name $pin], which is no asynchronous set or clear"
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value ni {0 1} || $sense ni {positive_unate negative_unate}} {
    stop "the reset value of [get_full_name $q] does not follow from $value at [get_full_name $pin] ($sense)"
  }
  if {$sense eq "negative_unate"} {
    set value [expr {1 - $value}]
  }
  set_case_analysis $value $q
  lappend held $q
}
if {[llength $held] == 0} {
  stop "rst_n clears no register"
}
if {[sta::pin_sim_logic_value $ack_reset] ni {0 1}} {
  stop "[get_full_name $ack_reset] is not held while the compute reset is asserted"
}

# HELD WORDS
set moving {}
set inverted {}
foreach cell $snapshot {
  set data [cell_pin $cell D]
  set clock [clock_pin $cell]
  set q [cell_pin $cell Q]
  set sources [lsort [lmap pin [get_fanin -to $data -flat -startpoints_only] {get_full_name $pin}]]
  if {$sources ne [list [get_full_name $clock]]} {
    lappend moving "[get_full_name $data] ([join [lrange $sources 0 3] {, }])"
  } elseif {[llength [find_timing_paths -from $clock -rise_through $q -fall_to $data]] > 0
            || [llength [find_timing_paths -from $clock -fall_through $q -rise_to $data]] > 0} {
    lappend inverted [get_full_name $data]
  }
}

# GATING
# The load is held where the reset blocks an arc from the acknowledge's side
# that was open before. The inputs of that cell which the reset made
# constant are its gating inputs.
set gates {}
set gate_values {}
foreach pin $ack_inputs {
  if {[sta::pin_sim_logic_value $pin] ne "X"} {
    continue
  }
  set newly {}
  foreach to [blocked_outputs $pin] {
    if {$to ni [dict get $blocked_before [get_full_name $pin]]} {
      lappend newly $to
    }
  }
  if {[llength $newly] == 0} {
    continue
  }
  set gating {}
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set value [sta::pin_sim_logic_value $input]
    if {$value in {0 1} && [dict get $values_before [get_full_name $input]] ni {0 1}} {
      lappend gating $input
      dict set gate_values [get_full_name $input] $value
    }
  }
  if {[llength $gating] == 0} {
    stop "the arc from [get_full_name $pin] is blocked by no input that the reset sets"
  }
  lappend gates [list $pin $gating]
}

foreach pin $held {
  unset_case_analysis $pin
}
unset_case_analysis $reset_port

# A load that the reset does not hold has no race to time.
set faults {}
if {[llength $moving] > 0} {
  lappend faults "[llength $moving] snapshot inputs still follow other registers while the compute reset is asserted,\
    such as [lindex $moving 0]"
}
if {[llength $inverted] > 0} {
  lappend faults "[llength $inverted] snapshot inputs invert their own word in reset, such as [lindex $inverted 0]"
}
if {[llength $gates] == 0} {
  lappend faults "the reset blocks no arc from status_ack into the snapshot load"
}
if {[llength $faults] > 0} {
  set out [open $report w]
  puts $out "run           $run"
  puts $out "netlist       $::env(NETLIST)"
  foreach name $moving {
    puts $out "moving        $name"
  }
  foreach name $inverted {
    puts $out "inverted      $name"
  }
  close $out
  puts "FAIL reset_race/$run: [join $faults {; }]"
  exit 1
}

# PATHS
proc points {path} {
  lmap point [$path points] {
    list [get_full_name [$point pin]] [ns [$point arrival]] [sta::Path_edge $point]
  }
}

set seen {}
proc seen {path} {
  foreach point [points $path] {
    dict set ::seen [lindex $point 0] 1
  }
  if {[catch {$path target_clk_path} clock] == 0 && $clock ne "NULL"} {
    foreach pin [$clock pins] {
      dict set ::seen [get_full_name $pin] 1
    }
  }
}

# Arrival at a pin, its edge and the points up to it.
proc arrival_at {path pin} {
  set name [get_full_name $pin]
  set lead {}
  foreach point [points $path] {
    lappend lead $point
    if {[lindex $point 0] eq $name} {
      return [list [lindex $point 1] [lindex $point 2] $lead]
    }
  }
  stop "a path through $name does not list it"
}

# Earliest (min) or latest (max) arrival of the fall of rst_n at a pin,
# over both edges there, optionally through another pin first.
proc reset_arrival {pin side {through {}}} {
  set best {}
  foreach edge {rise fall} {
    set options [list -fall_from $::reset_port -path_delay $side]
    if {$through ne ""} {
      lappend options -through $through
    }
    lappend options -${edge}_through $pin
    foreach path [find_timing_paths {*}$options] {
      seen $path
      set found [arrival_at $path $pin]
      if {$best eq "" || ($side eq "min" && [lindex $found 0] < [lindex $best 0])
          || ($side eq "max" && [lindex $found 0] > [lindex $best 0])} {
        set best $found
      }
    }
  }
  if {$best eq ""} {
    stop "no path from the fall of rst_n to [get_full_name $pin]"
  }
  return $best
}

# Credit for the part that two reset paths share, timed early on one and
# late on the other.
proc common_credit {early late} {
  set credit 0.0
  foreach one $early other $late {
    if {[lindex $one 0] ne [lindex $other 0] || [lindex $one 2] ne [lindex $other 2]} {
      break
    }
    set credit [expr {[lindex $other 1] - [lindex $one 1]}]
  }
  return $credit
}

# The same for two clock paths, at the last pin they share. The clock's
# rising edge is the transition that arrives first there.
proc clock_credit {pins other} {
  set names [lmap pin $other {get_full_name $pin}]
  foreach pin $pins {
    if {[get_full_name $pin] ni $names} {
      continue
    }
    set edge [expr {[get_property $pin arrival_min_rise] <= [get_property $pin arrival_min_fall] ? "rise" : "fall"}]
    return [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
  }
  stop "the clock paths to [get_full_name [lindex $pins 0]] and [get_full_name [lindex $other 0]] share no pin"
}

proc slew {pin edge side} {
  set edge [expr {$edge eq "^" ? "rise" : "fall"}]
  return [get_property $pin slew_${side}_$edge]
}

proc one_path {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
  if {[llength $paths] != 1} {
    stop "[llength $paths] paths for [join $args { }] ($side), not 1"
  }
  return [lindex $paths 0]
}

# Path ends at every snapshot input, by pin name.
proc input_paths {side args} {
  set ends {}
  foreach path [find_timing_paths -fall_from $::reset_port {*}$args -to $::data_pins -path_delay $side \
                  -group_path_count [expr {2 * [llength $::data_pins]}] -endpoint_path_count 1] {
    dict set ends [get_full_name [$path pin]] $path
  }
  foreach pin $::data_pins {
    if {![dict exists $ends [get_full_name $pin]]} {
      stop "no $side path from the fall of rst_n to [get_full_name $pin]"
    }
  }
  return $ends
}

# NO REOPENING
# The gating input must reach its reset value before the fall of status_ack
# reaches the same cell, the two kept apart by half of each slew, or the
# load can pulse while a copy is pending.
set gate_rows {}
foreach gate $gates {
  lassign $gate pin gating
  lassign [reset_arrival $pin min $ack_q] ack_arrival ack_edge ack_lead
  foreach input $gating {
    lassign [reset_arrival $input max] gate_arrival gate_edge gate_lead
    set margin [expr {$ack_arrival - $gate_arrival - ([slew $pin $ack_edge min] + [slew $input $gate_edge max]) / 2.0
                      + [common_credit $ack_lead $gate_lead]}]
    lappend gate_rows [list $margin [get_full_name $input] [dict get $gate_values [get_full_name $input]] \
                         $gate_arrival [get_full_name $pin] $ack_arrival]
  }
}
set gate_rows [lsort -real -index 0 $gate_rows]
set gating_pins [concat {*}[lmap gate $gates {lindex $gate 1}]]

# ACKNOWLEDGE FIRST
# The clear has priority in the register, so no edge raises status_ack once
# the clear has reached Q. An edge whose clock-to-Q rise comes earlier can,
# and it must not see any snapshot input change inside that register's hold
# window.
lassign [reset_arrival $ack_q max] cleared_arrival - cleared_lead
set ack_clock [clock_pin $ack]
set raised {}
foreach path [find_timing_paths -from $ack_clock -rise_through $ack_q -path_delay min] {
  set arrival [lindex [arrival_at $path $ack_q] 0]
  if {$raised eq "" || $arrival < $raised} {
    set raised $arrival
  }
}
if {$raised eq ""} {
  stop "no path from [get_full_name $ack_clock] through the rise of [get_full_name $ack_q]"
}
set ack_limit [expr {$cleared_arrival - $raised}]

set ack_hold [one_path min -to [cell_pin $ack D]]
set ack_clock_pins [[$ack_hold target_clk_path] pins]
set ack_clock_late [ns [expr {[$ack_hold target_clk_arrival] - [$ack_hold target_clk_time]}]]

set rows {}
dict for {name path} [input_paths min] {
  seen $path
  set credit [expr {[common_credit [points $path] $cleared_lead]
                    + [clock_credit [[$path target_clk_path] pins] $ack_clock_pins]}]
  dict set rows $name first [ns [$path data_arrival_time]]
  dict set rows $name hold_required [ns [$path required]]
  dict set rows $name ahead [expr {[ns [$path slack]] - $ack_limit + $credit}]
  set hold_uncertainty [ns [expr {[$path required] - [$path target_clk_arrival] - [$path margin]}]]
}

# SETTLED BY THE NEXT EDGE
# Once the shut-off has reached a snapshot input, the input follows its own
# register whatever the counts do. It must do so before the edge after one
# that can still raise the acknowledge. The fall of status_ack is held at
# the gating, so its arc is taken out.
set_disable_timing -from [get_property $ack_reset lib_pin_name] -to [get_property $ack_q lib_pin_name] $ack
dict for {name path} [input_paths max -through $gating_pins] {
  seen $path
  set credit [clock_credit [[$path target_clk_path] pins] $ack_clock_pins]
  dict set rows $name last [ns [$path data_arrival_time]]
  dict set rows $name setup_required [ns [$path required]]
  dict set rows $name settled [expr {[ns [$path slack]] - $ack_clock_late + $credit}]
}

# COUNTS AGAINST SHUT-OFF
# For the report only.
set count_resets {}
foreach pin [get_fanin -to $data_pins -flat -startpoints_only] {
  if {[sta::Pin_is_top_level_port $pin]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  lassign [reset_arc $cell] from q
  if {$from ne "" && $cell ni $snapshot && $cell ne $ack && $q ni $held} {
    lappend count_resets $from
  }
}
if {[llength $count_resets] == 0} {
  stop "no register with a reset feeds the snapshot inputs"
}
set count_first [ns [[one_path min -fall_from $reset_port -through $count_resets -to $data_pins] data_arrival_time]]
set shut_last [ns [[one_path max -fall_from $reset_port -through $gating_pins -to $data_pins] data_arrival_time]]

# ANNOTATION
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name] && [dict exists $seen $name]} {
    lappend bare $name
  }
}

# REPORT
proc worst {key} {
  set least {}
  dict for {name row} $::rows {
    set value [dict get $row $key]
    if {$least eq "" || $value < [lindex $least 0]} {
      set least [list $value $name]
    }
  }
  return $least
}

lassign [worst ahead] ahead ahead_pin
lassign [worst settled] settled settled_pin
set gate_margin [lindex $gate_rows 0 0]

set summary {}
lappend summary "run           $run"
lappend summary "netlist       $::env(NETLIST)"
lappend summary "parasitics    $::env(SPEF)"
lappend summary "liberty       [join $::env(LIBERTY) {, }]"
lappend summary "reset held    [join [lmap pin $held {get_full_name $pin}] {, }]"
foreach row $gate_rows {
  lassign $row margin input value gate_arrival pin ack_arrival
  lappend summary [format "gating        %s (%s in reset) at %.3f ns, %s at %.3f ns: %+.3f ns" \
    $input $value $gate_arrival $pin $ack_arrival $margin]
}
lappend summary [format "acknowledge   %s cleared at %.3f ns, raised %.3f ns after an edge" \
  [get_full_name $ack_q] $cleared_arrival $raised]
lappend summary [format "ahead         %+.3f ns at %s, with %.3f ns of hold uncertainty" \
  $ahead $ahead_pin $hold_uncertainty]
lappend summary [format "settled       %+.3f ns at %s" $settled $settled_pin]
lappend summary [format "counts        first change at a snapshot input %.3f ns, shut-off last at %.3f ns" \
  $count_first $shut_last]
lappend summary "held words    $snapshot_bits of $snapshot_bits"
lappend summary "unannotated   [llength $bare] drivers on measured paths"
lappend summary [format "runtime_s     %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]

set out [open $report w]
puts $out [join $summary \n]
puts $out ""
puts $out [format "%-52s %8s %8s %8s %8s %8s %8s" input first hold ahead last setup settled]
foreach name [lsort -dictionary [dict keys $rows]] {
  set row [dict get $rows $name]
  puts $out [format "%-52s %8.3f %8.3f %+8.3f %8.3f %8.3f %+8.3f" $name [dict get $row first] \
    [dict get $row hold_required] [dict get $row ahead] [dict get $row last] [dict get $row setup_required] \
    [dict get $row settled]]
}
foreach name $bare {
  puts $out "unannotated   $name"
}
close $out
puts [join $summary \n]

# VERDICT
if {$gate_margin < 0} {
  lappend faults [format "the load can reopen: status_ack reaches %s %.3f ns too early" \
    [lindex $gate_rows 0 4] [expr {-$gate_margin}]]
}
if {$ahead < 0} {
  lappend faults [format "an edge can raise status_ack and take a changed word at %s (%+.3f ns)" $ahead_pin $ahead]
}
if {$settled < 0} {
  lappend faults [format "%s has not settled by the next edge (%+.3f ns)" $settled_pin $settled]
}
if {[llength $bare] > 0} {
  lappend faults "[llength $bare] drivers on measured paths without parasitics, such as [lrange $bare 0 4]"
}
if {[llength $faults] > 0} {
  puts "FAIL reset_race/$run: [join $faults {; }]"
  exit 1
}
puts [format "PASS reset_race/%s: load gated by %+.3f ns, acknowledge ahead by %+.3f ns, inputs settled by %+.3f ns" \
  $run $gate_margin $ahead $settled]
