set part      $::env(PART)
set corner    $::env(CORNER)
set design    $::env(DESIGN)
set interface $::env(INTERFACE)
set table     $::env(FLAT_TABLE)
set run       handoff/$corner
set started   [clock milliseconds]

proc stop {text} {
  puts "FAIL $::run: $text"
  exit 1
}

proc need {files} {
  set missing {}
  foreach file $files {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing] > 0} {
    stop "missing [join $missing {, }]"
  }
}

# Runs a command and stops on its error.
proc try_or_stop {what command} {
  if {[catch {uplevel 1 $command} message]} {
    stop "$what: $message"
  }
}

# INTERFACE
# The port table of the interface description gives every port's
# direction, width, clock and edge. A line of the table that is not
# understood stops the check.
proc read_interface {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in

  set start [lsearch -exact $lines Ports]
  if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
    stop "$file has no Ports section"
  }
  set rows {}
  set in_table 0
  foreach line [lrange $lines $start+2 end] {
    if {!$in_table} {
      if {[regexp {^\.\. list-table::} $line]} {
        set in_table 1
      }
      continue
    }
    if {[string trim $line] eq "" || [regexp {^   :[a-z-]+:} $line]} {
      continue
    }
    if {[regexp {^   \* - ?(.*)$} $line -> text]} {
      lappend rows [list $text]
    } elseif {[regexp {^     - ?(.*)$} $line -> text] && [llength $rows] > 0} {
      set row [lindex $rows end]
      lset rows end [linsert $row end $text]
    } elseif {[regexp {^       (\S.*)$} $line -> text] && [llength $rows] > 0} {
      set row [lindex $rows end]
      lset row end "[lindex $row end] $text"
      lset rows end $row
    } elseif {[regexp {^\S} $line]} {
      break
    } else {
      stop "$file: port table line not understood: '$line'"
    }
  }
  if {[llength $rows] < 2} {
    stop "$file: no port table under Ports"
  }
  if {[lindex $rows 0] ne {Port Dir Width Clock Edge Meaning}} {
    stop "$file: port table heading is '[lindex $rows 0]', not Port Dir Width Clock Edge Meaning"
  }

  set ports {}
  foreach row [lrange $rows 1 end] {
    if {[llength $row] != 6} {
      stop "$file: port row '[join $row { | }]' has [llength $row] cells, not 6"
    }
    lassign $row port_cell dir_cell width_cell clock_cell edge meaning
    set names [regexp -all -inline {``([A-Za-z_][A-Za-z0-9_]*)``} $port_cell]
    set names [lmap {match name} $names {set name}]
    if {[llength $names] == 0 || [string trim [regsub -all {``[A-Za-z0-9_]+``|,} $port_cell ""]] ne ""} {
      stop "$file: port cell '$port_cell' not understood"
    }
    set dirs [lmap dir [split $dir_cell ,] {string trim $dir}]
    set widths [lmap width [split $width_cell ,] {string trim $width}]
    if {[llength $dirs] == 1} {
      set dirs [lrepeat [llength $names] [lindex $dirs 0]]
    }
    if {[llength $dirs] != [llength $names] || [llength $widths] != [llength $names]} {
      stop "$file: '$port_cell' has [llength $dirs] directions and [llength $widths] widths"
    }
    if {$edge ni {west east north south}} {
      stop "$file: edge '$edge' of $port_cell not understood"
    }
    foreach name $names dir $dirs width $widths {
      if {$dir ni {in out} || ![string is integer -strict $width] || $width < 1} {
        stop "$file: direction '$dir' or width '$width' of $name not understood"
      }
      dict set ports $name [dict create dir $dir width $width clock [string trim $clock_cell] edge $edge \
        meaning $meaning]
    }
  }

  # Each bit gets its clock: a named clock, "async", "clock" for a clock
  # port, or a constant for a mode input that is 0 in functional operation.
  set clocks {}
  dict for {name port} $ports {
    if {[regexp {^``(\w+)``$} [dict get $port clock] -> clock]} {
      dict set clocks $clock 1
    }
  }
  set bits {}
  dict for {name port} $ports {
    set clock_cell [dict get $port clock]
    set width [dict get $port width]
    for {set index 0} {$index < $width} {incr index} {
      set bit [expr {$width == 1 ? $name : "$name\[$index\]"}]
      if {[regexp {^``(\w+)``$} $clock_cell -> clock]} {
        set kind $clock
      } elseif {$clock_cell eq "async"} {
        set kind async
      } elseif {$clock_cell eq "" && [dict exists $clocks $name]} {
        set kind clock
      } elseif {$clock_cell eq "" && [regexp {^(0|1) in functional operation$} [dict get $port meaning] -> value]} {
        set kind constant$value
      } elseif {$clock_cell eq "per chain" && [regexp {^chains (\d+) to (\d+) on ``(\w+)``, chain (\d+) on ``(\w+)``$} \
                  [dict get $port meaning] -> first last clock_a single clock_b]} {
        if {$index >= $first && $index <= $last} {
          set kind $clock_a
        } elseif {$index == $single} {
          set kind $clock_b
        } else {
          stop "$file: chain $index of $name has no clock"
        }
      } else {
        stop "$file: clock '$clock_cell' of $name not understood"
      }
      if {$kind ni {async clock constant0 constant1} && ![dict exists $clocks $kind]} {
        stop "$file: $bit is clocked by $kind, which is no clock port"
      }
      dict set bits $bit [dict create dir [dict get $port dir] edge [dict get $port edge] clock $kind]
    }
  }
  return $bits
}

# PROBE CONSTRAINTS
# The timing view and the flat netlist are timed against the same port
# constraints: every data port at zero delay on its clock, one input slew
# and one output load. The flat netlist is timed under the rest of the
# mode's constraints (clocks, case analysis and exceptions), under which
# the timing view was written, and the timing view on the same clocks. The
# resets are left out, because their timing rests on exceptions that only
# the flat netlist carries.
set probe_slew 0.1   ;# ns at every input
set probe_load 0.020 ;# pF at every output, as in the constraints

proc constrain_ports {bits} {
  set_propagated_clock [all_clocks]
  set_input_transition $::probe_slew [all_inputs]
  set_load $::probe_load [all_outputs]
  dict for {bit port} $bits {
    set clock [dict get $port clock]
    if {[regexp {^constant(\d)$} $clock -> value]} {
      set_case_analysis $value [get_ports $bit]
    } elseif {$clock ni {async clock}} {
      if {[dict get $port dir] eq "in"} {
        set_input_delay 0.0 -clock $clock [get_ports $bit]
      } else {
        set_output_delay 0.0 -clock $clock [get_ports $bit]
      }
    }
  }
}

# Worst setup and hold slack through each clocked port, by the port's own
# transition: for an input the paths that start there, for an output the
# paths that end there. INF stands for no path.
proc port_slacks {bits} {
  set slacks {}
  dict for {bit port} $bits {
    if {[dict get $port clock] in {async clock constant0 constant1}} {
      continue
    }
    set object [get_ports $bit]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $object slack_${side}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          set slack INF
        }
        dict set slacks "$bit $side $edge" $slack
      }
    }
  }
  return $slacks
}

need [list $interface]
set bits [read_interface $interface]

# FLAT TIMING
# The routed netlists of both levels with their parasitics, every tile
# instance read from the tile's own netlist. The table of slacks is the
# reference for the timing views.
if {$part eq "flat"} {
  set netlists [list $::env(TOP_NETLIST) $::env(TILE_NETLIST)]
  need [concat $::env(LIBERTY) $netlists $::env(TOP_SPEF) $::env(TILE_SPEF)]
  foreach file $::env(LIBERTY) {
    try_or_stop "$file does not read" {read_liberty $file}
  }
  foreach file $netlists {
    try_or_stop "$file does not read" {read_verilog $file}
  }
  try_or_stop "$design does not link" {link_design $design}
  try_or_stop "$::env(TOP_SPEF) does not read" {read_spef $::env(TOP_SPEF)}
  set tiles [lmap cell [get_cells -quiet -filter "ref_name == $::env(TILE)" *] {get_full_name $cell}]
  if {[llength $tiles] == 0} {
    stop "$design holds no instance of $::env(TILE)"
  }
  foreach path $tiles {
    if {[llength [get_cells -quiet $path/*]] == 0} {
      stop "$path did not link from the tile's netlist"
    }
    try_or_stop "$::env(TILE_SPEF) does not read into $path" {read_spef -path $path $::env(TILE_SPEF)}
  }

  # The port budgets, drives and loads of the constraints give way to the
  # probe's. Their clock uncertainty and derates are left out as well,
  # because the timing view holds neither and the chip adds its own.
  set replaced {set_input_delay set_output_delay set_driving_cell set_load set_input_transition
    set_clock_uncertainty set_timing_derate}
  foreach command $replaced {
    rename $command ::replaced_$command
    proc $command {args} {}
  }
  try_or_stop "$::env(SDC_FILE) does not read" {read_sdc $::env(SDC_FILE)}
  foreach command $replaced {
    rename $command ""
    rename ::replaced_$command $command
  }
  dict for {bit port} $bits {
    if {[dict get $port clock] eq "clock" && [llength [get_clocks -quiet $bit]] != 1} {
      stop "$::env(SDC_FILE) has no clock $bit on the port of that name"
    }
  }

  constrain_ports $bits
  set slacks [port_slacks $bits]
  file mkdir [file dirname $table]
  set out [open $table w]
  puts $out "# corner $corner, slew $probe_slew ns, load $probe_load pF, constraints $::env(SDC_FILE)"
  foreach clock [all_clocks] {
    puts $out "# clock [get_name $clock] [get_property $clock period]"
  }
  dict for {key slack} $slacks {
    puts $out "$key $slack"
  }
  close $out
  puts [format "flat/%s: %d slacks of %d tiles and the top in %.1f s" $corner [dict size $slacks] \
    [llength $tiles] [expr {([clock milliseconds] - $started) / 1000.0}]]
  exit 0
}

# VIEWS
set lef     $::env(LEF)
set liberty $::env(LIBERTY)
need [list $::env(TECH_LEF) $lef $liberty $table]
set faults {}

# LEF
# The pins must lie on the edge that the interface gives, on the layer of
# that edge, with one pin for every port bit and none besides. The supply
# pins of the grid and the blockages follow the integration notes: every
# layer below TopMetal2 is blocked over the whole macro, and the supply
# pins lie open on TopMetal2.
set edge_layers   {west Metal3 east Metal3 north Metal4 south Metal4}
set supply_pins   {VDD POWER VSS GROUND}
set supply_layer  TopMetal2
set blocked       {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

try_or_stop "$::env(TECH_LEF) does not read" {read_lef $::env(TECH_LEF)}
try_or_stop "$lef does not read" {read_lef $lef}
set master NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster $design] ne "NULL"} {
    set master [$lib findMaster $design]
  }
}
if {$master eq "NULL"} {
  stop "$lef holds no macro $design"
}
set width  [$master getWidth]
set height [$master getHeight]
set units  [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_edges {box width height} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  return $edges
}

set signal_pins 0
set supply_found 0
set seen {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set edges {}
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
      lappend layers [[$box getTechLayer] getName]
      lappend edges {*}[box_edges $box $width $height]
    }
  }
  set edges [lsort -unique $edges]
  set layers [lsort -unique $layers]
  if {[dict exists $supply_pins $name]} {
    dict set seen $name 1
    incr supply_found
    if {[$mterm getSigType] ne [dict get $supply_pins $name]} {
      lappend faults "supply pin $name is [$mterm getSigType], not [dict get $supply_pins $name]"
    }
    if {$layers ne [list $supply_layer]} {
      lappend faults "supply pin $name lies on [join $layers {, }], not $supply_layer"
    }
    continue
  }
  incr signal_pins
  if {![dict exists $bits $name]} {
    lappend faults "LEF pin $name is no port of the interface"
    continue
  }
  dict set seen $name 1
  set port [dict get $bits $name]
  set direction [dict get {in INPUT out OUTPUT} [dict get $port dir]]
  if {[$mterm getIoType] ne $direction} {
    lappend faults "LEF pin $name is [$mterm getIoType], not $direction"
  }
  if {$edges ne [list [dict get $port edge]]} {
    lappend faults "LEF pin $name lies on the [expr {[llength $edges] ? [join $edges {, }] : {no}}] edge,\
      not [dict get $port edge]"
  }
  set layer [dict get $edge_layers [dict get $port edge]]
  if {$layers ne [list $layer]} {
    lappend faults "LEF pin $name lies on [join $layers {, }], not $layer"
  }
}
foreach name [concat [dict keys $bits] [dict keys $supply_pins]] {
  if {![dict exists $seen $name]} {
    lappend faults "LEF has no pin $name"
  }
}

set covered {}
set supply_blocked 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set covered $layer 1
  }
  if {$layer eq $supply_layer} {
    incr supply_blocked
  }
}
foreach layer $blocked {
  if {![dict exists $covered $layer]} {
    lappend faults "LEF does not block $layer over the whole macro"
  }
}
if {$supply_blocked > 0} {
  lappend faults "LEF blocks $supply_layer, where the supply pins are joined ($supply_blocked shapes)"
}

# LIBERTY
# One instance of the macro in a netlist of its own, linked from the LEF
# and the timing view together.
try_or_stop "$liberty does not read" {read_liberty $liberty}
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  stop "$liberty holds [llength $cells] cells named $design, not one"
}
set library [get_name [get_property [lindex $cells 0] library]]
if {$library ne "${design}_$corner"} {
  lappend faults "timing view's library is $library, not ${design}_$corner"
}

set wrapper [file dirname $table]/${design}_probe.v
set buses {}
dict for {bit port} $bits {
  regexp {^([^\[]+)} $bit -> name
  dict set buses $name [dict get $port dir]
}
set out [open $wrapper w]
puts $out "module ${design}_probe ([join [dict keys $buses] {, }]);"
dict for {name dir} $buses {
  set bus_width [expr {[dict exists $bits $name] ? 1 : [dict size [dict filter $bits key "$name\\\[*"]]}]
  set range [expr {$bus_width > 1 ? "\[[expr {$bus_width - 1}]:0\] " : ""}]
  puts $out "  [dict get {in input out output} $dir] $range$name;"
}
puts $out "  $design u_macro ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
try_or_stop "$wrapper does not read" {read_verilog $wrapper}
try_or_stop "${design}_probe does not link" {link_design ${design}_probe}

set instance [[ord::get_db_block] findInst u_macro]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design || ![[$instance getMaster] isBlock]} {
  stop "u_macro did not link to the LEF macro $design"
}
set library_pins {}
foreach pin [get_pins u_macro/*] {
  set name [string range [get_full_name $pin] [string length u_macro/] end]
  dict set library_pins $name [get_property $pin direction]
}
dict for {bit port} $bits {
  set direction [dict get {in input out output} [dict get $port dir]]
  if {![dict exists $library_pins $bit]} {
    lappend faults "timing view has no pin $bit"
  } elseif {[dict get $library_pins $bit] ne $direction} {
    lappend faults "timing view's pin $bit is [dict get $library_pins $bit], not $direction"
  }
}
dict for {name direction} $library_pins {
  if {![dict exists $bits $name]} {
    lappend faults "timing view's pin $name is no port of the interface"
  }
}

# ARCS AGAINST FLAT TIMING
# Each slack of the model must come within the tolerance of the flat
# netlist's. The tolerance covers what the model cannot hold: its tables
# are read between their points, the tiles inside it are timed by their own
# timing view, and a port's wire is lumped into the model's load. It is
# about twice the largest difference seen on the first routed views (14 ps,
# on scan outputs that leave through a tile) and under 0.5% of the clk
# period.
set tolerance 0.030   ;# ns

set in [open $table]
set reference {}
set periods {}
foreach line [split [read -nonewline $in] \n] {
  if {[regexp {^# clock (\S+) ([0-9.]+)$} $line -> clock period]} {
    dict set periods $clock $period
    continue
  }
  if {[string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+) (max|min) (rise|fall) (INF|-?[0-9.]+(?:e-?[0-9]+)?)$} $line -> bit side edge slack]} {
    stop "$table: line not understood: '$line'"
  }
  dict set reference "$bit $side $edge" $slack
}
close $in
dict for {bit port} $bits {
  if {[dict get $port clock] eq "clock"} {
    if {![dict exists $periods $bit]} {
      stop "$table gives no period for the clock $bit"
    }
    create_clock -name $bit -period [dict get $periods $bit] [get_ports $bit]
  }
}
constrain_ports $bits
set slacks [port_slacks $bits]
if {[lsort [dict keys $reference]] ne [lsort [dict keys $slacks]]} {
  stop "$table lists other port arcs than the interface gives: rerun the flat timing"
}

set arcs [open $::env(ARCS) w]
puts $arcs [format "%-18s %-6s %-5s %10s %10s %9s" port check edge view_ns flat_ns diff_ps]
dict for {key flat} $reference {
  lassign $key bit side edge
  set model [dict get $slacks $key]
  set difference [expr {$flat ne "INF" && $model ne "INF" ? [format %.1f [expr {1000 * ($model - $flat)}]] : "-"}]
  puts $arcs [format "%-18s %-6s %-5s %10s %10s %9s" $bit [dict get {max setup min hold} $side] $edge $model $flat \
    $difference]
}
close $arcs

set compared 0
set worst 0.0
set worst_key ""
set arc_names {max setup min hold}
dict for {key flat} $reference {
  set model [dict get $slacks $key]
  lassign $key bit side edge
  set arc "$bit [dict get $arc_names $side] $edge"
  if {$flat eq "INF" && $model eq "INF"} {
    continue
  }
  if {$flat eq "INF" || $model eq "INF"} {
    lappend faults [format "%s: timing view %s, flat %s" $arc \
      [expr {$model eq "INF" ? "has no arc" : "slack $model ns"}] [expr {$flat eq "INF" ? "has no path" : "slack $flat ns"}]]
    continue
  }
  incr compared
  set difference [expr {$model - $flat}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $arc
  }
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s: timing view %.3f ns, flat %.3f ns (%+.0f ps)" $arc $model $flat \
      [expr {1000 * $difference}]]
  }
}
if {$compared == 0} {
  lappend faults "no port arc to compare"
}

# VERDICT
puts [format "pins          %d signal pins, %d supply pins, macro %.2f x %.2f um" $signal_pins \
  $supply_found [expr {double($width) / $units}] [expr {double($height) / $units}]]
puts [format "arcs          %d compared, worst %+.1f ps (%s), tolerance %.0f ps" $compared \
  [expr {1000 * $worst}] $worst_key [expr {1000 * $tolerance}]]
puts [format "runtime_s     %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
foreach fault [lrange $faults 0 39] {
  puts "FAIL $run: $fault"
}
if {[llength $faults] > 40} {
  puts "FAIL $run: [expr {[llength $faults] - 40}] more faults"
}
if {[llength $faults] > 0} {
  exit 1
}
puts [format "PASS %s: %d pins on their edges and layers, %d arcs within %.0f ps of flat timing (worst %+.1f ps)" \
  $run [dict size $bits] $compared [expr {1000 * $tolerance}] [expr {1000 * $worst}]]
