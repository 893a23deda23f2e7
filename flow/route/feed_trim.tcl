# TRIM ON THE ROUTED TOP
# The feed is balanced at the tree stage on placement estimates, which read
# the top's registers and the channels' long wires differently from the
# extracted wires. On the routed top each tile pin therefore gets buffers
# just ahead of it until the tile's registers sit in the middle of the top
# registers' spread: the pin's aim is the middle of the top registers'
# latencies less the middle of the tile's own. The tile's window comes from
# the tile's routed stage of the same build, on the same extraction as this
# stage, so both sides scale alike at sign-off.
# The tile pin's diode moves onto the new net that reaches the pin.
proc feed_register_spread {clock} {
  set least 1e9
  set most -1e9
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set arrival [feed_arrival $pin]
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
  }
  if {$least > $most} {
    error "feed: no register on $clock"
  }
  return [list $least $most]
}

# Takes a trim buffer out again: its loads go back on its input net.
proc feed_untrim {trim} {
  set input [[$trim findITerm A] getNet]
  set output [[$trim findITerm X] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
}

proc feed_trim {patterns clock tile_window buffers limit} {
  lassign [feed_register_spread $clock] least most
  lassign $tile_window tile_least tile_most
  set aim [expr {($least + $most) / 2.0 - ($tile_least + $tile_most) / 2.0}]
  puts [format "feed trim: top registers %.3f to %.3f ns, tile %.3f to %.3f ns, aim %.3f ns at the tile pins" \
    $least $most $tile_least $tile_most $aim]

  set pins {}
  foreach pattern $patterns {
    lassign [split $pattern /] inst_pattern pin_name
    foreach inst [[block] getInsts] {
      if {[string match $inst_pattern [$inst getName]]} {
        lappend pins [$inst findITerm $pin_name]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "feed trim: no pin matches $patterns"
  }

  # Each round puts one buffer ahead of the pin, tries every cell of the
  # list in it, and keeps the cell that brings the pin nearest its aim. The
  # buffer is taken out again where no cell brings the pin nearer than it
  # was.
  set masters [lmap name $buffers {[ord::get_db] findMaster $name}]
  set kept {}
  foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  set trims {}
  foreach iterm $pins {
    set name [feed_pin_name $iterm]
    set before [feed_arrival [get_pins $name]]
    set cells {}
    while {[llength $cells] < $limit} {
      set error [expr {abs($aim - [feed_arrival [get_pins $name]])}]
      set net [$iterm getNet]
      set loads [list $name]
      foreach other [$net getITerms] {
        if {[string match $::diode_cell [[[$other getInst] getMaster] getName]]} {
          lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell [lindex $buffers 0] -load_pins [get_pins $loads] \
        -location [list [microns $x] [microns $y]] -buffer_name tile_feed_trim \
        -net_name tile_feed_trim_net
      # The command appends a number to the names, so the buffer is found
      # as the pin's new driver.
      set trim_net [$iterm getNet]
      set trim [[driver_pin $trim_net] getInst]
      set best ""
      set best_error $error
      foreach master $masters {
        $trim swapMaster $master
        set trial [expr {abs($aim - [feed_arrival [get_pins $name]])}]
        if {$trial < $best_error} {
          set best $master
          set best_error $trial
        }
      }
      if {$best eq ""} {
        feed_untrim $trim
        break
      }
      $trim swapMaster $best
      $trim_net setSigType CLOCK
      lappend cells [$best getName]
      lappend trims $trim
    }
    puts [format "feed trim: %s from %.3f to %.3f ns with %s" $name $before \
      [feed_arrival [get_pins $name]] [expr {[llength $cells] > 0 ? [join $cells {, }] : "no buffer"}]]
  }
  # The tree's nets are kept again, with the trim buffers and their nets.
  foreach net $kept {
    $net setDoNotTouch 1
  }
  foreach trim $trims {
    $trim setDoNotTouch 1
    [[$trim findITerm X] getNet] setDoNotTouch 1
  }
  return [llength $trims]
}
