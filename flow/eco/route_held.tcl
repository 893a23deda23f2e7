source flow/common.tcl
source flow/settings/$design/metal_eco.tcl

# SCRATCH DESIGN
# Routed in the ECO's own database, the changed nets made the router move
# some 170 neighbouring nets, Metal5 among them. Here every other net is
# made special instead, with its wires near the change as fixed special
# wires, and only the new wiring leaves this session.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build/${stage}_edited.def
source $build/route_list.tcl

# BRANCH
# The net that keeps its wires is routed here with the two pins of its new
# branch only.
set branch [[block] findNet $branch_net]
set keep_pins {}
foreach pin $branch_pins {
  lappend keep_pins [[[block] findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
}
foreach iterm [$branch getITerms] {
  if {[lsearch -exact $keep_pins $iterm] < 0} {
    $iterm disconnect
  }
}

# WINDOW
set routed {}
foreach name [concat $route_nets $branch_net] {
  lappend routed [[block] findNet $name]
}
set xs {}
set ys {}
foreach net $routed {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
}
set margin [dbu $eco_window_margin]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set window [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
                 [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]

proc inside {box window} {
  lassign $window wx0 wy0 wx1 wy1
  return [expr {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1}]
}

# HELD WIRES
# Each held net keeps its shapes in the window as special wires of its own.
# The branch net's own wires are left out, because they would close its pin
# to the router, and the branch joins them anyway.
set shape [odb::dbShape]
set shapes 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [lsearch -exact $route_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {$net ne $branch && [inside [$wire getBBox] $window]} {
      set held_wire [odb::dbSWire_create $net FIXED]
      set walker [odb::dbWireShapeItr]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {![inside [$shape getBox] $window]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $held_wire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $held_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  if {$net ne $branch} {
    $net setSpecial
  }
}
puts [format "held: %d shapes in a window of %.1f x %.1f um" $shapes \
  [microns [expr {[lindex $window 2] - [lindex $window 0]}]] [microns [expr {[lindex $window 3] - [lindex $window 1]}]]]

# ROUTE
set_routing_layers -signal $eco_layers
global_route
detailed_route -output_drc $build/reports/${stage}_route_drc.rpt -droute_end_iter 64 -verbose 1

# Only violations on the routed nets count here. A held shape is a box of
# its own, so a short piece of a held wire can break the minimum area alone,
# and the check of the spliced design judges every net.
set total [route_violations $build/reports/${stage}_route_drc.rpt]
set in [open $build/reports/${stage}_route_drc.rpt]
set report [read $in]
close $in
set violations 0
foreach sources [regexp -all -inline -line {^\s*srcs:.*$} $report] {
  foreach net [concat $route_nets $branch_net] {
    if {[string first "net:$net " "$sources "] >= 0} {
      incr violations
      break
    }
  }
}
puts "eco: $violations of $total violations on the routed nets"
if {$violations > 0} {
  error "eco: $violations violations in the route of the ECO's nets"
}

# Only the routed nets leave this session, so the held wires go first: DEF
# cannot give some of their small patches as special wires.
foreach net [[block] getNets] {
  odb::dbNet_destroySWires $net
}
write_def $build/${stage}_routed_nets.def
