set build  $::env(BUILD_DIR)
set design $::env(DESIGN)
set image  $::env(IMAGE)
source flow/settings/$design/metal_eco.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build/final.def
source $build/route_list.tcl

# ECO VIEW
# The changed nets in colour over the cells, with the spare cluster
# selected, in the box that holds their pins and the new branch.
set nets [concat $route_nets $branch_net]
set xs {}
set ys {}
set block [[[ord::get_db] getChip] getBlock]
set pins {}
foreach name $route_nets {
  set pins [concat $pins [[$block findNet $name] getITerms]]
}
foreach pin $branch_pins {
  lappend pins [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
}
foreach iterm $pins {
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
}
set unit [$block getDbUnitsPerMicron]
set margin [expr {$eco_picture_margin * $unit}]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set area [list [expr {([lindex $xs 0] - $margin) / $unit}] [expr {([lindex $ys 0] - $margin) / $unit}] \
               [expr {([lindex $xs end] + $margin) / $unit}] [expr {([lindex $ys end] + $margin) / $unit}]]

proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set colour 0
  foreach name $::nets {
    select -type Net -name $name -highlight $colour
    incr colour
  }
  select -type Inst -name $::eco_spares -highlight 7
  save_image -area $::area -resolution $::eco_picture_resolution $::image
}
gui::show draw false
