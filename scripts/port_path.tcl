# Prints the worst setup path to one output port of the top, timed either on
# the tiles' timing views or flat with the tiles' netlists, from the
# hand-off netlists and parasitics of one corner, and the load of every net
# on the path that reaches a tile pin.
set part    $::env(PART)
set handoff $::env(HANDOFF_DIR)
set corner  $::env(CORNER)
set port    $::env(PORT)

foreach file $::env(LIBERTY) {
  read_liberty $file
}
if {$part eq "views"} {
  read_liberty $handoff/$::env(TILE)_$corner.lib
  read_verilog $handoff/$::env(DESIGN).v
} else {
  read_verilog $handoff/$::env(DESIGN).v
  read_verilog $handoff/$::env(TILE).v
}
link_design $::env(DESIGN)
read_spef $handoff/$::env(DESIGN)_$corner.spef
set tiles [get_cells -filter "ref_name == $::env(TILE)" *]
if {$part eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $handoff/$::env(TILE)_$corner.spef
  }
}
# The port budgets count from the mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -to [get_ports $port] -fields {cap slew fanout} -digits 3

# LOADS OF TILE PINS
set path [find_timing_paths -to [get_ports $port]]
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[lsearch -exact [lmap tile $tiles {get_full_name $tile}] [get_full_name [get_cells -of_objects $load]]] >= 0} {
      report_net -digits 4 [get_full_name $net]
      break
    }
  }
}
