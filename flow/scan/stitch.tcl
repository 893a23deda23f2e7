source flow/common.tcl
source flow/settings/$level/scan.tcl

open_stage 5_place_global

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back to,
# through clock gates, buffers and inverters. An odd number of inverters
# marks the falling edge, which no chain may share with the rising one.
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_domain {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]~" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $domain $inst
  }
}
dict for {domain flops} $domains {
  puts "scan: [llength $flops] flops on $domain"
}

# ORDER BY PLACE
# The flops of a domain are cut into bands of equal count from south to
# north, one band per chain. Inside a band they run from west to east in
# columns, up one column and down the next. A chain that passes through a
# tile enters the tile straight from its input port, as the RTL wires it,
# so that the tile's scan inputs match the RTL in functional mode. The
# band's flops east of the tile follow the tile, and those west of it
# follow in reverse, ending near the output ports on the north edge.
proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set column [expr {int(floor($x / $::scan_column))}]
    set rise [expr {($column % 2) == 0 ? $y : -$y}]
    lappend keyed [list $column $rise $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain may not end on the first stage of a synchronizer, so such a flop
# trades places with the nearest one before it.
proc safe_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::sync_first_stage [[lindex $flops $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of a chain is a synchronizer's first stage"
  }
  if {$index != $last} {
    set flop [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $flop
  }
  return $flops
}

set plan {}
dict for {domain flops} $domains {
  set chains {}
  foreach chain $scan_chains {
    if {[dict get $chain clock] eq $domain} {
      lappend chains $chain
    }
  }
  if {[llength $chains] == 0} {
    error "scan: no chain is planned for the flops on $domain"
  }
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend keyed [list $y $flop]
  }
  set by_height {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend by_height [lindex $item 1]
  }
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $by_height] / $count}]
    set last  [expr {($index + 1) * [llength $by_height] / $count - 1}]
    set band  [lrange $by_height $first $last]
    set chain [lindex $chains $index]
    set before {}
    set after  {}
    if {[dict exists $chain through]} {
      set tile [[block] findInst [lindex [dict get $chain through] 0]]
      set middle [microns [expr {([[$tile getBBox] xMin] + [[$tile getBBox] xMax]) / 2}]]
      foreach flop $band {
        if {[lindex [center $flop] 0] < $middle} {
          lappend before $flop
        } else {
          lappend after $flop
        }
      }
    } else {
      set before $band
    }
    if {[dict exists $chain through]} {
      set after  [concat [serpentine $after] [lreverse [serpentine $before]]]
      set before {}
    } else {
      set before [serpentine $before]
    }
    if {[dict exists $chain through]} {
      if {[llength $after] > 0} {
        set after [safe_end $after]
      }
    } else {
      set before [safe_end $before]
    }
    lappend plan [list $chain $before $after]
  }
}

# STITCH
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# The output port's net loses its tie cell and is driven by a buffer beside
# the last flop, so that the port load stays off the flop's own net. A tie
# that also holds other pins at their constant keeps them, and the port
# moves to a net of its own.
proc drive_port {name source} {
  drive_net [port_net $name] $source
}

proc drive_net {net source} {
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    set own [odb::dbNet_create [block] scan_port_net_$::buffers]
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $own
    }

    # The constant keeps the port's name otherwise, and a netlist written
    # from the DEF then joins it to the port.
    $net rename constant_[regsub -all {[^A-Za-z0-9]} [$net getName] _]
    set net $own
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set used 0
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }
  set kept [info exists ::scan_out_branch]
  set master [expr {$kept ? $::scan_out_branch : "sg13g2_buf_1"}]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] scan_out_buffer_$::buffers]
  lassign [[$source getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$source getNet]
  [$buffer findITerm X] connect $net
  incr ::buffers
  if {!$kept} {
    return
  }

  # Where the level's setting asks for it, pins of tiles and SRAMs on the
  # last flop move behind a buffer of their own beside it, which repair
  # leaves in place. Repair had hung the port path of scan_out[0] on the
  # buffer of a tile pin in release 1.1. The tile's timing view gives that
  # pin's load as one lumped capacitance and flat timing as the tile's own
  # wire, so the top's view of the port arc was 41 ps off flat timing.
  set block_pins {}
  foreach iterm [[$source getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_macro [$iterm getInst]]} {
      lappend block_pins $iterm
    }
  }
  if {[llength $block_pins] > 0} {
    set split [odb::dbInst_create [block] [[ord::get_db] findMaster $::scan_end_split] scan_end_split_$::buffers]
    set split_net [odb::dbNet_create [block] scan_end_split_net_$::buffers]
    $split setLocation $x $y
    $split setPlacementStatus PLACED
    [$split findITerm A] connect [$source getNet]
    [$split findITerm X] connect $split_net
    foreach iterm $block_pins {
      $iterm disconnect
      $iterm connect $split_net
    }
    $split setDoNotTouch 1
    incr ::split_ends
  }
}

proc link {source_net flops} {
  foreach flop $flops {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $source_net
    set source_net [[$flop findITerm Q] getNet]
    if {$::previous ne ""} {
      lassign [center $::previous] x0 y0
      lassign [center $flop] x1 y1
      set ::wire [expr {$::wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set ::previous $flop
    incr ::stitched
  }
  return $source_net
}

set buffers 0
set split_ends 0
set stitched 0
set wire 0.0
foreach item $plan {
  lassign $item chain before after
  set previous ""
  set source_net [link [port_net [dict get $chain in]] $before]
  if {[dict exists $chain through]} {
    lassign [dict get $chain through] tile tile_in tile_out
    set tile_inst [[block] findInst $tile]
    set tile_input [$tile_inst findITerm $tile_in]
    $tile_input disconnect
    $tile_input connect $source_net
    set previous ""
    if {[llength $after] > 0} {
      # The tile's scan output feeds the flops east of it on a net of its
      # own, and the last of them drives the port in its place.
      set tile_output [$tile_inst findITerm $tile_out]
      set port_side [$tile_output getNet]
      $tile_output disconnect
      set tile_side [odb::dbNet_create [block] ${tile}_$tile_out]
      $tile_output connect $tile_side
      link $tile_side $after
      drive_net $port_side [$previous findITerm Q]
    }
  } else {
    drive_port [dict get $chain out] [$previous findITerm Q]
  }
  puts [format "scan: chain %-14s %5d flops before, %5d after" [dict get $chain in] \
    [llength $before] [llength $after]]
}
puts [format "scan: %d flops stitched, %.0f um between neighbours, %d chain ends split from block pins" \
  $stitched $wire $split_ends]

# CHAIN TRACE
write_chain_trace $build/reports/${stage}_chains.txt

report_stage 1
save_stage
