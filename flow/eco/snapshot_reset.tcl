source flow/common.tcl
source flow/settings/$design/metal_eco.tcl

read_libraries
read_db $::env(START_ODB)
set reports $build/reports
file mkdir $reports

# LOAD GATE
# The gate whose inputs are the request as seen in clk and the acknowledge
# makes the snapshot load, in both polarities, for the 113 snapshot flops.
set seen [[block] findNet $eco_seen_net]
set ack  [[block] findNet $eco_ack_net]
set gates {}
foreach iterm [$seen getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $ack} {
      lappend gates $iterm
    }
  }
}
if {[llength $gates] != 1} {
  error "eco: [llength $gates] gates take both $eco_seen_net and $eco_ack_net"
}
set gate_pin [lindex $gates 0]
set gate [$gate_pin getInst]

# COMPUTE RESET
# Every leaf of the compute reset tree already drives the fanout limit, so
# the spare takes the reset from the first net up the tree of the
# acknowledge's own flop that has room for one more load. That net also
# carries the reset earlier than the leaf, which the release path needs.
set ack_flop [[driver_pin $ack] getInst]
set reset [[$ack_flop findITerm RESET_B] getNet]
while {[llength [$reset getITerms]] - 1 >= $eco_fanout_limit} {
  set buffer [[driver_pin $reset] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "eco: the reset tree above [$reset getName] has no net with room for another load"
  }
  set reset [[$buffer findITerm A] getNet]
}

# SPARE
# The nearest unused spare of the cluster, both inputs still tied.
lassign [$gate getLocation] gate_x gate_y
set spare ""
set spare_distance 1e12
foreach inst [[block] getInsts] {
  if {![string match $eco_spares [$inst getName]] || [[$inst getMaster] getName] ne $eco_spare_master} {
    continue
  }
  set tied 1
  foreach pin {A B} {
    set driver [driver_pin [[$inst findITerm $pin] getNet]]
    if {$driver eq "" || ![string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} {
      set tied 0
    }
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$tied && $distance < $spare_distance} {
    set spare $inst
    set spare_distance $distance
  }
}
if {$spare eq ""} {
  error "eco: no unused $eco_spare_master in $eco_spares"
}
set tie [[$spare findITerm A] getNet]

# The reset net's new branch starts at its pin nearest the spare.
lassign [$spare getLocation] spare_x spare_y
set branch_distance 1e12
foreach iterm [$reset getITerms] {
  lassign [$iterm getAvgXY] found x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $branch_distance} {
    set branch_pin $iterm
    set branch_distance $distance
  }
}

# EDITS
# The spare keeps its place and dont_touch. Only the pins change nets.
set touched [list $spare $gate $seen $tie $reset]
set held {}
foreach object $touched {
  lappend held [$object isDoNotTouch]
  $object setDoNotTouch 0
}

[$spare findITerm A] disconnect
[$spare findITerm B] disconnect
$gate_pin disconnect

set request [odb::dbNet_create [block] $eco_new_net]
[$spare findITerm A] connect $seen
[$spare findITerm B] connect $reset
[$spare findITerm X] connect $request
$gate_pin connect $request

foreach object $touched keep $held {
  $object setDoNotTouch $keep
}

# ROUTE LIST
# The request and the tie net lose their old wires and are routed anew. The
# reset net keeps its wires and gains one branch, from its pin nearest the
# spare to the spare.
foreach net [list $seen $tie] {
  odb::dbWire_destroy [$net getWire]
}

set out [open $build/route_list.tcl w]
puts $out [list set route_nets [list [$seen getName] [$tie getName] [$request getName]]]
puts $out [list set branch_net [$reset getName]]
puts $out [list set branch_pins [list [list [[$branch_pin getInst] getName] [[$branch_pin getMTerm] getName]] [list [$spare getName] B]]]
close $out

set out [open $reports/${stage}_edits.txt w]
puts $out "gate         [$gate getName] [[$gate getMaster] getName] pin [[$gate_pin getMTerm] getName]"
puts $out "spare        [$spare getName] [[$spare getMaster] getName] at [microns [lindex [$spare getLocation] 0]] [microns [lindex [$spare getLocation] 1]] um"
puts $out "spare_gate   [format %.2f [microns $spare_distance]] um"
puts $out "request      [$seen getName] -> [$spare getName]/A"
puts $out "reset        [$reset getName] -> [$spare getName]/B, branch from [[$branch_pin getInst] getName]/[[$branch_pin getMTerm] getName] at [format %.1f [microns $branch_distance]] um"
puts $out "load_gate    [$request getName] -> [$gate getName]/[[$gate_pin getMTerm] getName]"
puts $out "tie          [$tie getName] loses [$spare getName]/A and /B"
close $out

write_def $build/${stage}_edited.def
