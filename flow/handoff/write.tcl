source flow/common.tcl

set view $::env(VIEW)
set out  $::env(HANDOFF_DIR)
file mkdir $out

# PARASITICS
# The sign-off command's extraction is taken where its run read this very
# layout (its copy of the DEF is the same file as ours) and has finished
# (its report is newer than the extraction), so that the views and the
# sign-off figures rest on the same wires. Otherwise the wires are
# extracted here with the kit's rules, whose one model then serves every
# corner. Either way the file is written beside the views, and its source
# is returned for the log and the Liberty header.
proc hand_off_wires {corner} {
  set spef $::out/${::design}_$corner.spef
  set run $::env(SIGNOFF_RUN)
  set extracted $run/parasitics/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
  set report $run/report.json
  set same [expr {[file readable $extracted] && [file readable $run/layout/final.def]
    && [file exists $report] && [file mtime $report] >= [file mtime $extracted]
    && ![catch {exec cmp -s $run/layout/final.def $::build/final.def}]}]
  if {$same} {
    file copy -force $extracted $spef
    file mtime $spef [clock seconds]
    set source "sign-off extraction $extracted"
  } else {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $spef
    set source "extract_parasitics with $::env(EXTRACTION_RULES)"
  }
  read_spef $spef
  puts "wires: $source"
  return $source
}

# The constraints without their set_driving_cell lines, which name the slow
# library and would put the clock port's driver into every arc of a timing
# view, and without their derates. With the derates in place the setup and
# hold arcs of the inputs came out derated and the clock-to-output arcs not
# (these 420 ps short of flat timing at the slow corner), so the view is
# written without derates throughout and the chip derates it as any other
# cell.
proc read_constraints_for_model {} {
  set left_out {set_driving_cell set_timing_derate}
  foreach command $left_out {
    rename $command ::left_out_$command
    proc $command {args} {}
  }
  read_constraints
  foreach command $left_out {
    rename $command ""
    rename ::left_out_$command $command
  }
}

# SUPPLY PIN LAYER
# The abstract blocks every layer in use over the whole die, the supply
# pins' own layer too. That layer holds nothing but the grid's straps, which
# are the pins themselves, and the chip joins them on it, where a blockage
# would read as a short. Its blockage is therefore taken out, once every
# shape on the layer is found inside a supply pin.
proc open_supply_layer {lef} {
  set pins {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] [list [$bterm getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[dict size $pins] != 1} {
    error "lef: supply pins on [dict size $pins] layers ([dict keys $pins]), not one"
  }
  set layer [lindex [dict keys $pins] 0]
  set straps [dict get $pins $layer]

  set stray {}
  foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set on [expr {[[$via getTopLayer] getName] eq $layer}]
        } else {
          set on [expr {[[$box getTechLayer] getName] eq $layer}]
        }
        if {!$on} {
          continue
        }
        set inside 0
        foreach strap $straps {
          lassign $strap name x0 y0 x1 y1
          if {$name eq [$net getName] && [$box xMin] >= $x0 && [$box yMin] >= $y0 &&
              [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend stray "[$net getName] at [microns [$box xMin]] [microns [$box yMin]]"
        }
      }
    }
  }
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $layer} {
        lappend stray "[$inst getName] ([$master getName])"
        break
      }
    }
  }
  if {[llength $stray] > 0} {
    error "lef: $layer holds [llength $stray] shapes outside the supply pins, such as [lrange $stray 0 4]"
  }

  set in [open $lef]
  set lines [split [read -nonewline $in] \n]
  close $in
  set kept {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set section [expr {$name eq $layer ? "open" : "obs"}]
    }
    if {$section ne "open"} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts $file [join $kept \n]
  close $file
  puts "lef: blockage of $layer taken out, [llength $straps] supply straps on it"
}

switch $view {
  lef {
    # LEF
    # DATABASE names another layout of the top, such as the ECO's start.
    read_libraries
    read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    open_supply_layer $out/$design.lef
  }
  netlist {
    # NETLISTS
    read_libraries
    read_db $build/final.odb
    write_verilog $::env(NETLIST)
    write_verilog -include_pwr_gnd $::env(NETLIST_SUPPLY)
  }
  sdc {
    # CONSTRAINTS
    # The port budgets count from the mean clock arrival of the routed
    # tree, so the constraints are read with the slow wires in place and
    # written out resolved, with no reference to the sign-off procedures.
    read_libraries slow
    read_db $build/final.odb
    read_spef $out/${design}_slow.spef
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc $::env(SDC_OUT)
  }
  default {
    # TIMING VIEW
    # One corner a session, so that no corner takes on another's
    # clock-to-output delays.
    read_libraries $view
    read_db $build/final.odb
    set source [hand_off_wires $view]

    set ::clock_tree_built 1
    read_constraints_for_model
    set_propagated_clock [all_clocks]

    set liberty $out/${design}_$view.lib
    write_timing_model -library_name ${design}_$view $liberty

    # The wires' source goes under the first line of the view.
    set in [open $liberty]
    set lines [split [read -nonewline $in] \n]
    close $in
    set lines [linsert $lines 1 "/* wires: $source */"]
    set file [open $liberty w]
    puts $file [join $lines \n]
    close $file
  }
}
