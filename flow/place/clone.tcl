source flow/common.tcl
source flow/settings/$level/clone.tcl

open_stage 7_place_detail
estimate_parasitics -placement

# LOADS
# The loads of a register are the pins that its output reaches through
# buffers. The scan path to the next flop of its chain is kept apart, and so
# is a port or a tile scan input that the chain leaves by.
proc tree {net} {
  set buffers {}
  set sinks {}
  set scan {}
  foreach bterm [$net getBTerms] {
    lappend scan $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_out_buffer_* [$inst getName]] || $pin eq "SCD" || [string match scan_in* $pin]} {
      lappend scan $iterm
    } elseif {[string match sg13g2_buf_* $master]} {
      lassign [tree [[$inst findITerm X] getNet]] below_buffers below_sinks below_scan
      lappend buffers $inst {*}$below_buffers
      lappend sinks {*}$below_sinks
      lappend scan {*}$below_scan
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks $scan]
}

proc output_pin {inst} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "clone: no single output pin on [$inst getName]"
  }
  return $pins
}

proc slack_of {inst} {
  return [get_property [output_pin $inst] slack_max]
}

# CANDIDATES
set candidates {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    continue
  }
  foreach pattern $clone_patterns {
    if {[string match $pattern [$inst getName]]} {
      lassign [tree [[$inst findITerm Q] getNet]] buffers sinks scan
      lappend candidates [list [$inst getName] [slack_of $inst] [llength $sinks]]
      break
    }
  }
}
if {[llength $candidates] == 0} {
  error "clone: no register matches $clone_patterns"
}
set candidates [lsort -real -index 1 $candidates]
set worst_before [sta::worst_slack -max]

# CLONES
# Each chosen register gets a twin on the same data, clock, reset and scan
# enable. Its buffer tree is taken out, the loads are split at the median
# along the wider side of their spread, and the twin stands at the middle of
# its half. The twin follows the register on its scan chain.
proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc clone_register {name} {
  set inst [[block] findInst $name]
  set output [[$inst findITerm Q] getNet]
  lassign [tree $output] buffers sinks scan
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap buffer $buffers {$buffer getName}]
    set output [[$inst findITerm Q] getNet]
    lassign [tree $output] buffers sinks scan
  }

  set xs [lmap sink $sinks {lindex [pin_center $sink] 0}]
  set ys [lmap sink $sinks {lindex [pin_center $sink] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap sink $sinks {list [lindex [pin_center $sink] $axis] $sink}]]
  set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]

  set twin [odb::dbInst_create [block] [$inst getMaster] ${name}_clone]
  foreach pin {D CLK RESET_B SCE} {
    [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set twin_net [odb::dbNet_create [block] ${name}_clone_q]
  [$twin findITerm Q] connect $twin_net
  foreach item $moved {
    set sink [lindex $item 1]
    $sink disconnect
    $sink connect $twin_net
  }
  foreach pin $scan {
    $pin disconnect
    $pin connect $twin_net
  }
  [$twin findITerm SCD] connect $output

  set sum_x 0.0
  set sum_y 0.0
  foreach item $moved {
    lassign [pin_center [lindex $item 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $twin setLocation [expr {int($sum_x / [llength $moved])}] [expr {int($sum_y / [llength $moved])}]
  $twin setPlacementStatus PLACED
  return [list [expr {[llength $sinks] - [llength $moved]}] [llength $moved]]
}

set cloned {}
foreach candidate $candidates {
  lassign $candidate name slack loads
  if {$loads >= 2 && ($slack < $clone_slack || $loads > $clone_loads)} {
    dict set cloned $name [clone_register $name]
  }
}
puts "clone: [llength $candidates] candidates, [dict size $cloned] cloned"

# LEGALIZE AND RETIME
# The new nets are buffered only where they break a limit. No setup repair
# follows, so that the record shows what the clones themselves did.
if {[dict size $cloned] > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_design
  detailed_placement
  optimize_mirroring
}
check_placement -verbose
check_grid
check_constraints
estimate_parasitics -placement

# RECORD
# Every clone, and the candidates nearest to needing one, worst slack first.
proc cell {value} {
  return "     - $value"
}

set record [open runs/$level-row-clones.rst w]
set title "Row-setup clones of $level"
puts $record $title
puts $record [string repeat = [string length $title]]
puts $record ""
puts $record "This record is written by the row clone stage of the layout flow from the"
puts $record "placed timing of its run, and each run of that stage replaces it. Loads are"
puts $record "the pins that a register output reaches through buffers, without the scan"
puts $record "path, and slack is the worst setup slack through that output."
puts $record ""
puts $record [format "A register matching %s is cloned when its slack is under %.2f ns or" \
  [join [lmap pattern $clone_patterns {string cat `` $pattern ``}] ", "] $clone_slack]
puts $record [format "it has more than %d loads. Of %d candidates, %d were cloned. The worst" \
  $clone_loads [llength $candidates] [dict size $cloned]]
puts $record [format "slack of the level was %.3f ns before the stage and is %.3f ns after it." \
  $worst_before [sta::worst_slack -max]]
puts $record [format "The table lists every clone and the %d other candidates with the least" $clone_listed]
puts $record "slack."
puts $record ""
puts $record ".. list-table::"
puts $record "   :header-rows: 1"
puts $record ""
puts $record "   * - Register"
foreach heading {"Loads before" "Loads after" "Slack before (ns)" "Slack after (ns)" "Cloned"} {
  puts $record [cell $heading]
}
set listed 0
foreach candidate $candidates {
  lassign $candidate name slack loads
  set inst [[block] findInst $name]
  if {[dict exists $cloned $name]} {
    lassign [dict get $cloned $name] kept moved
    set twin [[block] findInst ${name}_clone]
    set after [expr {min([slack_of $inst], [slack_of $twin])}]
    set loads_after "$kept + $moved"
    set action yes
  } elseif {$listed < $clone_listed} {
    set after [slack_of $inst]
    set loads_after $loads
    set action no
    incr listed
  } else {
    continue
  }
  puts $record "   * - ``[string map {\\ {}} $name]``"
  foreach value [list $loads $loads_after [format %.3f $slack] [format %.3f $after] $action] {
    puts $record [cell $value]
  }
}
close $record

report_stage 1
save_stage
