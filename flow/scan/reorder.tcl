source flow/settings/$level/scan.tcl

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so neighbours
# on a chain often hang on different leaves of the tree, and each such link
# is a shift path across two branches that hold repair pads. Inside each run
# of the level's own flops between fixed ends, the flops are regrouped by
# the net that clocks them, the groups in the order in which they first
# appear. The first and last flop of each run keep their places, so the
# chain's ports, its tile crossing and its last flop stay as they were.
proc chain_runs {chain} {
  set runs {}
  set run {}
  set net [[[block] findBTerm [dict get $chain in]] getNet]
  while {1} {
    lassign [reached $net] loads ports
    set next ""
    foreach iterm $loads {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        lappend run $inst
        set next [[$inst findITerm Q] getNet]
        break
      }
      if {[dict exists $chain through] && [$inst getName] eq [lindex [dict get $chain through] 0]
          && $pin eq [lindex [dict get $chain through] 1]} {
        lappend runs $run
        set run {}
        set next [[$inst findITerm [lindex [dict get $chain through] 2]] getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  lappend runs $run
  return $runs
}

proc leaf_order {flops} {
  if {[llength $flops] <= 2} {
    return $flops
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set first_key [[[$first findITerm CLK] getNet] getName]
  set last_key [[[$last findITerm CLK] getNet] getName]
  set keys [list $first_key]
  foreach key [dict keys $groups] {
    if {$key ni [list $first_key $last_key]} {
      lappend keys $key
    }
  }
  if {$last_key ne $first_key} {
    lappend keys $last_key
  }
  set ordered [list $first]
  foreach key $keys {
    foreach flop [dict get $groups $key] {
      if {$flop ne $first && $flop ne $last} {
        lappend ordered $flop
      }
    }
  }
  lappend ordered $last
  return $ordered
}

# A buffer or inverter left with no load after the relinking is taken out.
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads > 0 || $driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        continue
      }
      lappend next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set nets $next
  }
  return $removed
}

set links_before 0
set links_after 0
set relinked 0
set freed {}
foreach chain $scan_chains {
  foreach run [chain_runs $chain] {
    set ordered [leaf_order $run]
    foreach previous [lrange $run 0 end-1] flop [lrange $run 1 end] {
      if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        incr links_before
      }
    }
    foreach previous [lrange $ordered 0 end-1] flop [lrange $ordered 1 end] {
      if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        incr links_after
      }
      set source [[$previous findITerm Q] getNet]
      set scan_input [$flop findITerm SCD]
      if {[$scan_input getNet] ne $source} {
        lappend freed [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $source
        incr relinked
      }
    }
  }
}
set idle [remove_idle_buffers $freed]
puts "scan order: $relinked scan inputs relinked, $idle idle buffers removed, links across clock nets $links_before before and $links_after after"
