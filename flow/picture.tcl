set build   $::env(BUILD_DIR)
set design  $::env(DESIGN)
set level   [expr {[info exists ::env(LEVEL_NAME)] ? $::env(LEVEL_NAME) : $design}]
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_place_detail"}]
set image   $::env(IMAGE)
set routed  [expr {[info exists ::env(VIEW)] && $::env(VIEW) eq "routed"}]
source flow/settings/$level/picture.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  if {[file exists $lef]} {
    read_lef $lef
  }
}
read_def $build/$stage.def

# PLACEMENT AND ROUTING VIEWS
# Cells and macros without the supply grid and the rows, with the registers
# of each unit in a colour of their own. The routed view shows the signal
# and clock wires over the macros instead. Highlights need the viewer, which
# runs here without a window.
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $::routed
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::routed} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
  } else {
    foreach {pattern colour} $::picture_groups {
      select -type Inst -name $pattern -highlight $colour
    }
  }
  save_image -resolution $::picture_resolution $::image
}
gui::show draw false
