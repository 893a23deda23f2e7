set label $::env(LABEL)

proc stop {text} {
  puts "FAIL tree/$::label: $text"
  exit 1
}

# LOADING
# One stage's database at the slow corner, with wires from the placement.
foreach file [concat $::env(LIBERTY) $::env(DATABASE) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} message]} {
  stop "the stage does not read: $message"
}

# LATENCY
# Each register's latency is the midpoint of its early and late arrival on
# the rising edge, as the clock report measures it.
set clock [get_clocks $::env(CLOCK)]
set latencies {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f} $text -> early late]} {
    stop "no arrival at [get_full_name $pin]"
  }
  lappend latencies [expr {($early + $late) / 2.0}]
}
if {[llength $latencies] == 0} {
  stop "no register on $::env(CLOCK)"
}
set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "PASS tree/%s: %d registers, latency least %.3f mean %.3f most %.3f ns, spread %.3f ns" \
  $label [llength $latencies] [lindex $latencies 0] $mean [lindex $latencies end] \
  [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
