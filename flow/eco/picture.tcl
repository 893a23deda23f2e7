set build   $::env(BUILD_DIR)
set design  $::env(DESIGN)
set images  $::env(IMAGES)
source flow/settings/$design/eco.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build/final.def

# ECO VIEWS
# The cells that the ECO added, in one colour over the start's cells, for
# the whole top and for each area of eco_picture_areas.
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach pattern $::eco_picture_cells {
    select -type Inst -name $pattern -highlight 1
  }
  save_image -resolution $::picture_resolution $::images/eco_top.png
  foreach {name area} $::eco_picture_areas {
    save_image -area $area -resolution $::eco_picture_resolution $::images/eco_$name.png
  }
}
set picture_resolution 4.0
gui::show draw false
