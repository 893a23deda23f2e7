# NET PRIORITY
# The router's own length bound: nets with a greatest length route first and
# give way last.
lassign $priority_length priority_factor priority_extra
set priority_count 0
foreach net [[block] getNets] {
  set name [$net getName]
  set match 0
  foreach pattern $priority_nets {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  set driver [driver_pin $net]
  if {$driver ne "" && [info exists priority_drivers]} {
    foreach pattern $priority_drivers {
      if {[string match $pattern [[$driver getInst] getName]]} {
        set match 1
      }
    }
  }
  if {!$match || [llength [$net getITerms]] < 2} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set shortest [microns [expr {($x1 - $x0) + ($y1 - $y0)}]]
  set_net_routing -max_length [expr {$priority_factor * $shortest + $priority_extra}] [get_nets $name]
  incr priority_count
}
puts "net priority: $priority_count nets routed first"
