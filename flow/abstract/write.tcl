source flow/common.tcl

set view $::env(VIEW)
set out  $build/abstract
file mkdir $out

if {$view eq "lef"} {
  # LEF
  read_libraries
  read_db $build/$::env(ROUTED).odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  # TIMING VIEW
  # One corner a session. The parent drives the ports, so the SDC's
  # set_driving_cell lines, which name the slow library, are left out.
  read_libraries $view
  read_db $build/$::env(ROUTED).odb

  set ::clock_tree_built 1
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {}
  read_constraints
  rename set_driving_cell ""
  rename set_driving_cell_of_sdc set_driving_cell
  set_propagated_clock [all_clocks]

  read_spef $out/wires_$view.spef
  write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
}
